Power grid notes
================

The die is fed from a bump array over its whole area. Current runs down
through M9 and M8 straps under the bumps, a dense M7 layer and the top's M6
and M5 straps to the cells and register files of the top, and through the M7
landings into the four lanes. Inside a lane it spreads over M6 and M5 straps
and the M1 and M2 rails to the cells and macros. Both levels keep the same
pattern for VDD and VSS, with the straps of the two rails interleaved on every
layer.

Bumps
-----

The bumps sit at 50 um pitch at ``(25 + 50i, 25 + 50j)`` um, with VDD where
``i + j`` is even and VSS where it is odd. The 400 x 250 um die has 40 bumps,
20 of each rail, each with a round 16 um pad. A pad covers three M9 straps of
its own rail and joins only those. The sign-off feeds the top at the points of
those straps under each pad, one strap width apart along each strap, which
gives 460 VDD and 420 VSS points. The bump file (``make bumps``) gives one row
per bump with its name, centre, rail and pad, and it is generated from the
same list as the sign-off's points, so the two cannot drift apart.

Current and budget
------------------

Run 28's sign-off (release 1.5) gives 56.6 mW for a lane and 340.8 mW for the
die, of which the four lanes are 226.6 mW. At run 21 (release 1.3) the lane
gave 56.3 mW and the die 337.7 mW, of which the four lanes were 225.3 mW, the top's ten register files 79.4 mW and its two
sequence memories 18.9 mW. The lane's figure comes from the peak workload of
the lane testbench, taken over its busy span. The top's own workload run
keeps a lane busy for about a quarter of its length and gives 51.2 mW, which
releases 1.0 to 1.2 used. At 1.25 times the die's power and the 0.70 V of
the sign-off's IR analysis, each rail carries 609 mA at run 28, about 30 mA
per bump and 101 mA per lane.

The limit is 3% per rail at 1.25 times peak power. Static drop is linear in
current for a fixed grid and fixed supply points, so 3% at 1.25 times is 2.4%
at peak power, which is what the sign-off measures. The drops of the two
levels add, and we share the 2.4% as follows:

- The top takes 1.8%, from the bumps to the lanes' M6 pins and to the top's
  own cells and memories. It carries the whole die's current over the
  long M9, M8 and M7 paths, and its memories draw their current from single
  points of their M4 pins.
- The lane takes 0.6%, from its M6 pins to its cells and macros. Its run is
  fed only at the sites where the top's M7 lands, so the drop along M6
  between landings counts in the lane's share.

Adding the two worst drops is conservative, because the top's worst point
(over its register files) and the lane's (at its descriptor macro) need not
lie over each other.

Straps
------

The widths and pitches follow from the current and the bump pitch, layer by
layer:

- M9 (vertical) and M8 (horizontal) carry 1.5 um straps at 5 um for each
  rail, interleaved, so a VDD and a VSS strap are 2.5 um apart. The 1 um gap
  between them is the kit's wide-metal spacing, so 1.5 um is the widest strap
  at that pitch. At 5 um, a 16 um pad covers three straps of its rail, and
  M8 spreads each bump's current across to the M9 straps between bumps.
- M7 carries 0.544 um straps at 2.5 um for each rail, forty pairs to a lane
  pitch. The first VSS strap lies 1.5 um into each lane, and each rail's M7
  lands 36 times on every M6 strap of that rail in the lane. The drop along a
  lane's M6 between landings grows with the square of the landing pitch. In
  run 8's attempts the lane read 0.78% (VDD) and 0.96% (VSS) with landings
  10 um apart and 0.63% and 0.75% at 5 um, so the landings are now 2.5 um
  apart. The dense straps also bring every memory of the top within 1.25 um
  of an M7 strap of each rail.
- M6 carries 0.288 um straps at 5.4 um for each rail at both levels, and M5
  0.12 um straps at 2.7 um. In the lane the rails reach a strap of their own
  within 1.35 um. The top keeps the same M5 pitch beside its memories, where
  the core grid stops at the macros' halo, and gives each register file and
  sequence memory M5 straps of its own at 2.16 um.
- M1 and M2 follow the rows' rails, 18 nm wide.
- The vias between M6 and M7 have their cuts 78 nm apart and those between M8
  and M9 114 nm apart, because the grid generator's stock arrays break the
  cut spacing rules there. All other vias take the via rules' defaults.

The lane also has wide M5 straps over its descriptor macro, whose 4.9 mW the
sign-off draws from the middle of its M4 pins. Next to that middle stand a
0.12 um VSS strap and a 0.6 um VDD strap, 0.17 um apart (the least gap at
which the grid generator keeps both), with 0.504 um straps of both rails
beside them. They run the full height of the lane, so they also reach the M6
straps above and below the macro. A narrow pair at the west edge serves the
pass-through input buffers, which the lattice otherwise feeds from one side
only.

The tables below are generated from the grid settings and the grid script
(``make grid-doc``). Offsets are from the core edge, or for the register
files' straps from the macro's west edge.

.. include:: power_grid_tables.rst

``make check-grid`` holds these tables against a database. On the routed
DEFs of runs 11 and 20 every strap of the tables is found, on its net and with its width, and
every M6 to M7 and M8 to M9 via array keeps its cut pitch, at both levels. The
check lists what the databases hold beyond the tables: short pieces that the
grid generator adds at the core's edges and beside the lanes' west edges (one
M6 and one M7 strap of VDD, one M7 strap of VSS, three 0.16 um M7 straps and
six M5 straps), and M3 and M4 fill along the rails.

One pattern for four lanes
--------------------------

The lanes stand on a 100 um pitch, which is two bump pitches. Moving by two
bumps keeps the parity of ``i + j``, so every lane sees the same bumps of
each rail at the same places. The M8 and M9 pitch of 5 um and the M7 pitch of
2.5 um both divide 100 um, so every lane also sees the same straps and the
same 36 landings on each of its M6 straps. One lane grid and one abstract
therefore serve all four copies, and the lane's own IR run, fed at those
landings, holds for each of them.

The lane's abstract gives each M6 supply strap as pieces, one around each M7
landing, because the sign-off draws a hardened block's current at the centre
of each of its supply pin shapes. With whole straps it drew each lane's
current at the middle of its 90 um straps and counted the drop along them,
which the lane's own run measures, a second time.

Pass-through
------------

The 272-bit downlink bus crosses each lane on M6, on the tracks between the
supply straps, with 0.4 um from a pass-through pin to the nearest strap edge.
The straps keep one pitch over the macro band as elsewhere, so the grid does
not thin where the bus crosses. Between a VSS and a VDD strap, 2.7 um apart,
2.41 um of M6 is free, and after the clearance on both sides about 25 tracks
of 64 nm remain. In run 11 the bus's pins spread over 32 of these gaps, four to
nine pins in each, between 22 and 106 um up the lane's west edge.

Drop at 1.25 times peak power
-----------------------------

``make ir-reports`` reads the sign-off's own IR results of each level's run
and scales them by 1.25. Run 28 gives the following, with the lane at 56.6 mW
and the die at 340.8 mW (run 25, with the die at 339.5 mW, gave 1.559% and
1.498% for the top; run 21, with the lane at 56.3 mW, gave 0.514% and 0.541% for the lane and
1.558% and 1.497% for the top; run 20, with the lane at 51.2 mW, 0.514%,
0.541%, 1.557% and 1.496%):

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Worst drop at peak
     - At 1.25 times
     - Share at peak
     - Worst place
   * - ``ulfh_lane``
     - VDD
     - 3.60 mV, 0.514%
     - 4.50 mV, 0.642%
     - 0.6%
     - descriptor macro's pin
   * - ``ulfh_lane``
     - VSS
     - 3.79 mV, 0.541%
     - 4.73 mV, 0.676%
     - 0.6%
     - descriptor macro's pin
   * - ``ulfh_top``
     - VDD
     - 11.06 mV, 1.580%
     - 13.83 mV, 1.975%
     - 1.8%
     - class-queue register file at (263.8, 225.7)
   * - ``ulfh_top``
     - VSS
     - 10.59 mV, 1.512%
     - 13.23 mV, 1.891%
     - 1.8%
     - class-queue register file at (236.2, 225.4)

Top and lane together read 2.094% (VDD) and 2.053% (VSS) at peak, so 2.618%
and 2.567% at 1.25 times, against 3%. Run 21's lane power, 5.2 mW over run
20's, moved each drop by under 0.001 points, and run 25's 0.3 mW more by under
0.002. The worst places of both levels stay at memory pins, whose
current is the memory's own fixed figure, and the added current is spread
over the lane's logic. The four worst places of the top on
each rail are class-queue register files, in the row of eight above lanes 1
and 2. At run 11 the two sequence memories east of them read at most 5.0 mV
(VDD) and 4.2 mV (VSS) at their supply points.

The macros' power in these figures is an estimate. It comes from their
typical-only views and the requirements' figures of 6 mW for a 256x128 macro
and 1.5 mW for a smaller one, and the sign-off draws 9.4 mW for each 256x128
macro (the lane's four and the top's two sequence memories), 4.9 mW for the
descriptor macro, 8.2 mW for each 128x64 register file of the top and 5.2 mW
for its 64x64 one.

.. image:: images/ulfh_top_drop.png

.. image:: images/ulfh_lane_drop.png

The maps show the worst node drop in each pixel on one scale for both rails,
with the five worst places marked. The lanes stand grey in the top's map,
because the top sees them as blocks, and the lane's own map gives their
inside.

Current density
---------------

The sign-off does not judge current density, and the kit gives no limit (its
technology LEF has no ``DCCURRENTDENSITY``). The IR report lists the highest
density on every metal and via layer at 1.25 times peak power, for comparison
with the foundry's rules. Each row of the solver's current file is one
resistor between two nodes, with its current in amperes: a wire piece where
both nodes lie on one layer, a via where they lie on adjacent ones. A wire's
density is its current over the width of the shape under it, and a via's is
its current over its share of the cuts of the via placed there. Run 11's
highest figures on the main layers, the larger of the two rails, are these
(the report has every layer and rail):

.. list-table::
   :header-rows: 1

   * - Layer
     - Lane (mA/um)
     - Top (mA/um)
     - Where
   * - M2
     - 2.13
     - 2.19
     - rails at the lane's west edge and in the strip's top rows
   * - M4
     - 8.34
     - 6.23
     - memory pins next to their supply point
   * - M5
     - 3.69
     - 3.96
     - the wide strap over the descriptor macro, the register files' straps
   * - M6
     - 5.84
     - 3.70
     - straps over the descriptor macro, straps over the register files
   * - M7
     -
     - 2.67
     - straps over the lanes
   * - M8, M9
     -
     - 2.51, 2.83
     - straps under the bumps

Via layers read at most 0.56 mA a cut (V5, next to the memories' supply
points) and at most 0.15 mA a cut on V6 to V8.
