Runs
====

One row per level and run. Timing is at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV, a 10% derate on the macros and 25 ps of setup uncertainty. Up to
run 5 the clocks are ideal, so hold is not judged. Run 6's lane figures are
the sign-off's, its top figures the flow's own extraction. Cell area is the placed
design area without macros. The flow scripts of runs 1 and 2 were the ones
first committed in ``37e13d4``.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells (synthesis / placed)
     - Record
   * - 1
     - ``f7fa98d``
     - ``ulfh_lane``
     - placement
     - -493.1
     - -485.9
     - not run
     - 0 (trial global route)
     - not run
     - 13,784 / not kept
     - ``001-first-placement.rst``
   * - 1
     - ``f7fa98d``
     - ``ulfh_top``
     - placement
     - -674.2 (reset ports left out)
     - not kept
     - not run
     - 0 (trial global route)
     - not run
     - 35,361 / not kept
     - ``001-first-placement.rst``
   * - 2
     - ``2353e22``
     - ``ulfh_lane``
     - placement
     - -322.1
     - -4.53
     - not run
     - not run
     - not run
     - 14,153 / 14,455
     - ``002-pipelining.rst``
   * - 2
     - ``2353e22``
     - ``ulfh_top``
     - placement
     - -338.8
     - -207.8
     - not run
     - not run
     - not run
     - 42,921 / 46,208
     - ``002-pipelining.rst``
   * - 3
     - ``ac7b3da``
     - ``ulfh_lane``
     - placement
     - +37.6
     - 0
     - not run
     - not run
     - not run
     - 14,350 / 14,738
     - ``003-placed-timing-met.rst``
   * - 3
     - ``ac7b3da``
     - ``ulfh_top``
     - placement
     - +42.2
     - 0
     - not run
     - not run
     - not run
     - 43,118 / 49,305
     - ``003-placed-timing-met.rst``

   * - 5
     - ``0514289``
     - ``ulfh_lane``
     - placement
     - +37.6
     - 0
     - not run
     - not run
     - not run
     - 14,350 / 14,738
     - this table
   * - 5
     - ``0514289``
     - ``ulfh_top``
     - placement
     - +26.2
     - 0
     - not run
     - not run
     - not run
     - 43,354 / 49,686
     - this table

   * - 6
     - ``0514289``
     - ``ulfh_lane``
     - routed, sign-off
     - +13.9
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 14,345 / 16,218
     - ``005-back-end.rst``
   * - 6
     - ``0514289``
     - ``ulfh_top``
     - detailed route, not clean
     - -12.1
     - -0.093
     - +1.0 (FF)
     - 0
     - 198,239
     - 43,340 / 50,091 and 8,460 hold buffers
     - ``005-back-end.rst``

Run 5 is the placement of the commit that the README's figures come from. The
top lost 16 ps against run 3 with a one-line change in the timing unit, which
is within what the resizer moves between runs. The bench runs that decided
something are in ``004-bench.rst``.
