Run 2: after the first pipelining
=================================

.. list-table::
   :header-rows: 1

   * - Level
     - WNS before (ps)
     - WNS after (ps)
     - Failing endpoints after
   * - ``ulfh_lane``
     - -493.1
     - -322.1
     - 27
   * - ``ulfh_top``
     - -674.2
     - -338.8
     - 3,582

The lane's 27 failing endpoints were all ``u_port.load_wait`` into
``u_port.head[22:0]`` (-322 to -128 ps): synthesis had folded the wait flag into
the decode of the side FIFO's fetch count, so the 64-entry select ran through
fanouts of 16 and 23 and then AND5 chains. Everything else in the lane was
within 10 ps.

The top's worst paths were the framer's stamp read into ``ready_packets`` and
``head_state`` (-339 ps), the synchronized core reset fanning out to about
15,000 flops across the top strip (-257 ps at a class-queue engine, -212 ps at
the movers, -158 ps at the timing unit) and the aligner's rotate into the beat
queue (-236 ps).

Placement still ran ``repair_design`` alone. Synthesis grew to 14,153 lane
cells and 42,921 top cells, mostly the egress beat queue that keeps packets
free of gaps (13 entries of 263 bits) and the registered one-hot selects.
