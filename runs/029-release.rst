Run 29: release 1.6
===================

Run 29 is ``make signoff`` of ``b9ed17b``, the commit of release 1.6, in a
clean checkout whose build folder started empty, on a machine of 15 cores at
eight threads a stage, with the locked limits beside the checkout. Between
release 1.5 (``b9fe517``) and ``b9ed17b`` only the interface document
changed: its table in "Back-pressure, drops and counters" gains the row for a
C-plane message of one beat directly behind another message's last beat,
which holds ``cp_tready`` low for one cycle. The RTL, constraints and flow
are release 1.5's.

Every stage ran from synthesis on, and the build and both sign-offs took 54
minutes. Both levels give SIGNOFF PASS, ``ulfh_lane`` on 29 checks and
``ulfh_top`` on 30, with no pending row, and every check of our own passes.
``signoff run --release`` on the same build gives SIGNOFF PASS for
``ulfh_lane`` (30 checks, 5 minutes) and ``ulfh_top`` (31 checks, 46
minutes), run one after the other with nothing else on the machine. ``make
handoff``, ``make model-check``, ``make model-check-case``, ``make
power-reports``, ``make images`` and ``make ir-images`` ran on the same build
and pass (4 minutes).

The rebuild gives release 1.5's layout again. ``runs/signoff.csv`` is written
by this run byte for byte as run 28 wrote it, ``runs/signoff.log`` differs from
run 28's only in the commit and the checks' times and order, and the layout
pictures and drop maps that ``make images`` and ``make ir-images`` draw are
the same files. The mutant runs at ``--release`` leave the same survivors:
8, 11, 24, 97 and 102 of the top's draw, 90, 91 and 95 of the lane's.

Figures
-------

As run 28 (``028-release.rst``):

- Lane: setup +60.5 ps, hold +18.4 ps (FF), 14,330 cells at synthesis and
  15,883 placed.
- Top: setup +33.4 ps, hold +12.0 ps (FF), 57,465 cells at synthesis and
  66,896 placed.
- Flat timing: +44.0 / +12.0 ps in ``func``. Hold from ``scan_en`` in
  ``shift`` at FF: +111.4 ps for the lane, +124.2 ps for the top, +120.8 ps
  flat.
- 73 ends behind the trimmed hold buffers, the worst at +16.8 ps against the
  15 ps floor.
- SLVT: 5.3% of the lane, 9.1% of the top's own cells, 7.4% of the block.
- The lane's timing model is within 5 ps of flat timing in every mode and
  corner, after the 5.6 ps share credited in ``mbist`` at
  ``u_lane0/dl_in[46]`` (SS).
