Run 7: the top routed, the lane signed off but for IR
======================================================

The lane was taken through the flow again with the macro clocks on their own
buffers and a new ECO stage, and signed off. The top was moved to a 400 x 250
um die and taken through routing in twelve attempts, each read at global and
detailed routing before the next; the full sign-off then ran on the last.
Flow and RTL as committed in ``cd19ada`` (sign-off configuration ``29a163f``).

Lane
----

Run 6 left the lane open on clock-pin slew. Its five macro clock pins had been
hung on the leaf nets of the nearest registers, which were the pass-through
registers in the macro band, and the leaf slew rose to 68.3 ps at TT. Each
macro clock pin now comes off the tree before it is built and goes back on
through a buffer of its own, fed from a net of its own clock branch within 30
um. The first version of that step took any net of the tree, and the
sign-off's equivalence check caught a staging macro moved onto another gated
branch; the branch is now traced from the pin's driver before the tree is
built.

Routing now ends at ``11_route`` with its extracted parasitics, and the ECO
stage repairs setup and hold on them, routes the touched nets again and fills.
On the lane the routed database read -29.6 ps (SS) in the flow's extraction and
the ECO took it to +20.8 ps with no router violation left.

.. list-table::
   :header-rows: 1

   * - Lane, sign-off
     - Run 6
     - Run 7
   * - Setup (SS)
     - +13.9 ps
     - +31.4 ps
   * - Hold (FF)
     - +6.5 ps
     - +14.3 ps
   * - Clock-pin slew (TT)
     - 68.3 ps on 21 pins, fail
     - pass
   * - Mutants, all
     - 23 of 30
     - 30 of 30 with the lane testbench (25 of 30 by the top's bench alone)
   * - Static IR drop
     - 1.45% / 1.41%
     - 1.45% / 1.41%, open
   * - Verdict
     - OPEN on mutants, IR and clocks
     - OPEN on IR

The sign-off report::

    PASS  slack        54 of 54 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 1.4477 % (at most 0.6), 10.1 mV at u_pack.u_descriptors.u_macro (46.033, 115.92)
    SIGNOFF OPEN ulfh_lane (not signed off): 27 passed; open: ir

The drop sits at the descriptor macro's centre. The sign-off takes a macro's
current at one point of its M4 supply pins, which the lane's M5 straps reach
only every 1.35 um, so the drop is the M4 pin's own. Away from the macros the
worst cell reads 6.6 mV (0.94%), at the pass-through input buffers crowded at
the west edge above the macro band. Neither was changed in this run.

Top
---

At 400 x 200 um the strip did not route (run 6: 198,239 violations). The
violations lay in the first rows above the lanes, where the lanes' 1,700 north
pins turn into the strip and each meets a buffer. The die is now 400 x 250 um.
Each attempt below kept the changes before it.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Violations after routing
     - Cause read from the report
   * - Run 6
     - 400 x 200 um
     - 198,239
     - rows above the lanes and around the queues over capacity
   * - 1
     - 400 x 250 um, on the old lane views
     - over 300,000, stopped
     - the same rows; 5,509 hold buffers, most behind register files clocked late
   * - 2
     - macro clocks on their own buffers, ECO stage
     - 4,547
     - 2,248 of them rect-only on M5 at the widened lane pins
   * - 3
     - plain lane pins, M5 tracks by lane column
     - 3,974
     - 486 off-track pins of the top at the column seams, rows above the lanes
   * - 4
     - top pins onto their column's tracks, density 0.45
     - 2,025
     - 1,651 at four register files whose pin edge lay on an M5 track
   * - 5
     - register files half a track off M5, reset generator held over the middle channel
     - 235 (after ECO)
     - rows above the lanes, the queue channels
   * - 6
     - 6 um without rows above the lanes, 10 um queue channels
     - 335
     - 144 at the top of the channel between the middle lanes
   * - 7
     - no rows at the top of the channels
     - 134
     - all at the queue macros
   * - 8
     - queues 40 um below the north edge
     - 518
     - M6 shorts over the queues; taken back
   * - 9
     - queue pairs 50 um apart, IQ port buffers under the lanes, macro pins on their own driver's branch
     - 255 (after ECO)
     - over the queues; 11,500 hold buffers in all
   * - 10
     - queue pairs in two rows
     - 400 (before ECO)
     - rows above the lanes again; taken back
   * - 11
     - no hold margin over the sign-off's 8 ps, M5 straps of their own over the register files
     - 171 (after ECO)
     - over the queues

The core reset's release reaches all four lanes' ``iq_ready`` and the U-plane
port in one cycle. With its generator placed by wire length alone it stood
in the north-west of the strip, and ``iq3_ready`` missed by 175 ps at the
clock tree; its cells and the gates to the lanes' ``rst_async_n`` now start
global placement in a box over the channel between the middle lanes, and the
path meets.

The full sign-off of the last attempt::

    PASS  slack        66 of 66 items passed
    PASS  clocks       24 of 24 items passed
    PASS  crossings    12 of 12 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  lvs          6 of 7 items passed
            fail shorts: 41 shorts: VDD to _017373_, _017330_ to net15573, ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.0407 % (at most 1.8), 21.3 mV at u_lane3 (349.992, 65.28)
            fail drop/VSS: 3.4973 % (at most 1.8), 24.5 mV at u_lane0 (49.992, 65.28)
    FAIL  routing      4 of 27 items passed
    FAIL  drc          3 of 10 items passed
    OPEN  levels       0 of 1 items passed
    SIGNOFF FAIL ulfh_top (not signed off): 24 passed; failed: routing, ir, drc, lvs; open: levels

Setup is +42.5 ps and hold +6.9 ps (FF), the power 297 mW with the four
lanes at 51.2 mW each. The drop that the attempt before read at the register
files (3.44% and 3.50%) moved to the lanes' centres once the register files
had straps of their own; the run reads each lane's current at that point. The
router violations, the LVS shorts and the DRC deck's 35 markers on its 200
windows lie at the same places over the queues. They are listed in
``signoff/pending``; ``levels`` stays open while the lane is.

Flat timing of the top with the lanes' routed netlists and parasitics
(``make flat-timing``) passes in all nine sessions: setup +8.6 ps at SS, on a
path into a lane, and hold +6.9 ps at FF. Its failing case (a cut lane SPEF)
fails on 81,447 drivers without parasitics. The scan flush passes on the
routed netlists through all 20 chains (32,799 flops), and the four-state
reset check passes at both levels on them.

.. list-table::
   :header-rows: 1

   * - Top
     - Run 6
     - Run 7
   * - Die
     - 400 x 200 um
     - 400 x 250 um
   * - Router violations
     - 198,239
     - 171
   * - Setup (SS)
     - -12.1 ps, the flow's extraction
     - +42.5 ps, sign-off
   * - Hold (FF)
     - +1.0 ps, the flow's extraction
     - +6.9 ps, sign-off
   * - Hold buffers
     - 8,460
     - 8,459 over the tree, routing and ECO stages
   * - Static IR drop
     - not run
     - 3.04% / 3.50%

Not done in this run: ``make signoff`` end to end from a clean checkout (its
parts ran one by one as above, each on the same build), the lane's drop at
the pass-through input buffers, and the router violations over the queues.
