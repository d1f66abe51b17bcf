Run 22: lane trials for the scan enable and the lane's chains
==============================================================

Two trials on the lane alone, from release 1.3's commit, toward design review
rows T2 (``scan_en`` untimed) and the lanes' chains that keep release 1.0's
order. Neither is committed to the flow, and neither is a release: each is a
lane built from synthesis to the ECO stage at four threads (about three
minutes) and timed by the sign-off's slack check alone. The top was not
rebuilt on either.

Trial A restitches the lane's four chains leaf by leaf after the clock tree,
as the top's are, by setting the lane's leaf column to 6 um as the top's.
Trial B adds to it a ``scan_en`` that the layout sees: the flow reads, after
the ``func`` constraints, a file that removes the case analysis on
``scan_en``, gives it the shift budget (5 ns outside, hold from 0) and a setup
multicycle of 13 core periods (hold 12), so that hold repair works on its
paths, and the lane's ``shift`` constraints time ``scan_en`` as an input with
the 5 ns of the other scan ports.

.. list-table::
   :header-rows: 1

   * - Lane
     - Run 21 (release 1.3)
     - Trial A
     - Trial B
   * - Buffers on chains 0 to 3
     - 344, 716, 291, 341
     - 75, 165, 74, 48
     - 75, 154, 71, 48
   * - Buffers inserted by repair, CTS to ECO
     - 3,166
     - 2,472
     - 2,095
   * - Routed instances, fill included
     - 38,435
     - 37,758
     - 37,286
   * - Setup, ``func`` SS
     - +51.4 ps
     - +51.8 ps
     - +45.9 ps
   * - Hold, worst of all modes (FF)
     - +16.2 ps
     - +17.3 ps
     - +15.3 ps (``dl_in[7]`` to ``dl_out[7]``)
   * - Hold from ``scan_en``, ``shift`` FF
     - not timed
     - not timed
     - +42.7 ps (``u_port.fetch_select[22]``)
   * - Setup from ``scan_en``, ``shift`` SS
     - not timed
     - not timed
     - +4,340 ps

The restitch alone cuts the buffers on the lane's chains by 78% and improves
both margins, as it did at the top (runs 13 to 17). Freeing ``scan_en`` in the
layout gives it ample hold in the lane, but costs 5.9 ps of ``func`` setup
and leaves hold 0.9 ps under release 1.3's, so the flow settings of trial B
are not yet fit for a release: the ``func`` paths must be found and the
margins kept before the change goes in. The planned distribution of
``scan_en`` was not tried, nor the top with either change, nor the ECO floor
of row T1. The tree that synthesis and repair give ``scan_en`` in the lane
today has 102 buffers in nine levels to its 4,473 scan enable pins (counted in
run 21's routed netlist).
