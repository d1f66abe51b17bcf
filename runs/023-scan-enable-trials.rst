Run 23: trials toward release 1.4
=================================

Trials from release 1.3's commit toward design review rows T1 and T2 and the
lanes' chains, on the way to the flow of release 1.4. Each built both levels
at eight threads (about 20 minutes), or the top's last stages alone, and was
timed by the sign-off's slack check alone; none is a release. Figures are the
sign-off's unless they are called the flow's (the layout tool's own timing at
the end of its ECO stage).

What every trial has: the lanes' chains stitched again leaf by leaf after the
clock tree (as in run 22), ``shift`` timing ``scan_en`` as an input at both
levels, and the layout's hold repair reading a file that frees ``scan_en``
first (as in run 22's trial C). What changes:

.. list-table::
   :header-rows: 1

   * - Trial
     - Scan enable
     - Margins and ECO
   * - A
     - Tree planned at placement (groups of at most 40 pins on a
       ``BUFx4f``, eight to a ``BUFx12f`` above)
     - As release 1.3
   * - B
     - Tree kept from the repairs; the lane's model carries ``scan_en``
       arcs
     - Lane hold margin 18.5 ps from the tree on; the top's ECO aims at
       70 ps of setup and 10 ps of hold; trimmed ends timed again after
       routing, buffers put back under 18.5 ps
   * - C
     - As B
     - Lane hold margin 15 ps, 19 ps in the ECO alone; the top's setup
       repair on global routes and in the ECO may spend 20% of area for 1%
       of the period

The first version of the layout's file gave ``scan_en`` a latest arrival of
0 as well. The top's clock tree step then read -706 ps of setup: the limits
between the two clocks (``set_max_delay -ignore_clock_latency``) count the
reference register's latency into the port's arrival. The file now gives
``scan_en`` its earliest arrival alone, so the layout times its hold and not
its setup, and no exception is needed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21 (release 1.3)
     - A
     - B
     - C
   * - Lane setup, ``func`` SS
     - +51.4 ps
     - +65.3 ps
     - +62.2 ps
     - +60.5 ps
   * - Lane hold, worst of all modes (FF)
     - +16.2 ps
     - +15.7 ps (``tm_prev_slot_id[4]``)
     - +18.8 ps
     - +18.4 ps
   * - Lane hold from ``scan_en``, ``shift`` FF
     - not timed
     - not read
     - +107.7 ps
     - +111.4 ps
   * - Top setup, ``func`` SS
     - +62.8 ps
     - +41.7 ps (clock gate)
     - +52.0 ps (``dl_west[25]`` to lane 0)
     - +38.6 ps (clock gate)
   * - Top hold, worst of all modes (FF)
     - +8.6 ps
     - +8.2 ps
     - +12.1 ps
     - +11.7 ps
   * - Top hold from ``scan_en``, ``shift`` FF
     - not timed
     - not read
     - +140.7 ps
     - +119.8 ps
   * - Placed cells, lane / top
     - 15,842 / 53,505
     - 15,888 / 53,419
     - 15,883 / 52,969
     - 15,883 / 52,866

Trial C also ran flat timing in ``func`` at SS (+50.7 ps, against release
1.3's +37.0 ps) and in ``shift`` at FF (hold +11.7 ps, +117.1 ps from
``scan_en``), and the hold from ``scan_en`` under the hand-off's ``shift``
constraints (lane +111.0 ps, top +119.7 ps).

What each trial showed
----------------------

Trial A. At the top, setup repair in placement, which sees ``scan_en`` as a
constant, took the planned tree for a chain of buffers and rebuilt it: the
scan enable pins stood three to twelve buffers from the port. The tree's
buffers are kept from the repairs since trial B, and the floorplan check
fails a tree whose pins are not all the same number of buffers from the
port. The lane's worst hold, +15.7 ps, was a port path
(``tm_prev_slot_id[4]``) that the flow read 1.7 ps better, as the flow and
sign-off pick the port budgets' reference register in sessions of their own
(both corners at once in the flow, one in sign-off).

Trial B. A hold margin of 18.5 ps from the clock tree on fixed the lane's
worst hold, but the estimates before routing put five hold buffers on
``dl_in[25]``: its hold at sign-off rose from +31.5 to +47.6 ps, its setup
inside the lane fell from +162.7 to +126.4 ps, and the lane's setup arc at
that pin rose from -15.8 to +11.0 ps. The top then read +52.0 ps on the
pass-through into lane 0. Since trial C the lane keeps 15 ps before routing
and asks 19 ps of the ECO alone, on routed wires; the top's worst path into a
lane's ``dl_in`` then reads +65.9 ps (release 1.3: +76.7 ps).

Trial C. The ECO took hold buffers off 9 of 20 candidates, and after routing
two ends read under the floor plus its 3.5 ps allowance. Both buffers on each
of those two paths went back, which left ``tim_strobe`` and
``tim_subframe[3]`` at +41.7 and +42.3 ps of hold and cost them 25 ps of
setup (+50.4 and +48.0 ps). The ECO now puts back one buffer an end and
times the ends again, for up to three rounds: on trial C's route one round
brought those ends to +27.9 and +29.2 ps (the flow's figures) and the second
found none under the floor. Paths to the ``tim_*`` registers with 36 ps of
hold and 60 to 63 ps of setup kept their hold buffers, as the trim looked
only at paths under 60 ps; it now looks at paths under 75 ps.

The top's setup
---------------

Trials A and C end on the same path: ``up_tready`` to the enable of the
framer's output clock gate (``u_egress.u_framer.u_out_gate``). The gate
drives a branch of 256 registers, so the tree clocks it 144 ps ahead of them
(190 ps ahead of the registers' mean arrival), while the port's 370 ps count
from that mean. In release 1.3 the data path was three cells and 85 ps; in
trial C it is five cells and 118 ps, over about 220 um: from the pin at
(172, 250) um to a buffer at (128, 237), the gate logic at (128, 188), which
its other inputs hold there, and back up to the clock gate at (201, 238).

No repair after the tree shortens it. On trial C's routed top, the ECO's
setup repair left it at +44.1 ps (the flow's figure) with 20%, 30% (and high
effort) and 60% of area for 1% of the period, and without leaving out its
last steps. An aim of 70 ps on global routes ended the ECO at +44.9 ps. An
aim of 70 ps right after the tree, where cells still move, resized 15,000
cells and left -14.1 ps, and giving every clock gate its lead as an ideal
latency through placement (35 ps for each level of its branch) ended the ECO
at +36.6 ps; neither is kept. Without the extra area the ECO ends at +45.3
ps. What remains is the path's place: its gate logic stands where the
framer's state is, 50 um from both the pin and the clock gate. The RTL stays
as it is for this release, so the top's setup margin of release 1.3 is not
kept; the release's record gives the figure.
