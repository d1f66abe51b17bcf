Run 19: trials for design review rows T1, T2 and T4
===================================================

Run 19 tried the fixes of three review rows of the balanced scan chains
(design review rows T1, T2 and T4) before a clean ``make signoff``. It is
made of three parts, none a full sign-off. The top is run 17's routed top
(RTL ``0dcce03``) and the lane is release 1.0's, as in run 18. Eight threads.

ECO hold trim, edge by edge (T1)
--------------------------------

The ECO stage of ``c2b5300`` ran on run 17's routed top. The hold trim now
takes each edge's loss from that edge's slack. It keeps ``hold28039``, whose
removal run 18's estimate gave as leaving 15.1 ps on the path of
``tim_frame[4]`` and which the sign-off read at +13.2 ps. The other 33
buffers that run 18 took off come off again, each with the end of its path in
the log:

::

    ECO hold28442 off, 38.0 ps of hold at FF left of 50.0, end u_ingress.u_timing.in_slot[0]$_DFF_P_/D
    ...
    ECO 33 of 59 hold buffers on paths under 60.0 ps taken off
    ECO 52 nets routed anew
    ECO 0 violations left
    ECO SS setup WNS 45.9 TNS 0.0 hold WNS 24.0 TNS 0.0
    ECO FF setup WNS 197.0 TNS 0.0 hold WNS 8.8 TNS 0.0

The flow's own figures are run 18's. The stage took about a minute.

``scan_en`` free in ``shift`` (T2)
----------------------------------

Both levels' ``shift`` constraints were changed for the trial to leave
``scan_en`` free, with the tester's 4 ns budget, so that the shift and
capture paths and ``scan_en`` itself would be timed at 100 MHz. The sign-off's
``slack`` check then passes at both levels (``slack``, ``sdc``,
``constrained`` and ``exceptions`` in the lane, ``slack``, ``sdc`` and
``constrained`` at the top). But no flow step repairs hold on ``scan_en``,
since the flow's constraints hold it at 0, and its hold at FF comes close to
nothing:

.. list-table::
   :header-rows: 1

   * - Hold at FF in ``shift``
     - ``scan_en`` held at 1
     - ``scan_en`` free
     - Worst end
   * - ``ulfh_top`` (run 18's layout)
     - +8.6 ps
     - +0.4 ps
     - ``u_ingress.u_full_events.pulse``, scan enable
   * - ``ulfh_lane`` (release 1.0's layout)
     - +16.2 ps
     - +6.7 ps
     - ``u_port.lp_slice[4]``, scan enable

Both are met, but the top's falls from +8.6 to +0.4 ps, far under its hold
figure of release 1.1 (+6.9 ps), so the change was not kept. The next worst
end at the top is ``u_regs.u_bist.fail_in[9]`` at +2.3 ps. With ``scan_en``
held, the worst hold in ``shift`` is that of ``func`` at both levels, on a
scan input. Leaving ``scan_en`` free in the flow's constraints, so
that hold repair covers it, would rebuild both levels; the row stays open for
the next hardening.

Lane ``shift`` budgets (T4)
---------------------------

With the constraints of ``e607326`` (5 ns outside on the lane's IQ, scan and
daisy-chain ports in ``shift``, 4 ns elsewhere), the lane's sign-off passes
``slack`` (54 of 54), ``sdc``, ``constrained`` and ``exceptions`` on release
1.0's lane. The worst ``shift`` setup is +864.7 ps at SS, on
``rst_async_n`` to ``iq_ready``, which crosses the lane without a register
and so has 1 ns left between the two budgets. ``shift`` hold stays +16.2 ps at
FF, and the lane's figures are release 1.1's: setup +51.4 ps, hold +16.2 ps.
