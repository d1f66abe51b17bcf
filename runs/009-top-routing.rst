Run 9: the top's routing at the memories' pin edges
===================================================

Run 8 left the top open on nine router markers after the ECO stage, the two
shorts among them in LVS, and six markers of the sign-off's DRC deck. We
traced every marker to the shape that drew it, changed the floorplan and the
routing layers at the causes, and took the top from floorplan to ECO again
with the lane of run 8. Flow as committed in ``aabe5c6``. Detailed routing
now ends with no marker, in 69 s where run 8 took 17 minutes, and none is
left after the ECO stage's repairs and reroute, without any of its extra
rounds.

Causes
------

Register-file pin edges
  A register file's 212 signal pins are 24 nm M4 squares at 0.144 um pitch
  along one side edge, and that edge stands half an M5 track off the grid. The
  router still took most pins by a via on the one M5 track beside the column,
  12 nm outside the edge. Each such via's M4 enclosure reaches 11 nm into the
  macro, 37 nm from the macro's own M4 supply pins, which start 48 nm inside
  the edge, where the corner spacing asks for 40 nm. A copy of run 8's route
  stage, with a marker report after every iteration, shows what the router
  fought for 17 minutes. Its count went 12121, 5226, 3848, 2955, 733, 648,
  443, then stayed between 444 and 596 for fifteen iterations and fell to 4
  in the last. Of the 443, 433 were spacing to fixed shapes on M4, at the pin
  edges at x = 30, 182, 218, 232 and 268 um.

  These markers come and go at about 90 a pin edge. Whether the last passes
  clear them is chance, which is why the count after detailed routing ranged
  from 4 to 452 with small input changes. What they left was of
  the same kind: where two neighbouring pins both went up on that track to
  M6, their M5 stubs came 60 nm end to end (``Lef58EolKeepOut`` and
  ``Lef58SpacingEndOfLine`` at (118.0, 216.1), rdata_out[50] and [51] of
  q0.m0, and the deck's M5.S.2 at the same place). At the pending queue two
  nets drive alternate write-data pins (wdata_in[57] to [63]), and each joined
  its own pins along that same track, over the other's (the M5 short at
  (30.0, 227.2)).

  Cells made it worse. Global placement pulls the macros' read and write
  logic against the halo, so the first micron of rows beside a pin edge held
  56 to 71% utilization along the macro and up to 96% in places, and the
  rails' via stacks up to the core's M5 straps close M4 tracks there. The M4
  way out of a pin was short, and the via on the pin column was the router's
  cheapest choice.

Rows above lane 1
  The M2 short at (169.6, 136.2) was made by the ECO stage's reroute of 5,256
  nets, at the input of a BUFx8 in the first rows above the lanes'
  clearance. Those rows go from 43% at placement to 66% after routing: the
  repair on global routes puts 1,540 buffers there (load_slew, most in chains)
  on nets into or over the lanes. The run below has no marker there, but the
  band keeps that density.

V0.M1.AUX.3
  All four markers are router wire on M1. In each, a net went from M2 down a
  via, across a cell's horizontal input-pin arm on M1 and up again to the next
  M2 track (pin B of OR2x2 at (186.96, 196.15) and (128.31, 226.94), input
  pins of OAI21x1 at (45.33, 198.32) and (49.22, 198.58)). The cell's gate
  contact (V0) sits in that arm, and the crossing makes the M1 around it
  wider than the contact. Run 8 had 703 um of such M1 wire.

Fix
---

- M5 is kept 0.2 um clear on both sides of every macro's pin column, as a
  routing obstruction, so every pin leaves on M4 and the router turns up to
  M5 where it has room.
- Rows stop 2 um from every macro's pin edge, 1 um beyond the halo. The band
  has no rails, so no via stacks on the core straps either.
- Top signal routing starts at M2 (``routing_layers M2-M7``). Pins are still
  reached by vias onto their M1 shapes.

Both floorplan rules take each instance of the masters in ``macro_masters``
and find its pin edges from its signal pins, so the two 256x128 macros that
are to join the strip get them as soon as they are listed there. A macro
with signal pins away from its side edges stops the floorplan with an error.

Results
-------

Same synthesis netlist and lane views as run 8, eight threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - This run
   * - Global route overflow (after its extra rounds)
     - 0
     - 0
   * - Tightest global-route area, of what detailed routing fills
     - 117% at (132.2, 215.5)
     - 120% at (50.2, 215.5)
   * - Router markers after detailed routing
     - 4 (1,050 s)
     - 0 (69 s)
   * - Router markers after ECO
     - 7 in the stage, 9 in sign-off
     - 0
   * - M1 wire
     - 703 um
     - 0
   * - Flow's timing after ECO, SS setup / FF hold
     - +26.1 / +6.7 ps
     - +22.3 / +6.5 ps
   * - Sign-off setup / hold (``--only slack``)
     - +39.0 / +6.65 ps
     - +39.1 / +6.55 ps
   * - Sign-off routing (``--only routing``)
     - 9 markers
     - no marker, no open
   * - Sign-off LVS (``--only lvs``)
     - 2 shorts
     - no short, no open
   * - Sign-off DRC, 200 of 1,000 windows (``--only drc``)
     - 6 markers (M5.S.2, V0.M1.AUX.3)
     - none
   * - Sign-off IR, VDD / VSS (``--only ir``)
     - 1.50% / 1.49%
     - not judged (below)

Sign-off's worst setup path is ``cp_tvalid`` into the parser, as in run 8,
and the flow's own is lane 3's ``dl_out[112]`` to ``dl_east[112]`` in both
runs. The worst hold path is a scan hop in the ingress timing registers, 0.1
ps under run 8's; hold repair runs at a zero margin, so the last few tenths
of a ps are left to chance. The items of the sign-off checks read::

    routing  0 violations; 0 shorts; 0 of 80726 signal nets open
    lvs      0 shorts; 0 of 80728 nets open
    drc      ran 258 rules; 621694 markers lie in 18 rules that stock blocks break too, and are not judged
    slack    setup/func/SS 0.039142 ns, hold/func/FF 0.006554 ns

To see whether the result hangs on the inputs, as run 8's did, the same flow
ran with two small changes, and with each half of the floorplan fix alone.

.. list-table::
   :header-rows: 1

   * - Layout
     - Router markers by iteration
     - After ECO
   * - This run
     - 11735, 7090, 6256, 3988, 2841, 562, 55, 0
     - 0
   * - Placement density 0.40
     - 11481, 6900, 5836, 4022, 0
     - 0
   * - Placement seed 7, at both levels (the lane laid out anew)
     - 10183, 5285, 4490, 3121, 0
     - 0
   * - M5 keepout alone, rows at the 1 um halo
     - 10497, 5856, 4853, 3774, 0
     - 0
   * - Rows 2 um away alone, no M5 keepout
     - 11064, 5825, 4578, 4217, 832, 88, stopped
     - 0

The M5 keepout alone closed the route as fast as both rules together. The
rows alone left 88 markers when the router gave up on closing the call, 27 of
them end-of-line markers on M5 at the pin edges, the kind that run 8 kept; the
ECO stage's reroute cleared them there. We keep both rules, the keepout for
the pin column and the rows for room along the pins' M4 exits.

Left open
---------

- Sign-off's IR check did not run to a figure. It stops on the limit for the
  power of a 256x128 macro at the top, which this layout does not have yet
  (run 8's layout would stop there as well). The grid is unchanged; the
  rails are gone only from the 1 um beside each pin edge, where no cell
  stands.
- The full sign-off has not run on this layout. The DRC deck covered the
  same 200 windows as in run 8.
- The rows above the lanes keep their repair buffers, as above.
