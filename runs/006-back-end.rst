Run 6: first clock tree, routing and sign-off
=============================================

The lane was taken through the clock tree, routing, fill and GDS, its views
were written from the routed database one corner a session, and the full
sign-off ran on it four times. The top was taken to detailed routing on those
views. Flow as committed in ``5ca86af``, RTL as in ``0514289`` for the lane.

Lane
----

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS (ps)
     - SS hold WNS (ps)
     - FF setup WNS (ps)
     - FF hold WNS (ps)
   * - Clock tree (estimated wires)
     - +29.5
     - +28.8
     - +90.8
     - +15.0
   * - Global route, after repair
     - +53.8
     - +29.0
     - +108.4
     - +15.0
   * - Routed, the flow's extraction
     - -17.4
     - +20.1
     - +108.7
     - +8.8
   * - Sign-off
     - +13.9
     - +13.6
     - +127.3
     - +6.5

Global route had no overflow and the router left no violation. The tree has
218 to 240 ps of latency and 22 ps of skew. The lane is 92.016 x 123.12 um
with 16,218 placed cells (3,041 um2 of cell area) and 51.1 mW of power in the
workload run. The sign-off report::

    PASS  slack        54 of 54 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  clocks       12 of 15 items passed
            fail slew/func/TT: 68.311 ps (at most 60), dl_out[212]$_DFF_P_/CLK; 21 of 4473 pins over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.4469 % (at most 0.6), 10.1 mV at u_pack.u_descriptors.u_macro (46.033, 115.92)
            fail drop/VSS: 1.4104 % (at most 0.6), 9.87 mV at u_pack.u_descriptors.u_macro (46.033, 115.536)
    FAIL  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL ulfh_lane (not signed off): 25 passed; failed: mutants, ir, clocks, record

The earlier runs of the four failed on the bench build (the lane's bench needs
the top's register-file models), 194 ports without a buffer, and clock-pin slew
and port skew from the way the macros' clock pins were hung on the tree. The
fixes were the macro entries, port buffers, and the macro clock pins back on
their leaf nets with a sink slew of 35 ps. Halving the lane's M5 strap pitch to
2.7 um took the drop at the descriptor macro from 2.49% to 1.45%, still over
the lane's 0.6% share. The lane's mutants are drawn from the lane's RTL alone,
where the top bench catches 23 of 30.

Top
---

The first top routes overflowed: the IQ ports' buffers landed in the channels
between lanes, because no row survives under a lane, and lanes and register
files stood off the routing tracks (4,611 pins without access). The IQ ports
now meet their lane pins with a bare wire and the blocks are snapped to whole
track pitches, which set the lane pitch to 100.032 um (2,084 M5 tracks).

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS / TNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS / TNS (ps)
   * - Clock tree
     - -24.8 / -85.0
     - +11.0
     - +4.3
   * - Global route, after repair
     - -17.4 / -135.7
     - +12.4
     - -5.2 / -28.4
   * - Routed, the flow's extraction
     - -12.1 / -93.3
     - +10.7
     - +1.0

Global route had no overflow, but 7.1% of the die was over 100% (the egress
queues), and detailed routing stopped with 198,239 violations, the router
asking for more room. The tree's latency spreads from 212 to 477 ps, which
brought 8,460 hold buffers. The top's sign-off was not run.
