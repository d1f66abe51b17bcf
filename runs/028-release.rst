Run 28: release 1.5
===================

Run 28 is ``make signoff`` of ``b9fe517``, the commit of release 1.5, in the
clean checkout that run 27 built from an empty build folder at ``1a869d4``.
Between the two only the ECO's hold trim allowance changed, so each stage
whose inputs' content changed was redone: the top from its floorplan on
(about 3 minutes of layout on a machine of 15 cores at eight threads a
stage), then both sign-offs and every check of our own (49 minutes in all).
The locked limits stood beside the checkout. Both levels give SIGNOFF PASS,
``ulfh_lane`` on 29 checks and ``ulfh_top`` on 30, with no pending row, and
every check of our own passes. ``signoff run --release`` on the same build
gives SIGNOFF PASS for ``ulfh_lane`` (30 checks, 6 minutes) and
``ulfh_top`` (31 checks, 40 minutes), run with nothing else on the machine.
``make handoff``, ``make model-check``, ``make model-check-case``, ``make
power-reports``, ``make images`` and ``make ir-images`` ran on the same build
and pass. ``runs/signoff.log`` and ``runs/signoff.csv`` are this run's.

What changed since run 25 (release 1.4)
---------------------------------------

C-plane (``2489c70``, ``21d376e``, ``96d62e0``)
  The parser holds each message's sections in a message store (256 entries
  of 22 bits behind per-entry clock gates) until the message is classified
  at ``cp_tlast``, and then moves them one a cycle into the immediate list or
  the pending queue; the queue holds no staged entries and is not written
  while a scan runs, and a pending message that waits for a scan holds the
  port. The immediate list is two lists by slot parity, and the expander
  serves the current slot's list first in every phase but the opening. The
  bench cases that show the three faults (``tlast_commit``,
  ``behind_coming``, ``behind_waiting`` and ``scan_order``) fail on the RTL
  before the mend and pass on it.

Scan ports (``2a0dec0``)
  The top's scan ports widen from 31 to 37: twenty core chains of at most
  1,082 flops and the register chain, as the message store's flops took the
  fourteen core chains to 1,545, over the lanes' 1,119.

Threshold mix (``799fd85``)
  ``make vt-mix`` counts the cells by threshold flavour on the routed
  netlists of the lane, the top's own cells and the block with its four
  lanes, and fails above 25%, with cases that must fail; ``make signoff``
  runs both.

ECO hold trim (``b9fe517``)
  An end behind a hold buffer taken off must read 6.0 ps over the 15 ps
  floor in the ECO's own timing once routed (3.5 ps before), after run 27's
  sign-off read such an end 4.4 ps under the ECO. The ECO put back 51 of the
  buffers it took off (37 at run 27).

The lane's RTL, outline and flow are release 1.4's, and it rebuilds to the
same figures.

Before and after
----------------

Release 1.4's SLVT shares come from ``make vt-mix`` on a build of
``ca677bc`` (release 1.4's layout with later checks and documents); its other
figures are run 25's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 25)
     - Release 1.5 (run 28)
   * - Top cells in synthesis (size check)
     - 45,516 (45,457)
     - 57,465 (57,389)
   * - Top registers in synthesis
     - 15,180
     - 21,798
   * - Top cells placed
     - 52,866
     - 66,896
   * - Top cell area, routed
     - 11,442 um2
     - 14,893 um2
   * - Top wire
     - 753,413 um
     - 902,253 um
   * - Top setup (SS) / hold (FF) at sign-off
     - +40.8 / +11.7 ps
     - +33.4 / +12.0 ps
   * - Flat setup (SS) / hold (FF)
     - +53.6 / +11.7 ps
     - +44.0 / +12.0 ps
   * - Hold from ``scan_en`` at FF: top sign-off / flat
     - +118.9 / +116.3 ps
     - +124.2 / +120.8 ps
   * - Ends behind a hold buffer taken off, worst at sign-off
     - 34, +19.8 ps
     - 73, +16.8 ps
   * - SLVT share, routed: lane / top's own / block
     - 5.3% / 12.4% / 8.9%
     - 5.3% / 9.1% / 7.4%
   * - Scan chains, top core chain length
     - 31, 1,072
     - 37, 1,082
   * - Die power
     - 339.5 mW
     - 340.8 mW
   * - Top IR drop at peak, VDD / VSS
     - 1.559% / 1.498%
     - 1.580% / 1.512%
   * - Both levels at 1.25 times peak, VDD / VSS
     - 2.591% / 2.549%
     - 2.618% / 2.567%
   * - Top mutants, all / control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Top coverage, lines / branches
     - 99.6% / 99.2%
     - 99.6% (2,221 of 2,229) / 99.3% (1,001 of 1,008)
   * - Lane model in ``mbist`` at ``u_lane0/dl_in[46]`` (SS)
     - +7.6 ps before the inner constants' share
     - +5.6 ps before it, at most +1.3 ps after

The lane's figures are release 1.4's: setup +60.5 ps, hold +18.4 ps, 14,330
cells in synthesis, 15,883 placed and 18,543 routed, 56.6 mW, drop 0.514%
(VDD) and 0.541% (VSS), mutants 30 of 30 and 17 of 20.

Notes
-----

- The top's setup path is still ``up_tready`` to the framer's output clock
  gate, now clocked 198 ps ahead of the register that the port budget counts
  from (188 ps at run 25). No repair was tried on this layout. No limit is
  missed.
- The top's surviving mutants are 8, 11, 24, 97 and 102 of the new draw;
  their reasons are in the verification notes, section "Top mutants".
- The top's routed netlist holds 6,104 hold buffers and 18,985 slew and
  load buffers of the repairs, of 91,255 cells.
