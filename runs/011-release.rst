Run 11: release 1.0
===================

Run 11 is ``make signoff`` from a clean checkout of ``e67f621``, the commit
of release 1.0, on a machine of 15 cores at eight threads a stage. Both levels
give SIGNOFF PASS, with no pending row, and every check of our own passes. It
is the first full pass with the sequence memory, the lane's count of a cut PRB
and the top's routing rules at the memories' pin edges. The RTL is frozen at
``4902352``. The whole target took about 93 minutes.

A first ``make signoff`` from a clean checkout of ``756fe02`` gave SIGNOFF
PASS at both levels with the figures below. Our floorplan check failed there,
because it still required the top's signal routing to start at M1 (corrected
in ``05df747``), and the CI run of that commit found the grid tables of the
power grid notes older than the memories' grid (regenerated in ``b6e73a3``).
Run 10, the same target from a clean checkout of ``b6e73a3``, was cut off
with its machine after the lane's sign-off had passed and the top's had
passed IR and DRC; its log did not survive. The commits after ``b6e73a3``
change documents and the picture script only, and run 11 gives the lane's
and the top's figures of both earlier runs to the last digit, with the same
pictures and drop maps.

What changed since run 8
------------------------

RTL
  - ``ecpriSeqid`` per slice entry, carrier and antenna, in two 256x128
    macros of the top (review rows R22 and S1 to S3). The top now holds 12
    memories and the block 32.
  - The lane counts the beats of a PRB cut short by an early ``iq_first`` in
    lane counter 1, as the interface requires.
  - The framer selects the head stamp's kept and next entries ahead of
    ``up_tready``. With the sequence memory in, the routed top had
    ``up_tready`` to ``head_stamp`` at -7.4 ps (SS), the flops 100 um west of
    the pin; after the change the same stage read +25.7 ps.

Flow
  - The sequence memory stands as a pair east of the class queues, pins
    facing a 9 um channel, and the register port's pins move east of it.
  - M5 is kept 0.2 um off every memory's pin column, rows stop 2 um from the
    pin edge, and top signals route on M2 to M7 (``009-top-routing.rst``).
  - The lane's outline is fixed at 92.016 x 123.12 um. On the new netlist
    that is 53.8% utilization by our measure.
  - The lane's timing views are written on sign-off's extraction, which made
    them about 14 ps faster and matched the flat timing within 2 ps
    (``008-handoff.rst``).

Sign-off
  - One stuck data bit in each memory kind (256x128 and 64x28 at the lane,
    128x64, 64x64 and 256x128 at the top) must make the MBIST run of
    ``+test=regs`` fail, and does.

Closure by class
----------------

Top routing
  Run 8's markers sat at the register files' pin edges, where the router
  took most pins by a via on the one M5 track beside the pin column, and at
  a buffer above lane 1 after the ECO stage's reroute. With M5 kept off the
  pin columns and rows off the pin edges, detailed routing ends at 0
  markers. The trace is in ``009-top-routing.rst``.

  ::

    [INFO DRT-0199]   Number of violations = 0.
    ECO 0 violations left

DRC and LVS
  ``V0.M1.AUX.3`` came from router wire on M1 across the cells' input-pin
  arms, over their gate contacts, and ``M5.S.2`` from the end-of-line stubs at
  the pin columns. Both are gone with the routing rules above, and LVS
  followed the router's shorts.

  ::

    PASS  lvs          7 of 7 items passed, 1213 s
    PASS  routing      6 of 6 items passed, 2077 s
    PASS  drc          3 of 3 items passed, 2653 s

Timing
  The sequence memory pulled the framer's stamp logic away from
  ``up_tready``. The RTL change above restored the margin, and sign-off's
  worst setup path is now elsewhere.

  ::

    slack setup/func/SS  0.046932 ns  u_ingress.u_slice_events.owed[3] to owed[11]
    slack hold/func/FF   0.006897 ns  u_egress.u_reset_stage.staged_n[4] to ...g_macro[3].u_rf.u_march.group_mismatch[1]/SI

IR drop
  The sequence memory draws its current beside the register files, and the
  memories' M5 straps keep off the pin columns. The top's worst VDD drop
  rose from 1.50% to 1.56%, still at a class-queue register file.

  ::

    drop/VDD  1.557 % (at most 1.8), 10.9 mV at u_egress.g_queue[0].u_queue.g_macro[1].u_rf.u_macro (163.836, 225.744)
    drop/VSS  1.4984 % (at most 1.8), 10.5 mV at u_egress.g_queue[1].u_queue.g_macro[2].u_rf.u_macro (236.172, 225.36)

Hand-off
  ``make handoff`` builds the 24 views and their MANIFEST from the final
  databases and both sign-off runs. ``make model-check``
  holds the lane's Liberty against flat timing at the lane pins, 7,160 paths
  a corner:

  ::

    MODEL SS PASS 7160 paths, bound 5 ps: setup slack +1.3 ps (u_lane1/dl_in[52]), hold slack -0.7 ps
    MODEL TT PASS 7160 paths, bound 5 ps: setup slack +1.1 ps (u_lane1/dl_in[52]), hold slack -0.9 ps
    MODEL FF PASS 7160 paths, bound 5 ps: setup slack +1.0 ps (u_lane1/dl_in[52]), hold slack -0.7 ps

Our own checks
  Flat timing passes in all nine modes and corners, setup +46.9 ps (SS) and
  hold +6.9 ps (FF). The floorplan, supply-point and grid checks, the scan
  flush of all 20 chains (33,060 flops) and the four-state reset check on the
  routed netlists pass (``signoff.log``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 11
   * - Lane verdict
     - PASS
     - PASS
   * - Top verdict
     - OPEN (routing, LVS, DRC)
     - PASS
   * - Lane setup (SS) / hold (FF)
     - +50.3 / +15.3 ps
     - +51.4 / +16.2 ps
   * - Top setup (SS) / hold (FF)
     - +39.0 / +6.6 ps
     - +46.9 / +6.9 ps
   * - Lane IR, VDD / VSS
     - 0.51% / 0.54%
     - 0.51% / 0.54%
   * - Top IR, VDD / VSS
     - 1.50% / 1.49%
     - 1.56% / 1.50%
   * - Both levels at 1.25 times, VDD / VSS
     - 2.51% / 2.54%
     - 2.59% / 2.55%
   * - Router markers after ECO, top
     - 9
     - 0
   * - DRC markers, top (200 of 1,000 windows)
     - 6
     - 0
   * - LVS shorts, top
     - 2
     - 0
   * - Power, lane / die
     - 51.2 / 297.7 mW
     - 51.2 / 317.4 mW
   * - Cells, synthesis, lane / top
     - 14,345 / 43,351
     - 14,330 / 45,282
   * - Memories
     - 30
     - 32
   * - Mutants, top bench / lane bench
     - 27 of 30 / 30 of 30
     - 27 of 30 / 30 of 30
   * - Coverage, top, lines / branches
     - 99.6% / 99.2%
     - 99.6% / 99.2%

Not checked, or checked in part
-------------------------------

- The DRC deck draws 200 of the 1,000 windows at each level, so markers
  elsewhere would not show.
- The memories' views are typical only, and their power is the figure that
  the limits give, so timing and IR through them are estimates.
- The five surviving mutants at the top are the same as in run 8. None is
  in the sequence memory.
- The lane model check compares the functional mode only.

Release bars
------------

``signoff run --release`` was run on run 11's build, each level with its own
``--out``, after ``make signoff`` had ended. The lane fails on mutants alone:
at a release only the design's own bench counts, which for the lane is the
top's testbench. The top passes every check but ``levels``, which reads the
lane's release verdict.

::

    FAIL  mutants      1 of 2 items passed, 958 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    SIGNOFF FAIL ulfh_lane (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels
    FAIL  levels       0 of 1 items passed, 0 s
            fail ulfh_lane: .../release_bars/ulfh_lane/report.json says FAIL
    SIGNOFF FAIL ulfh_top (not signed off): 30 passed; failed: levels; not applicable: frozen, antenna, rebuilt

The five survivors are mutants 5, 8, 10, 18 and 20 of the verification
notes' table of lane mutants. None changes the top's ports under the
interface's stimulus, and the lane testbench catches all five.
