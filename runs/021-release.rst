Run 21: release 1.3
===================

Run 21 is ``make signoff`` from a clean checkout of ``1ef61a6``, the commit of
release 1.3, on a machine of 15 cores at eight threads a stage. Both levels
give SIGNOFF PASS, ``ulfh_lane`` on 29 checks and ``ulfh_top`` on 30, with no
pending row, and every check of our own passes. The whole target took 86
minutes. ``signoff run --release`` on the same build gives SIGNOFF PASS for
``ulfh_lane`` (30 checks) and for ``ulfh_top`` (31 checks), the first release
whose release runs pass at both levels.

What changed since run 20
-------------------------

Bench
  The lane testbench becomes the bench of the lane's configuration, in place
  of the top's testbench with ``u_lane0`` as the instance. It gains four runs
  on the lane's ports, each checked beat by beat against the reference
  model: ``+test=workload`` (the interface's peak workload at one lane of
  carrier 0, all 32 streams of symbols 6 to 13, full-scale IQ back to back,
  ``dl_in`` inverted every cycle, every offer granted as soon as the egress
  can), ``+test=latency`` (``FIGURE lane_latency``), ``+test=saturate``
  (``FIGURE prb_cycles`` and ``FIGURE columns``) and ``+test=backlog``
  (held grants that make the port fetch older sections from its stores).
  The top's testbench stays the top's bench.

Configuration
  The lane's power is taken from ``+test=workload`` over its busy span, from
  the first IQ beat (``FIGURE peak_start_ns``) to the last beat on ``lp_*``
  (``FIGURE peak_end_ns``). The lane's memory faults must fail the lane
  testbench's ``+test=mbist``. CI runs the lane's function checks beside the
  top's.

The RTL, constraints and flow are run 20's. The routed databases come out the
same: both levels' DEF and synthesized netlists equal run 20's, the hand-off's
GDS files are equal in geometry, and its SPEF files differ only in the date
line.

Lane power
----------

On the same routed lane, the sign-off's power check by each bench. The top's
workload is release 1.2's configuration, run again on run 21's build
(``signoff run ... --only power`` with the lane's configuration of
``ee90794``):

.. list-table::
   :header-rows: 1

   * - TT, mW
     - Top's ``+test=workload``, whole run
     - Lane's ``+test=workload``, busy span
   * - Total
     - 51.17
     - 56.33
   * - Memories
     - 42.69
     - 42.83
   * - Sequential
     - 3.83
     - 5.86
   * - Combinational
     - 2.66
     - 5.14
   * - Clock
     - 1.98
     - 2.50
   * - Leakage
     - 0.65
     - 0.65
   * - Window
     - 17,523 ns
     - 170,673 ns

The lane's own figure is 5.16 mW (10%) higher, so it is taken. The top's run
offers four stream-symbols a lane, which the lane carries in 4,897 of the
run's 21,500 cycles. The rest of the run is power-up, register writes and
C-plane, in which the lane's logic idles. The lane's run carries 256
stream-symbols without a stall over its whole window. The memories' power is
nearly the same in both, because it is their fixed figure from the limits.

Each lane now counts at 56.33 mW in the top's power check (its note: "each
ulfh_lane counts with the 56.33 mW of its own run"), so the die goes from
317.1 to 337.7 mW. The top's own cells keep their activity from the top's run.

Our own checks
--------------

::

    FLAT func SS PASS setup WNS 37.0 TNS 0.0 hold WNS 23.9 TNS 0.0 crossings setup 37.0 hold 34.7 unannotated drivers 66 of 156151
    FLAT func FF PASS setup WNS 200.1 TNS 0.0 hold WNS 8.6 TNS 0.0 crossings setup 205.7 hold 17.1 unannotated drivers 66 of 156151
    PASS 31 chains, 33060 scan flops
    fourstate outputs: 13 passed, 0 failed
    lane ports: 12 passed, 0 failed          (RTL, and again with the routed lane netlist)
    lane-bench: 8 runs, BENCH PASS each
    beat without data after a whole section: fails as it must
    idle report set by a reset: fails as it must
    IR PASS hierarchy VDD: 2.590% at 1.25x (at most 3.0)
    IR PASS hierarchy VSS: 2.547% at 1.25x (at most 3.0)

The floorplan, supply-point, grid and bank checks pass as at run 20.

Results
-------

Figures that moved against run 20, with the reason:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20 (release 1.2)
     - Run 21 (release 1.3)
     - Reason
   * - Lane power
     - 51.2 mW
     - 56.3 mW
     - The lane's own peak workload over its busy span
   * - Die power
     - 317.1 mW
     - 337.7 mW
     - Four lanes at 5.2 mW more
   * - Lane IR, VDD / VSS
     - 0.5136% / 0.5407%
     - 0.5137% / 0.5409%
     - More current in the lane's logic. The worst place stays at the
       descriptor macro's pin
   * - Top IR, VDD / VSS
     - 1.5571% / 1.4959%
     - 1.5580% / 1.4967%
     - More current through the lanes. The worst places stay at the class-queue
       register files
   * - Both levels at 1.25 times peak, VDD / VSS
     - 2.588% / 2.546%
     - 2.590% / 2.547%
     - The sum of the two rows above
   * - Lane bench runs
     - The top's twelve, ``u_lane0``
     - The lane testbench's eight
     - The lane's own bench
   * - Lane latency
     - 8 cycles
     - 7 cycles
     - Counted at the lane's ports. The top's run counts from the top's IQ
       ports, one pin register earlier, and still gives 8
   * - Lane mutants, all / control
     - 30 of 30 / 16 of 20 with both benches; 25 of 30 / 15 of 20 at a release
     - 30 of 30 / 17 of 20, at a release too
     - The lane testbench alone, with ``+test=backlog`` (mutants 2, 97) and
       the eight-symbol workload (mutant 107)
   * - Lane coverage, lines / branches
     - 99.0% / 98.2% (the top's bench)
     - 99.2% / 98.7%
     - The lane testbench alone
   * - Lane memory faults
     - Caught by the top's ``+test=regs``
     - Caught by the lane's ``+test=mbist`` (``bist_fail`` 01111 and 10000)
     - The lane's own bench

Setup and hold at both levels and flat (+51.4 / +16.2, +62.8 / +8.6, +37.0 /
+8.6 ps), cells, wire, router markers, DRC and LVS are run 20's.

Release bars
------------

``signoff run --release`` ran on run 21's build after ``make signoff`` had
ended, the lane and then the top, each with its own ``--out`` (13 and
53 minutes)::

    PASS  mutants      2 of 2 items passed, 565 s
    SIGNOFF PASS ulfh_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  mutants      2 of 2 items passed, 1113 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS ulfh_top: 31 passed; not applicable: frozen, antenna, rebuilt

The lane's mutants pass the release bar by its own testbench (30 of 30 and 17
of 20), and the top's ``levels`` check reads the lane's passing release run.
The top's own survivors are those of run 20 (8, 17, 22, 96 and 101).

Hand-off
--------

``make handoff`` on run 21's build took 3 minutes. Against run 20's MANIFEST,
only the two GDS files (geometry equal, as above) and the lane's SPEF files
(date line) differ. ``make model-check`` passes in all three modes at every
corner, within 1.4 ps of flat timing (``u_lane3/dl_in[52]`` at SS), and
``make model-check-case`` fails as it must, by +23.5 ps at
``u_lane3/dl_in[112]``. ``make power-reports`` gives the figures above, and
``make images`` and ``make ir-images`` drew the pictures and drop maps from
run 21's layouts.

Not checked, or checked in part
-------------------------------

- The top's power takes the top's cells from its own workload run, in which
  the lanes are busy for about a quarter of the run, and the lanes from their
  own sign-off. No run drives the whole die at peak for its whole length.
- The DRC deck draws 200 of the 1,000 windows at the top and 36 of 130 in the
  lane, so markers elsewhere would not show.
- The memories' views are typical only, and their power is the figure that
  the limits give, so timing and IR through them are estimates.
- ``scan_en`` is held at one value in every mode, so its own paths are not
  timed (design review row T2), and one end behind a buffer that the ECO took
  off reads +14.1 ps against the trim's 15 ps floor (row T1), as at run 20.
- The lane testbench's grants follow the top's rules but are stricter than the
  interface in one point: no grant while a granted section of the other class
  is owed, where the interface asks this only for cut-through sections.
- No capture patterns were generated.
