Run 26: the C-plane mend, trial layout
======================================

Run 26 took the top through layout and its sign-off with the C-plane mend
before it was finished (parser with its message store and pending queue
without staged entries, as in ``2489c70``, with the expander's two lists in
progress), on release 1.4's lane. It answered two questions before the
release run: whether the 5,610 flops of the message store and the second
immediate list close at the top's floorplan and clock, and whether the
sign-off's checks hold on the larger top.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 25)
     - Run 26
   * - Top cells in synthesis
     - 45,516
     - 57,610
   * - Top registers in synthesis
     - 15,180
     - 21,796
   * - Top cells placed
     - 52,866
     - 67,230 (SLVT 5.4%)
   * - Setup WNS at SS after routing / after the ECO
     - +40.8 ps at sign-off
     - +32.7 / +37.9 ps
   * - Hold WNS at FF after the ECO
     - +11.7 ps at sign-off
     - +12.0 ps
   * - Worst end behind a hold buffer taken off
     - +19.8 ps
     - +18.6 ps (ECO's own timing)

The sign-off of the trial top passed every check that ended: lock, size,
structure, placement, design, bench, grid, coverage, equivalence, crossings,
rtl, parasitics, electrical, slack (66 items), corners, macros, gatesim, LVS,
power, IR, routing, DRC and mutants. Its four constraint audits (``clocks``,
``sdc``, ``constrained`` and ``exceptions``) were still running after 58
minutes, on a machine loaded by other runs, and were stopped, so they are
not run here. In the same hours a build of release 1.4 (``ca677bc``), run
beside other work to serve as a base, had the same four audits time out at 60
minutes, which release 1.4's own run on a quiet machine had finished in its
29 minutes. The release run was therefore run with nothing else on the
machine during the top's sign-off.

What followed
-------------

The finished mend (the expander's two lists, and the parser holding the port
while a pending message waits for a scan) was laid out in runs 27 and 28
(release 1.5). A run of
``make test`` from a clean checkout of ``767f937`` found the top's fourteen
core chains at 1,545 flops each, over the lanes' 1,119 that the floorplan
check holds every ``clk_core`` chain to, because the message store's flops
join the top's chains. The top's scan ports widened from 31 to 37
(``2a0dec0``), twenty core chains and the register chain, before run 27.
