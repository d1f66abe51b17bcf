Run 4: first bench runs against the RTL
=======================================

The first run of the twelve bench runs failed all twelve. The causes, as seen
at the ports:

.. list-table::
   :header-rows: 1

   * - Failing check
     - Cause
     - Fix
   * - Sections lost, counted in ``CNT_DROP_FULL`` with ``cp_tready`` high (707 in the workload run)
     - The immediate list dropped sections when full
     - The list holds the parser back through ``cp_tready``; only the pending queue drops
   * - ``up_tvalid`` fell inside packets
     - The framer reads one PRB (28 bytes) a cycle and the port takes 32
     - A 13-entry beat queue; a packet starts only when it can go out without a gap
   * - ``reg_rdata`` not 0 outside ``reg_ack``
     - Read data was held
     - Read data is driven only with the acknowledge
   * - ``CNT_MAP_TIMEOUT`` counted once a slot, not per carrier
     - One pulse for both carriers
     - One pulse per carrier that timed out
   * - Ports open in MBIST, beats counted while disabled
     - Ready not gated by the mode, drop counter too wide
     - Ready gated by the mode; beats of a disabled stream-symbol are not counted
   * - Two packets of slot 5118 sent in slot 5120
     - The age check was made when the section was chosen
     - The check is made as the packet's first beat is offered
   * - Each lane's counters one beat short in the overload run
     - Taken beats of a PRB cut by its bank's release were not counted
     - They are counted as dropped beats

Three points of the bench itself followed the specification as it was then
made precise: counters are read at least 16 cycles after the events they
count, the MBIST window runs from the acknowledge of the write that sets the
mode to the request of the write that clears it, and the lane latency is taken
from single-PRB packets less the documented 12-cycle egress latency.

After the fixes all twelve runs pass in about 23 s, with the figures::

    bench_full_load_pct=89.3 bench_columns=4 bench_prb_cycles=3 bench_lane_latency=8
