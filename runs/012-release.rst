Run 12: release 1.1
===================

Run 12 is ``make signoff`` from a clean checkout of ``3660c51``, the commit of
release 1.1, on a machine of 15 cores at eight threads a stage. Both levels
give SIGNOFF PASS, ``ulfh_lane`` on 29 checks and ``ulfh_top`` on 30, with no
pending row, and every check of our own passes. The whole target took 87
minutes.

The RTL and the layout scripts are those of release 1.0, and every figure
that the sign-off records in ``runs/signoff.csv`` equals run 11's to the last
digit: slack, power, cells, areas, wire length and endpoints at both levels.
The IR drop, the flat timing of all nine modes and corners, the floorplan,
supply-point and grid checks and the scan flush give run 11's lines too.
``make handoff`` on run 12's build gives run 11's MANIFEST but for the GDS and
SPEF files, whose only differences are the dates that they carry.
``make model-check`` passes in all three modes at every corner, and ``make
power-reports`` gives run 11's drop at 1.25 times peak power (2.588% on VDD
and 2.549% on VSS for both levels, against 3%).

What changed since run 11
-------------------------

Testbenches and checks
  - The lane-port check: the top's testbench with a checker bound into
    every lane, which holds the lane port protocol, every beat's stamps
    against the model's sections and the lanes' MBIST outputs in all twelve
    runs (Verification, section "Lane-port check"). The sign-off's bench may
    not reach inside the design, so the check runs beside it, on the RTL and
    with the routed lane netlist.
  - The bank check: every release of a map bank timed at the lanes' pins in
    all twelve runs, beside the sign-off's bench for the same reason.
    ``+test=saturate`` adds a slot whose second carrier reports idle after
    the strobe, the only release by idle reports in the runs.
  - The lane testbench accepts a beat without data only for a section that
    an early ``iq_first`` closes after its last PRB has left, and compares
    ``mw_idle`` in every cycle. Its four runs also run beside the sign-off.
  - Each of these has a case that must fail, and ``make signoff`` and
    ``make test`` run them all.

Interface
  - Both carriers share a map bank's flags and its release, a core reset
    clears ``mw_idle``, an early ``iq_first`` can end a section with a beat
    without data, and the egress holds back a grant only behind a cut-through
    section of the other class. These are what the block does. Two places
    where release 1.0's text promised otherwise at the top's ports stay
    known deviations (Integration, section "Differences from release 1.0's
    interface").

Flow
  - ``make model-check`` compares the lane's timing model with flat timing
    in ``func``, ``shift`` and ``mbist``.

Our own checks
--------------

::

    FLAT func SS PASS setup WNS 46.9 TNS 0.0 hold WNS 21.5 TNS 0.0 crossings setup 53.3 hold 64.8 unannotated drivers 76 of 162458
    FLAT func FF PASS setup WNS 191.9 TNS 0.0 hold WNS 6.9 TNS 0.0 crossings setup 199.1 hold 18.9 unannotated drivers 76 of 162458
    PASS 20 chains, 33060 scan flops
    lane ports: 12 passed, 0 failed          (RTL, and again with the routed lane netlist)
    mutant5 in test=traffic: fails as it must
    late bank release: fails as it must
    idle report set by a reset: fails as it must

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - Lane verdict / top verdict
     - PASS / PASS
     - PASS / PASS
   * - Lane setup (SS) / hold (FF)
     - +51.4 / +16.2 ps
     - +51.4 / +16.2 ps
   * - Top setup (SS) / hold (FF)
     - +46.9 / +6.9 ps
     - +46.9 / +6.9 ps
   * - Lane IR, VDD / VSS
     - 0.514% / 0.541%
     - 0.514% / 0.541%
   * - Top IR, VDD / VSS
     - 1.557% / 1.498%
     - 1.557% / 1.498%
   * - Power, lane / die
     - 51.2 / 317.4 mW
     - 51.2 / 317.4 mW
   * - Mutants, top (top's testbench)
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Mutants, lane (with the lane testbench)
     - 30 of 30, 15 of 20
     - 30 of 30, 16 of 20
   * - Coverage, top, lines / branches
     - 99.6% / 99.2%
     - 99.6% / 99.2%
   * - Lane-port check, bank check, lane testbench beside the sign-off
     - not run
     - 12 of 12, 12 of 12, 4 of 4

Lane mutant 94 is now caught by the lane testbench, which no longer accepts a
beat without data after any section.

Release bars
------------

``signoff run --release`` ran on run 12's build after ``make signoff`` had
ended, the lane and then the top, each with its own ``--out``. As at run 11,
the lane fails on mutants alone and the top on ``levels`` alone. At a release
only the design's own bench counts, which for the lane is the top's
testbench. The sign-off's bench may not reach inside the design, so the
lane-port check, which catches four of the five survivors, runs beside it and
does not count.

::

    FAIL  mutants      1 of 2 items passed, 648 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    SIGNOFF FAIL ulfh_lane (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels
    FAIL  levels       0 of 1 items passed, 0 s
            fail ulfh_lane: .../release_bars/ulfh_lane/report.json says FAIL
    SIGNOFF FAIL ulfh_top (not signed off): 30 passed; failed: levels; not applicable: frozen, antenna, rebuilt

The control draw of the lane passes its bar at a release (15 of 20 by the
top's testbench alone, 75%, bar 70%). Every other check of both levels meets
its release bar.

Not checked, or checked in part
-------------------------------

- The DRC deck draws 200 of the 1,000 windows at each level, so markers
  elsewhere would not show.
- The memories' views are typical only, and their power is the figure that
  the limits give, so timing and IR through them are estimates.
- The lane-port and bank checks run beside the sign-off, so its mutants and
  netlist runs of the top's testbench do not see them.
