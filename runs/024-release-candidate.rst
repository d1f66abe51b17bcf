Run 24: candidate for release 1.4, not a release
================================================

Run 24 is ``make signoff`` from a clean checkout of ``ae39091``, on a machine
of 15 cores at eight threads a stage (44 minutes), followed by ``signoff run
--release`` for both levels, ``make handoff``, ``make model-check``, ``make
model-check-case``, ``make power-reports``, ``make images`` and ``make
ir-images`` on the same build. It is not a release: two checks fail.
``runs/signoff.log`` and ``runs/signoff.csv`` are this run's.

Outcome
-------

- ``ulfh_lane``: SIGNOFF PASS (28 checks), and SIGNOFF PASS at ``--release``
  (29 checks).
- ``ulfh_top``: SIGNOFF FAIL on ``crossings`` alone (13 of 14 items), at
  ``make signoff`` and at ``--release`` alike; every other check passes,
  ``mutants`` and ``levels`` at the release bars too.
- Every check of our own in ``make signoff`` passes: flat timing in all nine
  modes and corners, the scan enable hold check and its case, the floorplan,
  power-source and grid checks, the scan flush of all 31 chains and the
  four-state check on the routed netlists, the lane-port, bank and lane bench
  checks with their cases.
- ``make model-check`` fails in ``shift`` at every corner and in ``mbist`` at
  SS; ``make model-check-case`` fails as it must.

The top's crossings
-------------------

``shift`` now leaves ``scan_en`` free. The crossing search takes a free
``scan_en`` as 0, as in capture, and followed ``rst_core_n`` and ``rst_reg_n``,
which the reset entries of the configuration name as asynchronous, to 4,154
registers with no entry in ``shift``; with ``scan_en`` held at 1, as up to
release 1.3, the scan multiplexers had stopped those paths. Run 23's trials
ran the slack check alone and did not show it. Commit ``c95ba10`` lists both
resets in ``shift`` as scheme ``other``, with the reason that the tester
drives them on its own clocks within the ``shift`` input budget, which the
``shift`` slack check times. ``signoff run --only crossings`` with that
configuration on run 24's build passes (14 of 14). The flow's inputs did not
change, so the layout of a full run from ``c95ba10`` is run 24's; that run has
not been made.

The lane's timing model
-----------------------

``make model-check`` times the top with the lane's timing models against
flat timing at the lanes' pins:

- ``shift``: the setup slack at ``u_laneN/scan_en`` is off by -188.4 ps (SS),
  -139.4 ps (TT) and -109.8 ps (FF), as the check prints the difference
  between the model's and flat timing's figures. Every other pin is within the 5 ps bound.
- ``mbist`` at SS: setup slack off by +7.6 ps at ``u_lane0/dl_in[46]``, over
  the 5 ps bound (release 1.3: within 1.4 ps everywhere).
- ``func`` at all corners, ``mbist`` at TT and FF: within the bound.

The lane's views are written with ``scan_en`` freed by the layout's file,
which gives it an earliest arrival alone; the model's setup arc at
``scan_en`` is not yet traced against the lane's own ``shift`` paths, so the
cause of the shift difference is not found, and until it is, the model's
``scan_en`` setup in ``shift`` must not be taken as equal to flat timing. The ``mbist`` difference at ``dl_in[46]`` is not traced either.
Both stay open for the next run.

Figures
-------

From run 24's sign-off runs and checks (release 1.3 is run 21):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21 (release 1.3)
     - Run 24
   * - Hold from ``scan_en`` at FF, lane (sign-off / hand-off ``shift``)
     - not timed (+6.7 ps when freed, run 19)
     - +111.4 / +111.0 ps (floor 16.2)
   * - Hold from ``scan_en`` at FF, top (sign-off / hand-off ``shift``)
     - not timed (+0.4 ps when freed, run 19)
     - +118.9 / +119.7 ps (floor 8.6)
   * - Hold from ``scan_en`` at FF, flat
     - not timed
     - +116.3 ps
   * - Lane setup / hold (SS ``func`` / FF)
     - +51.4 / +16.2 ps
     - +60.5 / +18.4 ps
   * - Top setup / hold
     - +62.8 / +8.6 ps
     - +40.8 / +11.7 ps
   * - Flat setup (``func`` SS) / hold (FF)
     - +37.0 / +8.6 ps
     - +53.6 / +11.7 ps
   * - Buffers on the lanes' chains 0 to 3 (scan flush trace)
     - 291 to 726 a chain
     - 109, 222, 133, 120
   * - Lane cell area (sign-off)
     - 3,111.1 um2
     - 3,049.6 um2
   * - Lane wire / top wire
     - 191,194 / 749,125 um
     - 194,680 / 753,410 um
   * - Lane power (own workload) / die
     - 56.33 / 337.7 mW
     - 56.65 / 339.5 mW
   * - IR at peak, lane VDD / VSS
     - 0.514 / 0.541%
     - 0.514 / 0.541%
   * - IR at peak, top VDD / VSS
     - 1.558 / 1.497%
     - 1.559 / 1.498%
   * - IR at 1.25 times peak, VDD / VSS
     - 2.590 / 2.547%
     - 2.591 / 2.549%

The top's setup, +40.8 ps, is under release 1.3's +62.8 ps, on the path from
``up_tready`` to the enable of the U-plane output clock gate
(``u_egress.u_framer.u_out_gate``), as in run 23's trial C (+38.6 ps): the
clock gate is clocked about 190 ps ahead of the mean arrival, and no repair
after the scan enable tree shortened the data path (run 23 lists the tries).
It is a missed margin of the job, not a failed limit. The lane's placed and
routed cell counts and its scan wire were not counted for this run. The ECO
trim's ends (review row T1) were not read out of the top's ECO log for this
run.
