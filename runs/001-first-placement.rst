Run 1: first placement of both levels
=====================================

The first synthesis of the full RTL gave 13,784 lane cells (4,736 registers)
against the 22,000 estimated, and 35,361 top cells (10,955 registers) against
15,000. Both levels were placed on the designed floorplan with
``repair_design`` only.

Lane, from the placement report::

    worst slack max -493.1
    tns max -485887.2
    u_port.head[19]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  757.9 1251.0 -493.1 (VIOLATED)

Every path of the first hundred started at ``rst_n``: the lane used its reset
port, with its 450 ps budget, directly on about 4,700 flops. With the reset
ports taken out of a second report the lane was still at -267 ps, from
``u_pack.write_count`` through 14 levels and a fanout of 25 into
``u_port.granted``, and at -156 ps on 154 endpoints of ``u_compress.pack_bits``.

The top, with the reset ports taken out, was worst at -674 ps into
``u_ingress.u_expander.g_out[*].lane_mask`` (a credit check through 17 levels
and fanouts of 22 to 35 across the 400 um strip), -433 ps into the movers'
``wr_data`` (the 4:1 lane select of 224-bit words) and -304 ps into the March
engines' control, fed from the central ``bist_mode`` register.

Fixes that followed: the lane registers ``rst_n`` at its pin and copies it per
unit, the lane port, compressor and input counters were pipelined, the
expander's credit check and per-lane outputs were registered, the movers
select through registered one-hot selects, and every memory wrapper registers
its MBIST controls locally. The figures after them are in run 2.

A trial global route of each level, outside the flow, showed no overflow (lane
26% usage with a 111% spot in the map-bank channel, top 13% with a 121% spot
under the ``up_*`` pins). Hold, the clock tree, routing and DRC were not run.
