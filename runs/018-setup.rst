Run 18: the top's setup after the chain change
===============================================

Run 17 left the top's sign-off setup at +42.2 ps at SS, 4.7 ps under release
1.0's +46.9 ps, on ``tim_slot[0]`` into ``u_ingress.u_timing.in_slot[0]``
(run record "Runs 13 to 17: scan chains balanced across the block"). Run 18
is the ECO stage run again on run 17's routed top, with a step that takes hold
buffers back off paths that have setup to lose. Everything before the ECO
stage is run 17's, and the lane is release 1.0's. Eight threads.

Cause
-----

We timed the routed tops of run 11 and run 17 on the sign-off's parasitics,
with the lanes by their Liberty models, and took the worst path of each path
group. In run 17 only the ``tim_*`` inputs fall under release 1.0.

.. list-table::
   :header-rows: 1

   * - Worst setup at SS
     - Run 11
     - Run 17
     - Run 18
   * - ``tim_*`` into the timing registers
     - +72.5 ps
     - +42.2 ps
     - +64.2 ps
   * - ``cp_*`` into the parser
     - +59.5 ps
     - +57.5 ps
     - +87.6 ps
   * - ``up_tready`` into the framer
     - +48.9 ps
     - +69.6 ps
     - +69.6 ps
   * - ``dl_west`` into lane 0
     - +52.4 ps
     - +76.7 ps
     - +76.7 ps
   * - Lane 3 to ``dl_east``
     - +85.7 ps
     - +84.9 ps
     - +84.9 ps
   * - ``iqN_*`` into the lanes
     - +133.0 ps
     - +144.6 ps
     - +144.6 ps
   * - Lanes into the top's registers
     - +111.3 ps
     - +117.1 ps
     - +117.1 ps
   * - Register to register
     - +46.9 ps
     - +62.8 ps
     - +62.8 ps

The clock at the timing registers did not move against the port budgets'
reference. With the restitched chains the tree's mean arrival at SS went from
449.0 to 456.1 ps, and the reference register and the timing registers moved
with it. The registers' late clock comes 2 to 10 ps before the reference's
late arrival (486.8 ps), where run 11 had 6 to 9 ps. The 63 ps that the
sign-off path shows between them is the reference's late arrival against the
register's early one, which is the 5% derates on a 450 ps tree, and run 11's
paths show 64 ps there too.

The inputs do need hold repair at FF. Their least input delay is 0, counted
from the reference's early arrival (253.8 ps), while the registers' late clock
comes at 282 to 288 ps. With 8 ps of uncertainty and 5 ps of library hold
time, ``tim_slot[0]`` needs about 42 ps of data delay, and its input buffer
and AND gate give 39 ps. One hold buffer (11 to 16 ps at FF) would do, but
run 17 carried four on 12 of the 23 inputs, each costing 28 to 44 ps at SS::

    0.4400    0.9268 v input external delay
    0.0445    0.9729 v input987/Y (BUFx2_ASAP7_75t_R)
    0.0475    1.0204 v _052885_/Y (AND2x2_ASAP7_75t_R)
    0.0337    1.0541 v hold11373/Y (BUFx2_ASAP7_75t_R)
    0.0281    1.0822 v hold29657/Y (BUFx2_ASAP7_75t_R)
    0.0389    1.1210 v hold11374/Y (BUFx4_ASAP7_75t_R)
    0.0299    1.1509 v hold28442/Y (BUFx2_ASAP7_75t_R)
    0.0422   slack (MET)

Two of these came with the clock tree and two on the global routes, where
hold repair found 26 ends failing and put in 2,471 buffers in its main pass (2,483 in all). The repair also
pads ends that already meet hold, and at FF the ``tim_*`` paths kept 32 to 48
ps of hold after routing. Run 11 had two or three buffers on each input and
19 to 36 ps of hold.

Fix
---

- After its own repairs, the ECO stage takes hold buffers off every path that
  is under ``hold_trim_setup`` (60 ps) at SS, one buffer at a time. A buffer
  comes off only where it drives a single pin and every end behind it keeps
  ``hold_trim_floor`` (15 ps) at FF, timed on the routed parasitics. The nets
  it joined lose their wires and are routed again with the stage's other
  nets.
- The floor leaves about 8 ps over release 1.0's worst hold of +6.9 ps for
  the difference between our extraction and the sign-off's and for the new
  wires.
- The lane sets no threshold, so its ECO stage is unchanged.

The stage took off 34 of the 59 hold buffers on such paths: 23 on the
``tim_*`` inputs and 11 on the C-plane inputs into the parser's buffer. The
router left no marker::

    ECO hold28442 off, 38.7 ps of hold at FF left of 50.0
    ECO hold11374 off, 23.4 ps of hold at FF left of 38.4
    ECO 34 of 59 hold buffers on paths under 60.0 ps taken off
    ECO 52 nets routed anew
    ECO 0 violations left
    ECO SS setup WNS 45.9 TNS 0.0 hold WNS 24.0 TNS 0.0
    ECO FF setup WNS 197.0 TNS 0.0 hold WNS 8.8 TNS 0.0

The sign-off's slack and electrical checks (``--only slack,electrical``)::

    PASS  electrical   19 of 19 items passed, 479 s
    PASS  slack        66 of 66 items passed, 484 s
    figures: period_ns=0.8138 setup_slack_ns=0.062771 hold_slack_ns=0.008602

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 (release 1.0)
     - Run 17
     - Run 18
   * - Sign-off setup at SS
     - +46.9 ps
     - +42.2 ps
     - +62.8 ps
   * - Sign-off hold at FF
     - +6.9 ps
     - +8.6 ps
     - +8.6 ps
   * - Worst setup path
     - ``u_slice_events.owed[3]`` to ``owed[11]``
     - ``tim_slot[0]`` to ``in_slot[0]``
     - ``u_regs.u_core.counter[0][0]`` to ``counter[0][30]``
   * - ``tim_*``, worst setup at SS / hold at FF
     - +72.5 / +19.3 ps
     - +42.2 / +32.5 ps
     - +64.2 / +13.2 ps
   * - Hold buffers on the ``tim_*`` inputs
     - 49
     - 69
     - 46
   * - Flow after the ECO, SS setup / FF hold
     - +36.1 / +7.0 ps
     - +40.4 / +8.8 ps
     - +45.9 / +8.8 ps
   * - Router markers after the ECO
     - 0
     - 0
     - 0

The worst setup path is now the register port's counter, as in run 17, and
the worst hold path is unchanged. On the routed netlists ``make scan-sim
SCAN_STAGE=final`` flushes all 31 chains with the chain report of run 17
(``PASS 31 chains, 33060 scan flops``), and ``make check-floorplan`` and
``make scan-chains-case`` pass.

Left open
---------

- Only the sign-off's slack and electrical checks ran on run 18. Routing,
  DRC, LVS, IR, equivalence and the other checks did not, and a full build
  from a clean checkout has not run with the new step.
- Sign-off reads ``tim_frame[4]`` at +13.2 ps of hold at FF, 1.9 ps under the
  15.1 ps that the ECO stage estimated when it took its third buffer off.
- The buffers still go in at the clock tree and on the global routes, and
  the ECO stage takes them back. ``tim_frame[2]`` keeps four, because the
  flow read its setup at +61.4 ps, over the threshold.
