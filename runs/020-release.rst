Run 20: release 1.2
===================

Run 20 is ``make signoff`` from a clean checkout of ``ee90794``, the commit of
release 1.2, on a machine of 15 cores at eight threads a stage. Both levels
give SIGNOFF PASS, ``ulfh_lane`` on 29 checks and ``ulfh_top`` on 30, with no
pending row, and every check of our own passes. The whole target took 80
minutes.

What changed since run 12
-------------------------

RTL
  The top's scan ports widen from 20 to 31 bits (``0dcce03``), the one RTL
  change since the freeze, for the reason in the README's freeze note.

Scan
  The top's core has 14 chains in place of three: 13 of 1,072 flops and one
  of 1,071 on ports 16 to 29, with the register chain of 161 flops on port
  30 and ``clk_reg`` (design notes, section "Scan"). The chains are cut
  west to east by slices at the stitch step and restitched leaf by leaf of
  the clock tree after it (runs 13 to 17). The hand-off gains the chain
  description, checked against the chains that the scan flush traces.

Flow
  The ECO stage takes hold buffers back off paths under 60 ps of setup at
  SS while every end behind them keeps 15 ps of hold at FF (run 18), and
  since ``c2b5300`` it takes each edge's loss from that edge's slack
  (design review row T1, run 19).

Constraints
  In ``shift`` the lane keeps 5 ns outside on its IQ, scan and daisy-chain
  ports, the tester's 4 ns and 1 ns for the top's wires and buffers (design
  review row T4). The flow reads only the ``func`` constraints, so the
  layouts do not depend on this.

The lane is built from the same inputs as in release 1.1 and comes out the
same: every lane figure in ``runs/signoff.csv`` equals run 12's.

Our own checks
--------------

::

    FLAT func SS PASS setup WNS 37.0 TNS 0.0 hold WNS 23.9 TNS 0.0 crossings setup 37.0 hold 34.7 unannotated drivers 66 of 156151
    FLAT func FF PASS setup WNS 200.1 TNS 0.0 hold WNS 8.6 TNS 0.0 crossings setup 205.7 hold 17.1 unannotated drivers 66 of 156151
    FLAT shift SS PASS setup WNS 718.3 TNS 0.0 hold WNS 23.9 TNS 0.0 crossings setup 1360.3 hold 34.7 unannotated drivers 66 of 156151
    PASS longest chain 1072 flops, at most 1119
    PASS 31 chains, 33060 scan flops
    fourstate outputs: 13 passed, 0 failed
    lane ports: 12 passed, 0 failed          (RTL, and again with the routed lane netlist)
    mutant5 in test=traffic: fails as it must
    late bank release: fails as it must
    idle report set by a reset: fails as it must

The floorplan, supply-point and grid checks pass as at run 12, with 1,648
top pins on their edges (1,626 before the wider scan ports and their 11
pairs).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 (release 1.1)
     - Run 20 (release 1.2)
   * - Lane verdict / top verdict
     - PASS / PASS
     - PASS / PASS
   * - Lane setup (SS) / hold (FF)
     - +51.4 / +16.2 ps
     - +51.4 / +16.2 ps
   * - Top setup (SS) / hold (FF)
     - +46.9 / +6.9 ps
     - +62.8 / +8.6 ps
   * - Flat setup (SS) / hold (FF)
     - +46.9 / +6.9 ps
     - +37.0 / +8.6 ps
   * - Lane IR, VDD / VSS
     - 0.514% / 0.541%
     - 0.514% / 0.541%
   * - Top IR, VDD / VSS
     - 1.557% / 1.498%
     - 1.557% / 1.496%
   * - Power, lane / die
     - 51.2 / 317.4 mW
     - 51.2 / 317.1 mW
   * - Top cells, synthesis / placed / routed
     - 45,282 / 53,555 / 80,332
     - 45,516 / 53,505 / 74,017
   * - Top cell area (placed design, no macros)
     - 11,732.6 um2
     - 11,244.6 um2
   * - Top wire length
     - 729,607 um
     - 749,125 um
   * - Router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Chains (lanes, top core, top registers)
     - 20 (16, 3, 1)
     - 31 (16, 14, 1)
   * - Longest chain, shift cycles a pattern
     - 5,003 (50.0 us at 100 MHz)
     - 1,119 (11.2 us)
   * - Buffers on the top's chains
     - 3,589, 3,345, 4,760 (register chain 13)
     - 195 to 375 a chain, 4,620 in all (register chain 12)
   * - Mutants, top (top's testbench)
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Coverage, top, lines / branches
     - 99.6% / 99.2%
     - 99.6% / 99.2%

The top's cells at synthesis rise by 234 with the eleven new scan port pairs
and their buffers; its routed cells fall by 6,315 with the hold buffers that
the restitched chains no longer need. Scan wire of the top's chains is
56,352 um against 35,075 um (run 17's figure; runs 17 and 20 have the same
stitch), which is most of the 19,518 um of added wire.

Flat setup
----------

Flat timing falls from +46.9 to +37.0 ps at SS while the top's sign-off rises
from +46.9 to +62.8 ps. The worst flat path is lane 3's ``dl_out`` register to
the ``dl_east`` port, whose budget counts from the register nearest the mean
clock arrival. At run 12 that register was ``u_lane3/dl_out[119]``, in lane 3
itself, so the launch and the reference shared lane 3's tree and the path got
33.3 ps of common-path credit. With the restitched chains the tree's mean
arrival at SS moved from 449.0 to 456.1 ps, and the register nearest it is
now ``u_egress.u_mover_low.g_hold[4].data[123]`` in the top, which shares only
the top's trunk with lane 3: 15.0 ps of credit. On ``dl_east[165]``:

.. list-table::
   :header-rows: 1

   * - ``u_lane3/dl_out[165]`` to ``dl_east[165]``, SS
     - Run 12
     - Run 20
   * - Launch clock at the register
     - 473.3 ps
     - 481.7 ps
   * - Data path
     - 297.7 ps
     - 294.7 ps
   * - Reference register's clock, early
     - 413.1 ps
     - 423.4 ps
   * - Common-path credit
     - 33.3 ps
     - 15.0 ps
   * - Slack
     - +54.3 ps
     - +40.8 ps

The data path and the launch against the reference are within 3 ps of run
12's; the credit makes the difference. The top's sign-off times the lanes by
their Liberty models, in which the lane's own tree is part of each arc, and
reads this path at +84.9 ps (run 18). The flat figure is the one that counts
for the chip, and it is met.

Hold behind the buffers taken off
---------------------------------

The ECO log names the end of the worst hold path through each of the 33
buffers taken off: 19 ends, 11 ``tim_*`` registers of the timing unit and 8
of the C-plane parser's buffer. Sign-off hold at FF at those ends, from
``timing/func/FF``:

.. list-table::
   :header-rows: 1

   * - End
     - Estimate left
     - Sign-off
   * - ``u_ingress.u_parser.buffer[0][64]``
     - 16.5 ps
     - +14.1 ps
   * - ``u_ingress.u_parser.buffer[1][64]``
     - 17.2 ps
     - +15.0 ps
   * - ``u_ingress.u_timing.in_strobe``
     - 17.9 ps
     - +15.1 ps
   * - ``u_ingress.u_timing.in_symbol[1]``
     - 18.1 ps
     - +15.1 ps
   * - the other 14
     - 17.5 to 25.9 ps
     - +15.2 to +28.0 ps
   * - ``u_ingress.u_timing.in_frame[4]`` (run 18: +13.2 ps)
     - 26.9 ps
     - +24.9 ps

One end stays under the 15 ps floor, by 0.9 ps: the flow's estimate, on the
router's extraction, reads up to 3.2 ps above the sign-off's at these ends.
Every one of them is above the block's worst hold of +8.6 ps.

Release bars
------------

``signoff run --release`` ran on run 20's build after ``make signoff`` had
ended, the lane and then the top, each with its own ``--out`` (11 and 53
minutes). As at runs 11 and 12, the lane fails on mutants alone and the top
on ``levels`` alone, which reads the lane's verdict:

::

    FAIL  mutants      1 of 2 items passed, 603 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    SIGNOFF FAIL ulfh_lane (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels
    FAIL  levels       0 of 1 items passed, 0 s
            fail ulfh_lane: .../release_bars/ulfh_lane/report.json says FAIL
    SIGNOFF FAIL ulfh_top (not signed off): 30 passed; failed: levels; not applicable: frozen, antenna, rebuilt

The lane's survivors are 5, 8, 10, 18 and 20, as at run 12; the control draw
passes its bar (15 of 20, 75%, bar 70%). Every other check of both levels
meets its release bar.

Hand-off
--------

``make handoff`` on run 20's build took 3 minutes. Against run 12's MANIFEST,
the lane's files are the same but for its ``shift`` constraints (the new
budgets), every file of the top differs with its layout, and
``ulfh_top.scan_chains`` is new: 31 chains and 33,060 flops, equal to the
chains that the scan flush traces in the routed netlists::

    CHAINS PASS 31 chains, 33060 flops, as traced from the netlist

``make model-check`` passes in all three modes at every corner, within 1.4
ps of flat timing on every path across the lane pins (``u_lane3/dl_in[52]``
at SS), and ``make model-check-case`` fails as it must, by +23.5 ps at
``u_lane3/dl_in[112]``. ``make power-reports`` gives the drop at 1.25 times
peak power of both levels together: 2.588% on VDD and 2.546% on VSS, against
3% (run 12: 2.588% and 2.549%). ``make images`` drew the pictures of the
README and the power grid notes from run 20's layout.

Not checked, or checked in part
-------------------------------

- The DRC deck draws 200 of the 1,000 windows at each level, so markers
  elsewhere would not show.
- The memories' views are typical only, and their power is the figure that
  the limits give, so timing and IR through them are estimates.
- ``scan_en`` is held at one value in every mode, so its own paths are not
  timed (design review row T2, run 19).
- No capture patterns were generated.
