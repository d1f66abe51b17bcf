Run 3: placed timing met at both levels
=======================================

Two changes, judged separately:

- The placement stage now runs ``repair_timing -setup`` before detailed
  placement, with ideal clocks. On the run 2 RTL this alone gave the lane +52.3
  ps and the top +47.3 ps, both with TNS 0.
- The lane port reads the side FIFO through a one-hot select into a held
  register, so the head update is a 4:1 select. The top's synchronized core
  reset goes through a registered copy per unit and per submodule, and the
  framer's age check reads its own copy of the head stamp.

With both, from the placement reports::

    ulfh_lane  worst slack max 37.6   tns max 0.0
    ulfh_top   worst slack max 42.2   tns max 0.0

.. list-table::
   :header-rows: 1

   * - Level
     - WNS before repair (ps)
     - WNS placed (ps)
     - Placed cells
     - SLVT
   * - ``ulfh_lane``, RTL of run 2
     - -301.2
     - +52.3
     - 14,454
     -
   * - ``ulfh_lane``, new RTL
     - -48.5
     - +37.6
     - 14,738
     - 0.6%
   * - ``ulfh_top``, RTL of run 2
     - -313.6
     - +47.3
     - 49,180
     - 4.3%
   * - ``ulfh_top``, new RTL
     - -210.1
     - +42.2
     - 49,305
     - 3.7%

The RTL changes cost a few ps of placed slack, which the resizer moves by
about 25 ps between runs anyway, but they remove the structural causes instead
of leaning on repair: the lane's slack before repair went from -301 to -48 ps
and the top's failing endpoints before repair from 2,589 to 1,571.

The lane's worst endpoint is now ``u_compress.shift_exponent[28]`` (+37.6 ps),
from ``u_input.beat_data``. The clocks are still ideal, so the tree will take
part of this margin; no clock tree, routing, hold or DRC was run.

Lane utilization, standard cells and taps over the core outside the macros, is
53.7% at the floorplan on a 92.016 x 121.5 um lane. The top die is 400 x 200 um.
