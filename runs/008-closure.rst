Run 8: routing, IR and the lane's descriptor macro
==================================================

Run 7 left the top with 171 router violations over the class-queue register
files and both levels over their IR shares. We changed the queue floorplan,
the top's grid from M5 to M7, the lane's abstract, the bump sources and the
lane's straps over its descriptor macro, and gave the ECO stage rounds that
route the nets at the last markers again. Each attempt below was read at
global and detailed routing, and with a copy of the sign-off's IR script on
run 7's instance powers, before the next. The figures of the full sign-off are
in the table at the end.

Top routing
-----------

The router's own hint pointed at wires over the register files. Its markers
were M6 shorts and end-of-line spacing over the lower quarter of the macros,
where each register file has its 64 read-data pins. Tracing the nets showed
why: the pairs held two slices of one queue, so every slice's read data ran
over the other register files to the framer's read multiplexer in the middle.
The multiplexer and the write data take the same bit of both queues, so a
pair now holds the same slice of each queue, and the M6 shorts went away.

The rows just above the lanes were the other crowded place. There the lanes'
north pins meet the top's port registers and the beat queue. Lower placement
density (0.38) and more M7 straps, which leave more of the lower layers to
signals, brought the router's count at the end of routing down to tens.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Violations after routing, after ECO
     - Read from the reports
   * - Run 7
     - 
     - 171 after ECO
     - M6 shorts over the register files
   * - 1
     - one register file a channel, pins toward the middle; top M5 every 2.7 um a rail
     - 166 after ECO
     - read data still crossed the register files; 75 markers at lane 0's west pins, where a zero halo brought M6 to the lane's edge
   * - 2
     - pairs by slice, 14 um channels; 1 um halo at the lanes' sides
     - 122 after ECO
     - about 75 in the rows over lane 2, 45 at the register files
   * - 3
     - M7 every 5 um a rail, placement density 0.38
     - 81, 7
     - no M6 shorts left
   * - 4
     - register files with M6 straps of their own, 2.7 um a rail
     - 130, 3
     - M6 shorts over the register files again; taken back
   * - 5
     - pairs centred at 175 um, midway between the bumps of the two rails
     - 251
     - IR unchanged; taken back
   * - 6
     - 10 um without rows above the lanes
     - 407
     - the same crowding, 4 um higher; taken back
   * - 7
     - M7 every 2.5 um a rail, one site of padding at every cell
     - stopped at global route
     - setup -44 ps on ``up_tready`` to the framer; padding taken back
   * - 8
     - M7 every 2.5 um a rail
     - 11, 4
     - ECO rounds that routed more nets each time diverged (4, 12, 47, 1,898)
   * - 9
     - the lane's straps over its descriptor macro (below); ECO rounds keep the best wiring
     - 4, 7
     - rounds that rerouted the nets at the markers, then the pins within 0.5
       to 2 um of them, each did worse (6 with two opens, 7, 70 and 2,986
       markers) and were taken back

Rerouting the nets at the last markers in a plain call of the router never
took a marker away, and wider rip-ups made later rounds worse. A round that
does worse is now taken back through the layout tool's snapshots, and the
next round reroutes the pins in a wider circle around the markers.

IR drop
-------

Run 7's worst points were the lanes' centres. The sign-off takes a hardened
block's current at the centre of each of its supply pin shapes, and the lane's
pins were whole M6 straps, so each lane's 51 mW was drawn at the middle of its
straps and the drop along them was counted at the top as well as in the lane's
own run. The lane's abstract now gives each strap as pieces, one around each
M7 landing. With ideal M8 and M9 the top still read 9.2 mV at the lanes'
centres before this change.

The bump sources were a single row of points across each pad. They now cover
the strap length under the round 16 um pad, which took the worst point off the
lanes from 20.5 to 15.7 mV on run 7's layout. The rest came from the M5 to M7
path over the register files, which draw 8 mW each, and from the strip's cells
beside them, whose rails reached a strap of their rail only every 5.4 um.

.. list-table::
   :header-rows: 1

   * - Change, top
     - VDD
     - VSS
   * - Run 7, sign-off
     - 3.04%
     - 3.50%
   * - sources over the pads, lane abstract in pieces, M5 every 2.7 um
     - 2.06%
     - 2.14%
   * - M7 every 5 um a rail
     - 1.81%
     - 1.85%
   * - register files with M6 of their own (taken back)
     - 1.77%
     - 1.67%
   * - M7 every 2.5 um a rail
     - 1.63%
     - 1.63%

The lane's own drop sat at its descriptor macro, whose 4.9 mW sign-off draws
from the middle of its M4 pins. Wide M5 straps over the macro halved it. Denser
M7 landings and one strap of each rail right beside the macro's middle did the
rest. The grid generator drops a strap that comes closer than about 0.17 um to another,
which set the widths.

.. list-table::
   :header-rows: 1

   * - Change, lane (sign-off ``ir``)
     - VDD
     - VSS
   * - Run 7
     - 1.45%
     - 1.41%
   * - two wide M5 pairs over the descriptor macro, M7 landings every 10 um
     - 0.78%
     - 0.96%
   * - landings every 5 um
     - 0.63%
     - 0.75%
   * - a VSS strap over the macro's middle
     - 0.73%
     - 0.49%
   * - macro moved 1 um up, between a VSS and a VDD M6 strap (taken back)
     - 0.78%
     -
   * - landings every 2.5 um
     - 0.65%
     - 0.44%
   * - a 0.6 um VDD strap 0.17 um beside the VSS strap
     - 0.51%
     - 0.54%

Sign-off
--------

``make signoff`` rebuilt both levels from a clean checkout of ``db07dc7`` and
ran both sign-offs and our own checks (``signoff.log``). The lane passes every
check. The top is open on the nine router markers of attempt 9 and on what
they cause in LVS and DRC; everything else passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - Lane setup (SS) / hold (FF)
     - +31.4 / +14.3 ps
     - +50.3 / +15.3 ps
   * - Top setup (SS) / hold (FF)
     - +42.5 / +6.9 ps
     - +39.0 / +6.6 ps
   * - Flat timing setup / hold
     - +8.6 / +6.9 ps
     - +22.2 / +6.7 ps
   * - Lane IR, VDD / VSS
     - 1.45% / 1.41%
     - 0.51% / 0.54%
   * - Top IR, VDD / VSS
     - 3.04% / 3.50%
     - 1.50% / 1.49%
   * - Top router markers
     - 171
     - 9
   * - Top LVS shorts
     - 41
     - 2
   * - Top DRC markers (200 windows)
     - 35 in 7 rules
     - 6 in 2 rules
   * - Power, die
     - 297 mW
     - 298 mW
   * - Verdicts
     - lane OPEN (ir), top FAIL
     - lane PASS, top OPEN (routing, lvs, drc)

The top's report::

    OPEN  lvs          6 of 7 items passed
            fail shorts: 2 shorts: net3978 to net6934, net21181 to net21958
    OPEN  drc          3 of 5 items passed
            fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (118.01, 216.08), (118.01, 216.12)
            fail rule/V0.M1.AUX.3: 4 of 'V0 must exactly be the same width as M1 ...' at (186.96, 196.15), (128.31, 226.94), (45.33, 198.32) and 1 more
    OPEN  routing      4 of 9 items passed
            fail rules/Lef58EolKeepOut/M5: 6, _017159_ and _017160_ at 118.000 216.100 um and 5 more
            fail rules/Short/M2: 1, net3978 and net6934 at 169.578 136.161 um
            fail rules/Short/M5: 1, net21181 and net21958 at 30.012 227.172 um
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.4957 % (at most 1.8), 10.5 mV at u_egress.g_queue[0].u_queue.g_macro[1].u_rf.u_macro
            drop/VSS: 1.4903 % (at most 1.8), 10.4 mV at u_egress.g_queue[1].u_queue.g_macro[2].u_rf.u_macro

Left open: the two shorts sit where two pins of a register file meet one M5
track, and the markers at (118.0, 216.1) are two stubs of adjacent pins of
another. Moving the cells at those pins, or a routing blockage that sends one
pin's wire out on M4, was not tried. The DRC deck ran on 200 of 1,000 windows
only, as the sign-off draws them.
