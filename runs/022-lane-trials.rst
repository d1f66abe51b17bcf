Run 22: trials for the scan enable and the lanes' chains
========================================================

Three trials from release 1.3's commit, toward design review row T2
(``scan_en`` untimed) and the lanes' chains that keep release 1.0's order.
None is committed to the flow, and none is a release: each lane is built from
synthesis to the ECO stage at four threads (about three minutes), the top of
trial C at eight, and each is timed by the sign-off's slack check alone.

Trial A restitches the lane's four chains leaf by leaf after the clock tree,
as the top's are, by setting the lane's leaf column to 6 um as the top's.
Trial B adds to it a ``scan_en`` that the layout sees: the flow reads, after
the ``func`` constraints, a file that removes the case analysis on
``scan_en``, gives it the shift budget (5 ns outside, hold from 0) and a setup
multicycle of 13 core periods (hold 12), so that hold repair works on its
paths, and the lane's ``shift`` constraints time ``scan_en`` as an input with
the 5 ns of the other scan ports. Trial C reads that file only just before
each hold repair (after the clock tree, after global route and in the ECO
stage), so placement, the tree and setup repair see ``func`` alone. At the
top it also gives ``scan_en`` the register clock's budget, for the register
chain, and takes its setup out of the layout's view with a false path, because
the limits between the two clocks in ``func`` would read its 4 ns budget as a
violation. The top's ``shift`` constraints time ``scan_en`` as an input of both
clocks.

.. list-table::
   :header-rows: 1

   * - Lane
     - Run 21 (release 1.3)
     - Trial A
     - Trial B
     - Trial C
   * - Buffers on chains 0 to 3
     - 344, 716, 291, 341
     - 75, 165, 74, 48
     - 75, 154, 71, 48
     - 73, 176, 76, 55
   * - Buffers inserted by repair, CTS to ECO
     - 3,166
     - 2,472
     - 2,095
     - 2,502
   * - Routed instances, fill included
     - 38,435
     - 37,758
     - 37,286
     - 37,686
   * - Setup, ``func`` SS
     - +51.4 ps
     - +51.8 ps
     - +45.9 ps
     - +55.2 ps
   * - Hold, worst of all modes (FF)
     - +16.2 ps
     - +17.3 ps
     - +15.3 ps (``dl_in[7]`` to ``dl_out[7]``)
     - +17.1 ps
   * - Hold from ``scan_en``, ``shift`` FF
     - not timed
     - not timed
     - +42.7 ps (``u_port.fetch_select[22]``)
     - +41.5 ps (``u_port.lp_slice[4]``)
   * - Setup from ``scan_en``, ``shift`` SS
     - not timed
     - not timed
     - +4,340 ps
     - +4,041 ps

The restitch alone cuts the buffers on the lane's chains by 78% and improves
both margins, as it did at the top (runs 13 to 17). Freeing ``scan_en`` for
the whole layout (trial B) gives it ample hold in the lane, but the placement
and setup repair that then also see it cost 5.9 ps of ``func`` setup and leave
hold 0.9 ps under release 1.3's. Freeing it for hold repair alone (trial C)
keeps both margins in the lane, with +41.5 ps of hold from ``scan_en``.

Trial C's top, on trial C's lane:

.. list-table::
   :header-rows: 1

   * - Top
     - Run 21 (release 1.3)
     - Trial C
   * - Setup, ``func`` SS
     - +62.8 ps
     - +27.5 ps (``up_tready`` to the framer's output clock gate)
   * - Hold, worst of all modes (FF)
     - +8.6 ps
     - +8.5 ps
   * - Hold from ``scan_en``, ``shift`` FF
     - not timed
     - +28.3 ps (``u_egress.u_framer.g_entry[8].data[109]``)
   * - Buffers on the top's chains 16 to 30
     - 195 to 375, register chain 12
     - 196 to 370, register chain 13
   * - Lanes' chains 0 to 15, in the top's trace
     - 299 to 726
     - 63 to 187

Hold from ``scan_en`` clears release 1.3's worst hold at both levels, but the
top loses 35 ps of setup, all of it on the ``up_tready`` port paths, which
read +69.6 ps at run 21. Those paths start at a port whose budget counts from
the register nearest the mean clock arrival. That register is
``u_egress.u_framer.g_entry[10].data[31]`` at run 21, in the framer that the
``up_tready`` paths end in, and ``u_egress.u_mover_high.g_hold[2].data[143]``
in trial C, so the paths share less of the tree with their reference, the
mechanism of run 20's flat setup on ``dl_east``. The common-path credit of
these paths is still to be read out before trial C's settings can go into a
release. The planned distribution of ``scan_en`` was
not tried, nor the ECO floor of row T1. The tree that synthesis and repair
give ``scan_en`` in the lane today has 102 buffers in nine levels to its 4,473
scan enable pins (counted in run 21's routed netlist).
