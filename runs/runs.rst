Runs
====

One row per level and run. Timing is at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV, a 10% derate on the macros and 25 ps of setup uncertainty. Up to
run 5 the clocks are ideal, so hold is not judged. Run 6's lane figures are
the sign-off's, its top figures the flow's own extraction; runs 7 and 8 give
the sign-off's at both levels. Cell area is the placed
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
     - ``006-back-end.rst``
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
     - ``006-back-end.rst``

   * - 7
     - ``881935b``
     - ``ulfh_lane``
     - routed, sign-off
     - +31.4
     - 0
     - +14.3 (FF)
     - 0
     - 0
     - 14,345 / 16,218
     - ``007-top-routing.rst``
   * - 7
     - ``881935b``
     - ``ulfh_top``
     - routed, sign-off
     - +42.5
     - 0
     - +6.9 (FF)
     - 0
     - 171 (router)
     - 43,365 / 50,851
     - ``007-top-routing.rst``
   * - 8
     - ``881935b``
     - ``ulfh_lane``
     - routed, sign-off
     - +50.3
     - 0
     - +15.3 (FF)
     - 0
     - 0
     - 14,345 / 16,218
     - ``008-closure.rst``
   * - 8
     - ``881935b``
     - ``ulfh_top``
     - routed, sign-off
     - +39.0
     - 0
     - +6.6 (FF)
     - 0
     - 9 (router)
     - 43,351 / 51,063
     - ``008-closure.rst``
   * - 9
     - ``881935b``
     - ``ulfh_top``
     - routed, sign-off checks
     - +39.1
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 43,351 / 51,060
     - ``009-top-routing.rst``
   * - 11
     - ``4902352``
     - ``ulfh_lane``
     - routed, sign-off
     - +51.4
     - 0
     - +16.2 (FF)
     - 0
     - 0
     - 14,330 / 15,842
     - ``011-release.rst``
   * - 11
     - ``4902352``
     - ``ulfh_top``
     - routed, sign-off
     - +46.9
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 45,282 / 53,555
     - ``011-release.rst``
   * - 12
     - ``4902352``
     - ``ulfh_lane``
     - routed, sign-off
     - +51.4
     - 0
     - +16.2 (FF)
     - 0
     - 0
     - 14,330 / 15,842
     - ``012-release.rst``
   * - 12
     - ``4902352``
     - ``ulfh_top``
     - routed, sign-off
     - +46.9
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 45,282 / 53,555
     - ``012-release.rst``
   * - 13
     - ``0dcce03``
     - ``ulfh_top``
     - routed (flow)
     - +27.1
     - 0
     - +9.1 (FF)
     - 0
     - 0 (router)
     - 45,532 / not kept
     - ``013-scan-chains.rst``
   * - 14
     - ``0dcce03``
     - ``ulfh_top``
     - routed (flow)
     - +24.3
     - 0
     - +9.3 (FF)
     - 0
     - 0 (router)
     - 45,532 / not kept
     - ``013-scan-chains.rst``
   * - 15
     - ``0dcce03``
     - ``ulfh_top``
     - placement
     - not kept
     - not kept
     - not run
     - not run
     - not run
     - 45,532 / not kept
     - ``013-scan-chains.rst``
   * - 16
     - ``0dcce03``
     - ``ulfh_top``
     - routed (flow)
     - +47.7
     - 0
     - +7.7 (FF)
     - 0
     - 23 (router)
     - 45,532 / not kept
     - ``013-scan-chains.rst``
   * - 17
     - ``0dcce03``
     - ``ulfh_top``
     - routed, sign-off slack
     - +42.2
     - 0
     - +8.6 (FF)
     - 0
     - 0 (router)
     - 45,532 / 53,505
     - ``013-scan-chains.rst``
   * - 18
     - ``0dcce03``
     - ``ulfh_top``
     - ECO on run 17, sign-off slack
     - +62.8
     - 0
     - +8.6 (FF)
     - 0
     - 0 (router)
     - 45,532 / 53,505
     - ``018-setup.rst``
   * - 19
     - ``0dcce03``
     - ``ulfh_top``
     - ECO on run 17 with the edge-by-edge hold trim, flow's figures
     - +45.9
     - 0
     - +8.8 (FF)
     - 0
     - 0 (router)
     - 45,532 / not kept
     - ``019-review-trials.rst``
   * - 19
     - ``4902352``
     - ``ulfh_lane``
     - release 1.0's lane, sign-off slack with the new ``shift`` budgets
     - +51.4
     - 0
     - +16.2 (FF)
     - not run
     - not run
     - 14,330 / not kept
     - ``019-review-trials.rst``
   * - 20
     - ``4902352``
     - ``ulfh_lane``
     - routed, sign-off
     - +51.4
     - 0
     - +16.2 (FF)
     - 0
     - 0
     - 14,330 / 15,842
     - ``020-release.rst``
   * - 20
     - ``0dcce03``
     - ``ulfh_top``
     - routed, sign-off
     - +62.8
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 45,516 / 53,505
     - ``020-release.rst``
   * - 21
     - ``4902352``
     - ``ulfh_lane``
     - routed, sign-off
     - +51.4
     - 0
     - +16.2 (FF)
     - 0
     - 0
     - 14,330 / 15,842
     - ``021-release.rst``
   * - 21
     - ``0dcce03``
     - ``ulfh_top``
     - routed, sign-off
     - +62.8
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 45,516 / 53,505
     - ``021-release.rst``
   * - 22 A
     - ``4902352``
     - ``ulfh_lane``
     - routed, sign-off slack
     - +51.8
     - 0
     - +17.3 (FF)
     - 0
     - not run
     - 14,330 / 15,842
     - ``022-lane-trials.rst``
   * - 22 B
     - ``4902352``
     - ``ulfh_lane``
     - routed, sign-off slack
     - +45.9
     - 0
     - +15.3 (FF)
     - 0
     - not run
     - 14,330 / 15,859
     - ``022-lane-trials.rst``
   * - 22 C
     - ``4902352``
     - ``ulfh_lane``
     - routed, sign-off slack
     - +55.2
     - 0
     - +17.1 (FF)
     - 0
     - not run
     - 14,330 / 15,842
     - ``022-lane-trials.rst``
   * - 22 C
     - ``0dcce03``
     - ``ulfh_top``
     - routed, sign-off slack
     - +27.5
     - 0
     - +8.5 (FF)
     - 0
     - not run
     - 45,516 / 53,450
     - ``022-lane-trials.rst``
   * - 23 A
     - ``4902352``
     - ``ulfh_lane``
     - routed, sign-off slack
     - +65.3
     - 0
     - +15.7 (FF)
     - 0
     - not run
     - 14,330 / 15,888
     - ``023-scan-enable-trials.rst``
   * - 23 A
     - ``0dcce03``
     - ``ulfh_top``
     - routed, sign-off slack
     - +41.7
     - 0
     - +8.2 (FF)
     - 0
     - not run
     - 45,516 / 53,419
     - ``023-scan-enable-trials.rst``
   * - 23 B
     - ``4902352``
     - ``ulfh_lane``
     - routed, sign-off slack
     - +62.2
     - 0
     - +18.8 (FF)
     - 0
     - not run
     - 14,330 / 15,883
     - ``023-scan-enable-trials.rst``
   * - 23 B
     - ``0dcce03``
     - ``ulfh_top``
     - routed, sign-off slack
     - +52.0
     - 0
     - +12.1 (FF)
     - 0
     - not run
     - 45,516 / 52,969
     - ``023-scan-enable-trials.rst``
   * - 23 C
     - ``4902352``
     - ``ulfh_lane``
     - routed, sign-off slack
     - +60.5
     - 0
     - +18.4 (FF)
     - 0
     - not run
     - 14,330 / 15,883
     - ``023-scan-enable-trials.rst``
   * - 23 C
     - ``0dcce03``
     - ``ulfh_top``
     - routed, sign-off slack
     - +38.6
     - 0
     - +11.7 (FF)
     - 0
     - not run
     - 45,516 / 52,866
     - ``023-scan-enable-trials.rst``
   * - 24
     - ``4902352``
     - ``ulfh_lane``
     - sign-off, from ``ae39091``
     - +60.5
     - 0
     - +18.4 (FF)
     - 0
     - 0
     - 14,330 / 15,883
     - ``024-release-candidate.rst``
   * - 24
     - ``0dcce03``
     - ``ulfh_top``
     - sign-off, crossings failed, from ``ae39091``
     - +40.8
     - 0
     - +11.7 (FF)
     - 0
     - 0
     - 45,516 / 52,866
     - ``024-release-candidate.rst``
   * - 25
     - ``4902352``
     - ``ulfh_lane``
     - sign-off (release 1.4), from ``9fbe0b5``
     - +60.5
     - 0
     - +18.4 (FF)
     - 0
     - 0
     - 14,330 / 15,883
     - ``025-release.rst``
   * - 25
     - ``0dcce03``
     - ``ulfh_top``
     - sign-off (release 1.4), from ``9fbe0b5``
     - +40.8
     - 0
     - +11.7 (FF)
     - 0
     - 0
     - 45,516 / 52,866
     - ``025-release.rst``
   * - 26
     - ``2489c70`` (in progress)
     - ``ulfh_top``
     - sign-off but four constraint audits (stopped), on release 1.4's lane
     - +37.9 (flow, after the ECO)
     - 0
     - +12.0 (FF, flow)
     - 0
     - 0
     - 57,610 / 67,230
     - ``026-cplane-trial.rst``
   * - 27
     - ``4902352``
     - ``ulfh_lane``
     - sign-off, also ``--release``, from ``1a869d4``
     - +60.5
     - 0
     - +18.4 (FF)
     - 0
     - 0
     - 14,330 / 15,883
     - ``027-release-candidate.rst``
   * - 27
     - ``2a0dec0``
     - ``ulfh_top``
     - sign-off, ``make trim-ends`` failed, from ``1a869d4``
     - +33.4
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 57,465 / 66,896
     - ``027-release-candidate.rst``
   * - 28
     - ``4902352``
     - ``ulfh_lane``
     - sign-off (release 1.5), from ``b9fe517``
     - +60.5
     - 0
     - +18.4 (FF)
     - 0
     - 0
     - 14,330 / 15,883
     - ``028-release.rst``
   * - 28
     - ``2a0dec0``
     - ``ulfh_top``
     - sign-off (release 1.5), from ``b9fe517``
     - +33.4
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 57,465 / 66,896
     - ``028-release.rst``
   * - 29
     - ``4902352``
     - ``ulfh_lane``
     - sign-off (release 1.6), from ``b9ed17b``
     - +60.5
     - 0
     - +18.4 (FF)
     - 0
     - 0
     - 14,330 / 15,883
     - ``029-release.rst``
   * - 29
     - ``2a0dec0``
     - ``ulfh_top``
     - sign-off (release 1.6), from ``b9ed17b``
     - +33.4
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 57,465 / 66,896
     - ``029-release.rst``

Run 7's figures are the sign-off's, on the flow of ``cd19ada`` (sign-off configuration ``29a163f``). Run 8's are those of ``make signoff`` from a clean checkout of ``db07dc7`` (``signoff.log``). Run 9's come from the sign-off's slack, routing, LVS and DRC checks alone, run on the top of ``aabe5c6`` with run 8's lane. Run 10, from a clean checkout of ``b6e73a3``, was cut off with its machine before the top's sign-off ended, and left no record. Run 11's are those of ``make signoff`` from a clean checkout of ``e67f621``, release 1.0, with both levels signed off. Run 12's are those of ``make signoff`` from a clean checkout of ``3660c51``, release 1.1, with the same RTL and layout, and they equal run 11's. Runs 13 to 18 are the top alone with the balanced scan chains of RTL ``0dcce03``, on release 1.0's lane: the flow's own figures after the ECO stage for runs 13, 14 and 16, and the sign-off's slack check for runs 17 and 18. None of them is a full sign-off. Run 19 tried the fixes of three review rows on run 17's top and release 1.0's lane: the ECO stage with its new hold trim (the flow's figures), and the sign-off's slack check with new ``shift`` constraints. Run 20's are those of ``make signoff`` from a clean checkout of ``ee90794``, release 1.2, with both levels signed off. Run 21's are those of ``make signoff`` from a clean checkout of ``1ef61a6``, release 1.3, with run 20's RTL and layout and the lane signed off by its own testbench. Run 22 is three trials, on the lane and for trial C also the top, with the sign-off's slack check only. Run 23 is three trials of both levels toward release 1.4, with the sign-off's slack check only. Run 24 is ``make signoff`` from a clean checkout of ``ae39091``, release 1.4's candidate: the lane passes, also at ``--release``, and the top fails on ``crossings`` alone (``024-release-candidate.rst``); it is not a release. Run 25 is ``make signoff`` from a clean checkout of ``9fbe0b5``, release 1.4, with both levels signed off, also at ``--release``; no layout input changed after run 24, and its figures are run 24's (``025-release.rst``). Run 26 is the top alone with the C-plane mend in progress, on release 1.4's lane: the flow's figures after the ECO, and a sign-off whose four constraint audits were stopped (``026-cplane-trial.rst``). Run 27 is ``make signoff`` from a clean checkout of ``1a869d4``: both levels pass, also the lane at ``--release``, and ``make trim-ends`` fails (``027-release-candidate.rst``); it is not a release. Run 28 is ``make signoff`` of ``b9fe517``, release 1.5, in run 27's checkout with the stages whose inputs changed redone (the top from its floorplan on), with both levels signed off, also at ``--release`` (``028-release.rst``). Run 29 is ``make signoff`` from a clean checkout of ``b9ed17b``, release 1.6, with an empty build folder and release 1.5's RTL and flow, with both levels signed off, also at ``--release``; its figures are run 28's (``029-release.rst``). Run 5 is the
last placement with ideal clocks. Its top lost 16 ps against run 3 with a
one-line change in the timing unit, which is within what the resizer moves
between runs. The bench runs that decided
something are in ``004-bench.rst``.

The hand-off views of run 8's layouts and the check of the lane's timing model
against flat timing are recorded in "Hand-off views and the lane's timing
model".
