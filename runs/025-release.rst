Run 25: release 1.4
===================

Run 25 is ``make signoff`` from a clean checkout of ``9fbe0b5``, the commit of
release 1.4, on a machine of 15 cores at eight threads a stage (42 minutes).
Both levels give SIGNOFF PASS, ``ulfh_lane`` on 28 checks and ``ulfh_top`` on
29, with no pending row, and every check of our own passes. The checkout lay
in a folder with no copy of the locked limits beside it, so ``lock`` was not
applicable in that run; the release runs below ran after the locked limits
were put beside it, and pass ``lock`` at both levels. ``signoff run
--release`` on the same build gives SIGNOFF PASS for ``ulfh_lane`` (30
checks, 6 minutes) and ``ulfh_top`` (31 checks, 29 minutes). ``make
handoff``, ``make model-check``, ``make model-check-case``, ``make
power-reports``, ``make images`` and ``make ir-images`` ran on the same
build and pass. ``runs/signoff.log`` and ``runs/signoff.csv`` are this run's.

What changed since run 21 (release 1.3)
---------------------------------------

Scan enable (design review row T2)
  ``shift`` times ``scan_en`` as an input with the tester's 4 ns at the top
  and 5 ns at the lane (``bac4a60``). At the top its latest arrival counts
  from ``clk_core`` alone and its earliest from both clocks (``fe4362d``):
  with a latest arrival on ``clk_reg`` too, that clock's launch reached the
  lanes' registers only under the crossings' bound, which ignores clock
  latency, and the lane's timing model read those paths up to 188 ps better
  than flat timing (run 24). Placement plans the scan enable tree (at most 40
  pins on a ``BUFx4f``, eight of those under each ``BUFx12f`` above, every pin
  five stages from the port) and keeps it from the mission-mode repairs; each
  hold repair reads ``constraints/LEVEL.layout.sdc``, which frees ``scan_en``
  with its earliest arrival alone, so that hold on its paths is repaired in
  the flow (``ef26c18``). ``make scan-enable-hold`` holds its hold at FF to
  each level's floor in the sign-off, under the hand-off's ``shift``
  constraints and in flat timing, with a case that must fail.

The lanes' chains
  Restitched leaf by leaf after the clock tree as the top's (``86879d3``).
  Chain count, ports and the longest chain (1,119 flops) stay.

ECO hold trim (design review row T1)
  The ECO stage times every end behind a hold buffer taken off again on
  extracted wires and puts back one buffer an end that reads under the floor,
  for up to three rounds (``86879d3``, ``a8757d9``). ``make trim-ends``
  (``1155699``, after the release commit) holds every such end to the 15 ps
  floor at sign-off.

Sign-off configuration
  The resets in ``shift`` are listed as crossings of scheme ``other``
  (``c95ba10``), as the crossing search, taking a free ``scan_en`` as 0,
  followed them to 4,154 registers (run 24).

Model check
  In ``mbist``, flat timing holds each lane's registered ``bist_mode``
  constant, which the lane's model can't carry. The check now reads ``mbist``
  against ``func`` and credits a pessimistic model with the share of flat
  slack that those inner constants give, before the 5 ps bound
  (``9fbe0b5``). At SS the restitched chain puts ``test_run``'s output on the
  scan input of ``dl_out[46]``'s flop; held constant, it settles the
  condition of that flop's data setup check (21.3 ps to 13.7 ps), so flat
  slack at ``u_lane0/dl_in[46]`` rises by 7.6 ps in ``mbist`` alone. That
  share is 7.6 ps; what is left there is 0.0 ps.

The RTL, the lane's outline and the sign-off limits are release 1.3's.

Before and after
----------------

Release 1.3's lane cells, chain buffers and scan wire come from a rebuild of
the lane from a clean checkout of ``1ef61a6`` on this machine (placed cells
15,842 and power 56.33 mW under the sign-off's power check, as at run 21).
Its other figures are run 21's. Run 25's come from its sign-off, its checks
and ``make power-reports``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 21)
     - Release 1.4 (run 25)
   * - Hold from ``scan_en`` at FF, lane: sign-off / hand-off ``shift``
     - not timed (+6.7 ps when freed, run 19)
     - +111.4 / +111.0 ps (floor 16.2)
   * - Hold from ``scan_en`` at FF, top: sign-off / hand-off ``shift``
     - not timed (+0.4 ps when freed, run 19)
     - +118.9 / +119.7 ps (floor 8.6)
   * - Hold from ``scan_en`` at FF, flat
     - not timed
     - +116.3 ps
   * - Buffers on the lane's chains 0 to 3 (scan flush trace)
     - 344, 716, 291, 341 (1,692)
     - 109, 222, 133, 120 (584)
   * - Lane cells, placed / routed (routed netlist, macros aside)
     - 15,842 / 19,426
     - 15,883 / 18,543
   * - Lane scan wire (``tests/scan/scan_wire.py``)
     - 9,747 um
     - 11,263 um
   * - Lane wire / top wire (sign-off)
     - 191,194 / 749,125 um
     - 194,680 / 753,410 um
   * - Lane cell area
     - 3,111.1 um2
     - 3,049.6 um2
   * - Power, lane (its own peak workload) / die
     - 56.33 / 337.7 mW
     - 56.65 / 339.5 mW
   * - IR at peak, lane VDD / VSS
     - 0.514 / 0.541%
     - 0.514 / 0.541%
   * - IR at peak, top VDD / VSS
     - 1.558 / 1.497%
     - 1.559 / 1.498%
   * - IR at 1.25 times peak, both levels, VDD / VSS
     - 2.590 / 2.547%
     - 2.591 / 2.549%
   * - Lane setup (SS) / hold (FF)
     - +51.4 / +16.2 ps
     - +60.5 / +18.4 ps
   * - Top setup (SS) / hold (FF)
     - +62.8 / +8.6 ps
     - +40.8 / +11.7 ps
   * - Flat setup (``func`` SS) / hold (FF)
     - +37.0 / +8.6 ps
     - +53.6 / +11.7 ps
   * - Worst end behind a hold buffer taken off (sign-off, FF)
     - +14.1 ps (``buffer[0][64]``, run 20), floor 15
     - +19.8 ps (``u_ingress.u_timing.in_slot[1]``), 34 ends, floor 15
   * - Top cells, placed / routed
     - 53,505 / 74,017 (run 20's record)
     - 52,866 / 75,682
   * - Router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

What the figures show
---------------------

- Leaf-by-leaf stitching takes 1,108 buffers off the lane's chains, most of
  them hold buffers on links between clock-tree leaves, and 883 cells off the
  routed lane. Its chains now follow the clock leaves, not the nearest
  neighbour, so scan wire grows by 1,516 um; the lane's total wire grows by
  3,486 um with the scan enable tree.
- The lane's power rises by 0.31 mW. The sign-off's power table by instance,
  for release 1.3's rebuilt lane under the same workload and for run 25's,
  puts +0.11 mW on the clock tree (532 buffers against 410), +0.20 mW on the
  logic that is neither clock, flop, hold buffer nor memory, +0.03 mW on the
  flops and -0.03 mW on the hold buffers (2,117 against 3,064); the scan
  enable tree's 148 cells draw nothing, as ``scan_en`` stays at 0 in the
  workload. IR moves by under 0.003 points.
- Hold from ``scan_en`` lies 95 to 110 ps above each level's floor, as the
  planned tree reaches every pin in five stages and the hold repair sees it.
- Lane setup and hold and flat setup and hold rise, as the chains' hold
  buffers no longer load the functional paths' flops.
- The top's setup, +40.8 ps, misses release 1.3's +62.8 ps. The path is
  ``up_tready`` to the enable of the framer's output clock gate
  (``u_egress.u_framer.u_out_gate``): the gate is clocked 188 ps ahead of the
  register that the port budget counts from, and its data path is five cells
  and 126 ps where release 1.3's was three cells and 85 ps. Run 23 records the
  repairs tried on it; none after the scan enable tree shortened it. It is a
  missed margin of this release, not a failed limit.

Own checks
----------

From ``runs/signoff.log``::

    FLAT func SS PASS setup WNS 53.6 TNS 0.0 hold WNS 23.5 TNS 0.0 ...
    FLAT func FF PASS setup WNS 202.2 TNS 0.0 hold WNS 11.7 TNS 0.0 ...
    FLAT shift FF PASS ... scan enable hold 116.3 at u_egress.g_beat[1].data[56]$_DFF_P_/SE
    SCAN_ENABLE ulfh_lane signoff shift FF hold 111.4 ps at u_port.lp_head_len[2]$_SDFF_PP0_/SE (4473 ends), floor 16.2: PASS
    SCAN_ENABLE ulfh_top signoff shift FF hold 118.9 ps at u_egress.g_beat[1].data[56]$_DFF_P_/SE (15172 ends), floor 8.6: PASS
    scan enable floor of 1 ns: fails as it must

The floorplan check (chains, scan enable tree of five stages to all 4,473
lane and 15,172 top scan flops), supply points, grid, the scan flush of all
31 chains on the routed netlists, the four-state check, the lane-port, bank
and lane bench checks, each with its failing cases, pass.

``make trim-ends`` is not in release 1.4's ``make signoff``; commit
``1155699`` adds it there, and it ran on run 25's build with that commit's
script::

    TRIM 34 ends behind 35 buffers, worst 19.8 ps at u_ingress.u_timing.in_slot[1]$_DFF_P_/D (build/signoff/ulfh_top/timing/func/FF/sta.tsv), floor 15: PASS
    trim floor of 1 ns: fails as it must

The ECO stage took 41 of 75 hold buffers off paths under 75 ps of setup, put
6 of them back in its first round, and estimated the worst end at 19.0 ps;
the sign-off reads 19.8 ps there. The lane's ECO takes none off.

Release bars
------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 261 s
    SIGNOFF PASS ulfh_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1175 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS ulfh_top: 31 passed; not applicable: frozen, antenna, rebuilt

The top's survivors are those of run 21 (8, 17, 22, 96 and 101).

Hand-off and model check
------------------------

``make handoff`` passes, with the top's chain description checked against
the chains that the scan flush traces. ``make model-check`` passes in every
mode at every corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Paths (``func``, ``shift``, ``mbist``)
     - Largest setup slack difference
     - Largest hold slack difference
     - Largest arrival difference
   * - SS
     - 7,160, 7,168, 7,152
     - +1.3 ps (``u_lane3/dl_in[219]``); ``mbist`` +7.6 ps at
       ``u_lane0/dl_in[46]``, 0.0 ps after the inner constants' share
     - +0.7 ps (``u_lane2/dl_in[110]``)
     - -1.1 ps (``u_egress.g_beat[2].data[137]``)
   * - TT
     - 7,160, 7,168, 7,152
     - +1.1 ps (``u_lane3/dl_in[224]``)
     - -0.5 ps (``u_lane3/dl_in[219]``)
     - -1.0 ps (``u_egress.g_beat[2].data[161]``)
   * - FF
     - 7,160, 7,168, 7,152
     - +1.0 ps (``u_lane3/dl_in[46]``, ``mbist``)
     - -0.6 ps (``u_lane3/dl_in[224]``)
     - +1.0 ps (``u_lane0/dl_in[51]``)

``shift`` has eight paths more than ``func``: setup and hold at each lane's
``scan_en``, now within the bound. ``make model-check-case`` fails as it must
in each mode, by +21.5 ps of setup and -17.8 ps of hold at ``dl_east[112]``.

Not checked, or checked in part
-------------------------------

- The DRC deck draws 200 of the 1,000 windows at the top and 36 of 130 in the
  lane, so markers elsewhere would not show.
- The memories' views are typical only, and their power is the figure that
  the limits give, so timing and IR through them are estimates.
- The top's power takes the top's cells from its own workload run and the
  lanes from their own sign-off; no run drives the whole die at peak.
- The model check's credit in ``mbist`` rests on flat timing's own reading of
  the inner constants; a model that read optimistic there gets none.
- No capture patterns were generated, so ``scan_en`` switching is timed but
  not simulated with the tester's patterns.
