Runs 13 to 17: scan chains balanced across the block
====================================================

Release 1.0 stitches three core chains of 5,001 to 5,003 flops in the top
beside the lanes' chains of 1,116 to 1,119, so every pattern shifted 5,003
cycles where the lanes need 1,119. The top's chains also carried 11,694
buffers, against 291 to 726 on a lane chain. We gave the top's core 14
chains (design notes, section "Scan"), found the cause of the buffers in run
11's layout and stitched the chains to avoid it. All runs start from the top's
synthesis with the widened scan ports and take the lane of release 1.0
unchanged: its databases, views and chains are byte for byte those of run 11.
Eight threads throughout.

Cause
-----

The links of the top's chains are short. At run 11's routed layout the median
link is 1.4 to 1.5 um and 59 of 15,164 links are longer than 20 um, so
neither the order nor repeaters on long links explain the buffers. Of the
11,707 buffers on the chains 16 to 19, 9,800 are hold buffers and 1,843 are
the load buffers that repair puts on nets at global route. The hold buffers
follow the clock tree's leaves:

.. list-table::
   :header-rows: 1

   * - Run 11, chain
     - Links between leaves
     - Buffers a link
     - Links within a leaf
     - Buffers a link
   * - 16
     - 3,654
     - 0.94
     - 1,348
     - 0.11
   * - 17
     - 3,848
     - 0.83
     - 1,154
     - 0.12
   * - 18
     - 3,880
     - 1.16
     - 1,120
     - 0.22
   * - Lane chain 1
     - 873
     - 0.80
     - 245
     - 0.05

The stitch step orders the flops in 10 um bands sorted by x. A leaf of the
top's tree holds about 11 flops within some 10 um, so the band's order crosses
from leaf to leaf at three of every four links. Such a link carries the skew
of the two leaves, and with the 5% derates on the branches apart it misses
hold at FF by a buffer or two. The top's tree is 500 ps deep, against 230 ps
in the lane, which is why the lane's chains carry fewer. Hold repair took
3,475 buffers at the clock tree, 5,397 at global route and 2,652 in the ECO
stage (two repair passes at each of the first two), most of them on these links, in the strip whose routing was the
hardest to finish.

Fix
---

- The top's clock domain is cut into 14 slices of equal flop count from west
  to east. Each chain runs through its slice in columns 3 um wide, down one
  and up the next, so both ends come out on the north edge, and the stitch
  step puts the chain's ports on the free M5 tracks right above them.
- Once the clock tree is built, every chain of the top is stitched again
  with the same flops and ports, leaf by leaf, so the flops at a chain's
  ends can change. The leaves follow each other in
  columns 6 um wide by their centres, and inside a leaf each next flop is the
  nearest one left. Buffers that placement had put on the old links go with
  them.
- Run 13 showed a second effect on setup: repair upsized 24 of ``dl_east``'s
  port buffers to BUFx6f, which do not fit in the 1.9 um of rows beside lane
  3, and legalisation moved them up to 16 um from their pins. The pass-through
  port buffers now keep their size.

Runs
----

Run 13 had the slices and the leaf order, stitching within a leaf in column
order. Hold buffers on the chains fell to 1,996 but the links within leaves
averaged 3.7 um, and the wire from flop to flop grew from 33,700 to 74,000 um.
Nearest-flop stitching inside a leaf brought that to 54,000 um in an offline
count on run 13's layout, and runs 14 to 17 have it. Run 14 added the port buffers' fix.
Run 15 stopped at placement: it staged the own chains' ports on the west
edge, to see whether they had moved ``up_tready`` 66 um, and they had not
(the wider port list of the netlist did), so the staging was dropped. Run 16
placed the ports with the pin placer, which keeps to the first pattern of
the M5 tracks, and left 23 ``RightWayOnGridOnly`` markers on them after the
ECO stage. Run 17 moves each such pin back onto its column's track.

The flow's timing after the ECO stage moves by up to 24 ps between these
runs. The worst paths are port paths, as in release 1.0: ``cp_tvalid`` into
the parser, ``up_tready`` into the framer's output gate, ``tim_slot`` into the
timing registers and lane 3 to ``dl_east``.

.. list-table::
   :header-rows: 1

   * - Run
     - SS setup / FF hold after ECO (flow)
     - Router markers after ECO
   * - 11 (release 1.0)
     - +36.1 / +7.0 ps
     - 0
   * - 13
     - +27.1 / +9.1 ps
     - 0
   * - 14
     - +24.3 / +9.3 ps
     - 0
   * - 16
     - +47.7 / +7.7 ps
     - 23
   * - 17
     - +40.4 / +8.8 ps
     - 0

Results
-------

Run 17 against run 11. Buffers are those that the scan flush's trace counts
on each chain of the routed netlist, scan wire is the Manhattan length from
each port or flop to the next scan input, and cells exclude fill, decap and
taps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 17
   * - Chains (lanes, top core, top registers)
     - 20 (16, 3, 1)
     - 31 (16, 14, 1)
   * - Longest chain, shift cycles a pattern
     - 5,003 (50.0 us at 100 MHz)
     - 1,119 (11.2 us)
   * - Top core chains
     - 5,003, 5,003, 5,001
     - 13 of 1,072, one of 1,071
   * - Buffers on the top's chains
     - 3,589, 3,345, 4,760 (register chain 13)
     - 195 to 375 a chain, 4,620 in all (register chain 12)
   * - Of them hold / load buffers
     - 9,800 / 1,843
     - 1,968 / 2,618
   * - Links between leaves
     - 11,415 of 15,164 (75%)
     - 2,136 of 15,153 (14%)
   * - Scan wire of the top's chains
     - 35,075 um
     - 56,352 um
   * - Top cells, placed / routed
     - 53,555 / 80,332
     - 53,505 / 74,050
   * - Hold buffers inserted (tree, global route, ECO)
     - 3,475, 5,397, 2,652
     - 2,046, 2,483, 14
   * - Global route wire, overflow
     - 868,704 um, 0
     - 896,546 um, 0
   * - Router markers after ECO
     - 0
     - 0
   * - Sign-off setup SS / hold FF (``--only slack,electrical``)
     - +46.9 / +6.9 ps
     - +42.2 / +8.6 ps
   * - IR drop VDD / VSS
     - 1.557% / 1.498%
     - not run

The chain report of the routed netlists (``make scan-sim SCAN_STAGE=final``)
reads, for the top's own chains::

    CHAIN 16 on clk_core: 1072 flops, 1072 inverting stages, 259 buffers
    CHAIN 17 on clk_core: 1072 flops, 1072 inverting stages, 195 buffers
    CHAIN 18 on clk_core: 1072 flops, 1072 inverting stages, 301 buffers
    CHAIN 19 on clk_core: 1072 flops, 1072 inverting stages, 353 buffers
    CHAIN 20 on clk_core: 1072 flops, 1072 inverting stages, 374 buffers
    CHAIN 21 on clk_core: 1072 flops, 1072 inverting stages, 375 buffers
    CHAIN 22 on clk_core: 1072 flops, 1072 inverting stages, 323 buffers
    CHAIN 23 on clk_core: 1072 flops, 1072 inverting stages, 373 buffers
    CHAIN 24 on clk_core: 1072 flops, 1072 inverting stages, 365 buffers
    CHAIN 25 on clk_core: 1072 flops, 1072 inverting stages, 373 buffers
    CHAIN 26 on clk_core: 1072 flops, 1072 inverting stages, 351 buffers
    CHAIN 27 on clk_core: 1072 flops, 1072 inverting stages, 364 buffers
    CHAIN 28 on clk_core: 1072 flops, 1072 inverting stages, 304 buffers
    CHAIN 29 on clk_core: 1071 flops, 1071 inverting stages, 310 buffers
    CHAIN 30 on clk_reg: 161 flops, 161 inverting stages, 12 buffers
    PASS 31 chains, 33060 scan flops
    scan chains: 31 passed, 0 failed

On run 17, ``make check-floorplan`` passes with 15 chains of the top, the
longest of 1,072 flops. ``make scan-sim`` flushes all 31 chains on the placed
netlists and again with ``SCAN_STAGE=final`` on the routed ones, and
``make scan-sim-case``, ``make check-floorplan-case`` and
``make scan-chains-case`` fail as they must. The hand-off's chain description
equals the trace of the routed netlists (``CHAINS PASS 31 chains, 33060
flops``). Its first run did not: it listed the lanes' flops back to front,
which the check caught on all 16 lane chains.

Sign-off reads setup at +42.2 ps (``--only slack,electrical``, both pass,
``setup_slack_ns=0.042163 hold_slack_ns=0.008602``), 4.7 ps under release
1.0. Its worst path is ``tim_slot[0]`` into ``u_ingress.u_timing.in_slot[0]``,
with the other ``tim_*`` inputs behind it at +46.6 to +51.5 ps. The path
carries four hold buffers (127 ps) between its AND gate and the register,
and the register's clock comes 63 ps ahead of the reference register of the
port budgets. Run 11's worst path at sign-off was ``u_slice_events.owed`` at
+46.9 ps.

Left open
---------

- Setup at sign-off is +42.2 ps against release 1.0's +46.9 ps. The hold
  buffers on the ``tim_*`` inputs cause it, and run 18 takes them off in the
  ECO stage where FF hold allows, for +62.8 ps (run record "Run 18: the top's
  setup after the chain change").

- The leaf order costs wire: the top's chains have 21,000 um more of it than
  in run 11, most of it inside leaves, whose flops spread over some 10 um,
  and the load buffers on the chains rose from 1,843 to 2,618. The whole
  route is 3.2% longer, with no overflow.
- The lane keeps its release order and its 291 to 726 buffers a chain. The
  same restitch would serve it at its next hardening.
- IR, DRC, LVS and the rest of the sign-off were not run on run 17's layout;
  the power grid and the floorplan are unchanged. The early sign-off on run
  17's placed top passes every check it runs (lock, placement, exceptions,
  constrained, sdc, with 15 exceptions over 974 endpoints).
