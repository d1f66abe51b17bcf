Integration
===========

Ondatra-ULFH goes into a chip as one hard block, ``ulfh_top``, 400 x 250 um in
ASAP7 at 1228.8 MHz. It takes its supply straight from a 50 um bump array over
its own area. Inside it are four copies of the hardened lane ``ulfh_lane``,
whose views are delivered too, so that the chip can time the block by level
or flat. What the
ports do is given in the Interface document. These notes add what the chip
needs to place, supply, time, test and bring up the block.

Figures are from run 28, a ``make signoff`` from a clean checkout of commit
``b9fe517`` (release 1.5), unless another run is named. Release 1.6 (run 29,
commit ``b9ed17b``) changes the interface document alone and rebuilds the
same layout with the same figures. Both levels pass
their sign-off and the release bars. Release 1.5 lays out the top again with
the C-plane mend (a message takes effect only at its last beat, the pending
scan keeps queue order, and the current slot's sections go first) and 37
scan ports; the lane is release 1.4's. ``scan_en`` is timed in ``shift`` and
reaches every scan enable pin through a planned tree, the chains are
restitched leaf by leaf after the clock tree at both levels, and every end
behind a hold buffer that the top's ECO took off meets the 15 ps floor at
sign-off. The lane is signed off by its own testbench, whose peak workload
gives the lane's power. What is still open or worth noting is listed under
`Open items at run 28`_.

Views
-----

``make handoff`` writes the views into ``build/handoff/``. Files are named by
level (``ulfh_lane``, ``ulfh_top``), corner and mode, for example
``build/handoff/ulfh_top.lef``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - GDS
     - One per level
     - The routed level merged with the kit's standard cells and fill. The top
       holds the lane's layout. The kit's fake memories have no layout, so they
       stay empty cells
   * - LEF abstract
     - One per level
     - Outline, pins and blockages. The lane's M6 supply straps are given as
       pieces, one around each landing of the top's M7 straps. The top's supply
       pins are its M9 strap pieces under the bump pads of each rail
   * - Liberty
     - One per level and corner (SS, TT, FF)
     - Timing models of the routed level, each corner written alone, on the
       level's sign-off parasitics
   * - Verilog
     - One per level
     - Final netlist with scan flops and stitched chains. The top instantiates
       ``ulfh_lane`` four times (``u_lane0`` to ``u_lane3``)
   * - SPEF
     - One per level and corner
     - Parasitics from the sign-off's own extraction
   * - SDC
     - One per level and mode (``func``, ``shift``, ``mbist``)
     - The constraints that sign-off timed, with no file sourced. Each port
       budget names its reference register, picked with all three corners
       loaded
   * - Scan chains
     - One, for the top
     - Each chain's ports, clock, length, inverting stages and flops in shift
       order (section "Scan"), checked against the chains traced in the
       routed netlists
   * - ``MANIFEST``
     - One
     - The list of the handoff's files with their sizes and sha256

All 32 memories are the ASAP7 kit's fake memories. Their timing views are
typical only, so every corner derates them by 10% and each figure that rests
on them is an estimate.

Rebuilding
~~~~~~~~~~

From a clean checkout the views are rebuilt with two commands, run one after
the other:

.. code-block:: sh

   make signoff
   make handoff

``make signoff`` needs the tools listed in the README (section "Tools") and
the ASAP7 platform under ``FLOW_HOME`` (``/opt/orfs/flow`` unless set). It
builds both levels from RTL to GDS, writes the lane's abstract and its timing
models on the lane's sign-off parasitics, runs both sign-offs, flat timing and
our own checks, and rewrites ``runs/signoff.csv`` and ``runs/signoff.log``. In
run 8 the top's sign-off alone took about 2,530 s. The target builds
everything even when a level or a check is open and only then ends with an
error, so ``make handoff`` is started as a command of its own rather than
chained after it.

``make handoff`` needs what ``make signoff`` leaves in the same checkout: the
routed databases and GDS of both levels in ``build/``, the lane's views, and
the parasitics of both sign-off runs in ``build/signoff/``.

Lane timing model
~~~~~~~~~~~~~~~~~

The lane has one Liberty model a corner, written from its ``func`` constraints
on its sign-off parasitics, and the top's sign-off times all three modes with
it. ``make model-check`` compares the model with flat timing of the lane's
routed netlist and its sign-off parasitics, on the paths through the lane's
pins, in each mode and at each corner, and fails beyond 5 ps. Models written on
the layout tool's extraction were up to 18 ps off on run 8's layouts, and
models written on the lane's sign-off parasitics came within 1.9 ps for setup
and 1.4 ps for hold, both at SS (run record "Hand-off views and the lane's
timing model"). The lane's models are now always written on its sign-off
parasitics, and the tops of runs 11 and 20 were laid out and signed off on
them.

The model has no arc that depends on the mode. No arc carries a condition.
``test_mode``, held at 0 while the model is written, has only its pin load; it
is a constant in every mode of the top too. ``scan_en`` is free while the
model is written, as it switches between load and capture in ``shift``, so
it has setup and hold arcs to ``clk_core`` like any registered input; the
modes that hold it at 0 stop it at the pin. The kit's scan flop checks its data and its scan input
whatever the enable, so ``scan_in`` has setup and hold arcs and ``scan_out``
has clock-to-output arcs, as in flat timing. What changes with the mode is
around the lane:

- In ``shift`` the clock is 10 ns, and the resets come straight from the
  ports, so ``rst_n`` is reached from ``rst_core_n``, and so is ``iq_ready``
  through the lane's ``rst_async_n`` arc. The flat setup slack across the lane
  pins grows to 1,360.3 ps at SS, but hold keeps the margin of ``func``
  (17.1 ps at FF), at run 21.
- In ``mbist`` the top ties ``bist_mode`` at the lane pins, and the lane's
  own ``bist_mode`` register hands the memories to their March engines. The
  model can't carry that constant inside, so the flat view holds the lanes'
  registers as the lane's MBIST constraints do. The eight paths through
  ``bist_mode`` (setup and hold at each lane) drop out in both views.

In ``mbist`` the flat view's constant on each lane's ``bist_mode`` register
also reaches what that register drives on its scan chain. At run 25 the
restitched chain puts it on the scan input of ``dl_out[46]``'s flop, and the
kit's scan flop checks its data setup under a condition on the scan input, so
flat timing reads 13.7 ps of setup there in ``mbist`` against 21.3 ps in
``func``, 7.6 ps more slack at ``u_lane0/dl_in[46]`` than the model gives
(5.6 ps at run 28, with the same lane and another top). The
check therefore reads ``mbist`` against ``func``: where the model reads
pessimistic, it is credited flat timing's gain over ``func`` less the
model's, which is the share of the lanes' inner constants, and what is left is
held to the bound. Optimism gets no credit.

The figures below are from ``make model-check`` on run 28's build of
``b9fe517`` (release 1.5). A positive slack difference (flat minus model) is
pessimism in the model.

.. list-table:: Model against flat timing, run 28
   :header-rows: 1

   * - Corner
     - Paths (``func``, ``shift``, ``mbist``)
     - Largest setup slack difference
     - Largest hold slack difference
     - Largest arrival difference
   * - SS
     - 7,160, 7,168, 7,152
     - +1.3 ps (``u_lane3/dl_in[219]``); in ``mbist`` +5.6 ps at
       ``u_lane0/dl_in[46]``, at most +1.3 ps after the inner constants' share
     - +0.7 ps (``u_lane1/dl_in[110]``)
     - -1.1 ps (``u_regs.u_core.status_data[3][26]``)
   * - TT
     - 7,160, 7,168, 7,152
     - +1.1 ps (``u_lane3/dl_in[224]``)
     - +0.5 ps (``u_egress.g_beat[0].data[204]``)
     - +1.0 ps (``u_lane0/dl_in[224]``)
   * - FF
     - 7,160, 7,168, 7,152
     - +1.0 ps (``u_lane3/dl_in[46]``, ``mbist``)
     - +0.6 ps (``u_egress.g_beat[0].data[204]``)
     - +1.0 ps (``u_lane0/dl_in[224]``)

``shift`` has eight paths more than ``func``: setup and hold at each lane's
``scan_en``, where the model is within 0.6 ps of flat timing. The top's
``shift`` constraints give ``scan_en`` its latest arrival from ``clk_core``
alone (section `Port timing`_); with a latest arrival on ``clk_reg`` too, the
model read the lanes' ``scan_en`` setup up to 188 ps better than flat timing
(run 24), as those launches reached the lanes' registers only under the
crossings' bound, which ignores the lane's own clock latency. No path across
the lane pins is timed flat only, so the top's sign-off can't pass one there
that flat timing fails.

``make model-check-case`` scales the ``dl_out[112]`` delay tables of the SS
model by 1.05. The check fails on it in each mode, with a setup slack
difference of +21.5 ps and a hold slack difference of -17.8 ps at
``dl_east[112]`` (run 28).

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die, ``ulfh_top``
     - 400 x 250 um (100,000 um2)
   * - Lane, ``ulfh_lane``
     - 92.016 x 123.12 um (11,329 um2)
   * - Lanes in the top
     - Four in a row along the south side, west to east, in R0, on a 100 um
       pitch, standing 2.76 um above the core's bottom edge
   * - Channels between lanes
     - 7.98 um, the lane pitch less the lane's width
   * - Top strip
     - Above the lanes, with the egress and its queues over lanes 1 and 2 and
       the two sequence memories east of the class queues, over lane 3

The top's pins, 1,660 in all at run 28, are placed as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - South
     - ``iqN_*`` under lane ``N``, about 0.65 um apart. ``rst_core_n`` at x 197
       to 203 um, between lanes 1 and 2
     - M5
   * - North
     - ``cp_*`` and ``tim_*`` at x 20 to 100 um, ``up_*`` at 100 to 300 um,
       ``reg_*`` at 300 to 380 um. ``clk_core``, ``clk_reg``, ``rst_reg_n``,
       ``scan_*`` and ``test_mode`` anywhere along the edge
     - M5
   * - West
     - ``dl_west``, at the heights of lane 0's pass-through pins
     - M6
   * - East
     - ``dl_east``, at the heights of lane 3's pass-through pins
     - M6

The 100 um lane pitch is no whole number of M5 track pitches, so each lane's
column of the top has M5 tracks of its own phase. The top's M5 pins stand on
the tracks of their own column and not on one grid across the die.

The lane has 1,111 pins at run 28, as at run 11. Its IQ pins lie on the south edge and all
other signal pins on the north edge, both on M5, except ``dl_in`` and
``dl_out``, which lie on M6 at the same heights on the west and east edges. Its
supply pins are its M6 straps.

.. list-table::
   :header-rows: 1

   * - Layers
     - Lane
     - Top
   * - Signals
     - M1 to M6
     - M2 to M7, with vias down to the cells' M1 pins
   * - Supply
     - M1 and M2 rails, M5 and M6 straps
     - M5 to M7 straps, M8 and M9 straps from the bumps

The block uses every layer up to M9 over its whole outline and nothing above
M9. M8 and M9 hold the block's own supply straps, so no chip wire can cross
the block, and the bumps land directly on its M9.

Bumps and power
---------------

The bumps stand at a 50 um pitch at ``(25 + 50i, 25 + 50j)`` um from the
block's origin, with ``i`` from 0 to 7 and ``j`` from 0 to 4. A bump is VDD
where ``i + j`` is even and VSS where it is odd, 20 of each. Each bump has a
round 16 um pad that joins only the M9 straps of its own rail under it.
M9 runs vertical and M8 horizontal, with straps 1.5 um wide and 5 um apart
for each rail, so a pad covers three straps of its rail. Sign-off feeds the
top at 880 points on those straps under the pads. The grid below M8 is given
in the power grid note ("Power grid").

Power is measured by sign-off at the peak workload of the Interface document
(section "Peak workload"), in which ``dl_west`` toggles every bit every cycle.
The top's figure is taken from the top's testbench, with each lane counted at
the power of the lane's own sign-off. That comes from the lane testbench's
``+test=workload``, the same workload at the lane's ports, over the span in
which the lane carries it. The top's run keeps a lane busy for about a quarter
of its length, and the same routed lane gives 51.2 mW there, the figure of
releases 1.0 to 1.2.

.. list-table::
   :header-rows: 1

   * - Part
     - Run 21
   * - Die
     - 337.7 mW
   * - Each lane
     - 56.3 mW, of which 42.8 mW in its five memories
   * - Top outside the lanes
     - 112.4 mW, of which 79.4 mW in the ten register files and 18.9 mW in the
       two sequence memories

The IR budget is 3% per rail at 1.25 times peak power. Static drop is linear
in current, so that is 2.4% at peak, which we share as 1.8% for the top (bumps
to the lanes' pins and the top's own cells) and 0.6% for the lane (its pins to
its cells). The figures below are static drop at peak power.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at peak
     - VDD, run 28
     - VSS, run 28
     - Worst place
   * - Top
     - 1.8%
     - 1.580% (11.1 mV)
     - 1.512% (10.6 mV)
     - Class-queue register files
   * - Lane
     - 0.6%
     - 0.514% (3.60 mV)
     - 0.541% (3.79 mV)
     - Descriptor macro

The worst of each level added and scaled to 1.25 times peak power gives 2.62%
for VDD and 2.57% for VSS, against the 3% limit (run 28).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Modes ``func`` and ``mbist``
     - Mode ``shift``
   * - ``clk_core``
     - 813.8 ps (1228.8 MHz)
     - 10 ns
   * - ``clk_reg``
     - 10 ns (100 MHz), asynchronous to ``clk_core``
     - 10 ns

Timing assumes 25 ps of setup and 8 ps of hold uncertainty on both clocks in
every mode, and 5% OCV on cells and nets (derates 0.95 early and 1.05 late).
Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, and sign-off
reports TT as well.

The chip needs no phase relation between the two clocks. Every crossing goes
through a two-stage synchronizer or a handshake that holds its data, bounded by
one core period (813.8 ps) in ``func`` and ``mbist`` and by 10 ns in
``shift``, with no hold check between the clocks.

Port budgets count from the mean clock arrival at the block's registers, not
from the clock pin, so the block's clock insertion delay lies outside them and
is taken from the views at chip level.

Each lane's ``clk_core`` pin is a sink of the top's tree, which is built with a
skew target of 30 ps. The lane's own tree has 212.5 ps of latency at SS and
23.6 ps of skew (run 28). ``make flat-timing`` writes the clock arrival at each
lane's ``clk_core`` pin for every mode and corner in
``build/flat_timing/MODE/CORNER/crossings.rpt``, which is not kept in the
repository.

.. list-table::
   :header-rows: 1

   * - Timing, run 28
     - Setup (SS)
     - Hold (FF)
   * - Lane sign-off
     - +60.5 ps
     - +18.4 ps
   * - Top sign-off, lanes by their Liberty models
     - +33.4 ps
     - +12.0 ps
   * - Flat timing, both levels' netlists and sign-off parasitics
     - +44.0 ps
     - +12.0 ps

The top's setup is the lower figure at run 28, on the path from ``up_tready``
to the enable of the framer's output clock gate
(``u_egress.u_framer.u_out_gate``): the gate is clocked 198 ps ahead of the
register that the port budget counts from, and the port's 370 ps leave the
data path 156 ps, of which it takes 122. At runs 20 and 21 flat setup was the lower figure (+37.0
ps), on lane 3's ``dl_out`` registers to the ``dl_east`` ports, whose budget
counted from a reference register in the top with little common-path credit.
At run 28 flat timing's worst setup path is the same ``up_tready`` path, at
+44.0 ps, as flat timing reads the port budget from its own reference
register.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low, asserted asynchronously and
released through a two-stage synchronizer in their own domain. Either can be
applied alone. The flops are reset synchronously, so both clocks must run
while a reset is asserted. The internal core reset lasts at least four
``clk_reg`` periods however short the pulse on ``rst_core_n`` is.

At power-up we expect this sequence:

1. Assert both resets with both clocks running.
2. Release them, in either order.
3. Before the first access to a core address (``0x0100`` and above), read
   ``REG_STATUS`` until ``core_in_reset`` is 0. An access during a core reset
   completes with read data 0, drops its write and sets ``core_reset_hit``.
4. Run MBIST if wanted (see `MBIST`_).
5. Write all 64 slice entries, the MAC addresses and then ``CTRL`` with
   ``enable`` set.

After a core reset the first slot strobe makes a slot current. That slot's IQ
is dropped, because its bank was not filled, and the first slot that can carry
U-plane data is the next one.

.. list-table::
   :header-rows: 1

   * - Reset
     - At the ports
     - Kept
   * - ``rst_core_n``
     - ``cp_tready``, every ``iqN_ready`` and ``up_tvalid`` are 0 from the
       asynchronous assertion until the release. A U-plane packet in flight is
       cut without ``up_tlast``. The register port keeps working
     - Slice table, register-domain registers, pass-through
   * - ``rst_reg_n``
     - ``reg_ack`` and ``reg_rdata`` are 0. An access in flight is abandoned
       without ``reg_ack``
     - The whole core domain, which keeps running with its configuration, and
       the slice table

Port timing
-----------

The budgets are the external delay that the block allows at the slow corner.
Every input, the clocks included, is driven by a ``BUFx4_ASAP7_75t_R`` and
every output drives 4 fF. The least external delay is 0 at every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` and ``mbist``
     - ``shift``
   * - ``iqN_*``
     - ``clk_core``
     - 325 ps, in and out (``iqN_ready``)
     - 4 ns
   * - ``cp_*``
     - ``clk_core``
     - 370 ps, in and out (``cp_tready``)
     - 4 ns
   * - ``up_*``
     - ``clk_core``
     - 370 ps, out and in (``up_tready``)
     - 4 ns
   * - ``dl_west``, ``dl_east``
     - ``clk_core``
     - 410 ps
     - 4 ns
   * - ``tim_*``
     - ``clk_core``
     - 440 ps, in
     - 4 ns
   * - ``reg_*``
     - ``clk_reg``
     - 4 ns
     - 4 ns
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - ``clk_core``
     - 200 ps
     - 4 ns
   * - ``scan_in[36]``, ``scan_out[36]``
     - ``clk_reg``
     - 5 ns
     - 4 ns
   * - ``rst_core_n``, ``rst_reg_n``
     - Asynchronous, own domain in ``shift``
     - No input delay, at most 813.8 ps to their synchronizers
     - 4 ns
   * - ``scan_en``
     - ``clk_core`` and ``clk_reg``
     - Held at 0
     - 4 ns from ``clk_core``; earliest arrival from both clocks
   * - ``test_mode``
     -
     - Held at 0
     - Held at 1

The scan ports are idle outside scan shift. Their 200 ps in ``func`` leaves
most of the period to the long wires from the lanes' chain ends to the north
edge.

``scan_en`` is 0 whenever the block is not under a scan test, so ``func`` and
``mbist`` hold it there. Under a scan test the tester switches it between
load and capture on the shift clock, so ``shift`` times it as an input with
the tester's 4 ns. Its latest arrival counts from ``clk_core``, which times
its setup at every core register, the lanes' included, on the core clock's
own tree, and at the register chain's ``clk_reg`` registers under the
crossings' 10 ns bound. Its earliest arrival counts from both clocks, so that
the registers of each keep their own hold check. A latest arrival on
``clk_reg`` as well would reach the core registers only under that bound,
which ignores clock latency, and the lane's timing model, whose arcs count
from the lane's clock pin, would read those paths better than flat timing by
the lane's own clock latency (up to 188 ps at SS in run 24). ``test_mode``
stays held at 1 in ``shift``.

The lane's own budgets apply where its views are used on their own. Every lane port
has a register next to its pin except ``dl_in`` and ``dl_out``, and the top
keeps 450 ps of the period for its side. The top has no register of its own on
the IQ inputs and the scan ports, which run straight from its pins, so for
them the lane's budget and the top's port budget share one path. In ``shift``
the top allows the tester 4 ns at its pins, and the lane keeps 5 ns outside on
its IQ, scan and daisy-chain ports: the tester's 4 ns and 1 ns for the top's
wires and buffers between the two pins (design review row T4). Flat timing in
``shift`` holds the whole path.

.. list-table::
   :header-rows: 1

   * - Lane ports
     - ``func`` and ``mbist``
     - ``shift``
   * - ``iq_*`` but ``iq_ready``, ``scan_in``, ``scan_out``
     - 450 ps, in and out
     - 5 ns
   * - ``scan_en``
     - Held at 0
     - 5 ns
   * - Other registered ports
     - 450 ps, in and out
     - 4 ns
   * - ``dl_in``, ``dl_out``
     - 410 ps
     - 5 ns
   * - ``rst_async_n``
     - 250 ps, in
     - 4 ns
   * - ``iq_ready``
     - 345 ps, out
     - 5 ns

Downlink pass-through
---------------------

The 272-bit downlink bus enters on ``dl_west``, passes one register stage in
each lane and leaves on ``dl_east`` exactly four ``clk_core`` cycles later. The
top adds no register, and each lane's ``dl_out`` meets the next lane's
``dl_in`` across the channel. The stages have no reset, so ``dl_east`` follows
``dl_west`` through either reset. The testbench checks the four cycles in
every run.

Rules for software
------------------

The Interface document (section "Rules for software and the FFT") gives every
rule. Those that software must keep are these:

- After power-up and after MBIST, write all 64 slice entries, the unused ones
  with valid 0, before ``CTRL.enable`` is set.
- Change a slice entry only from the strobe of slot ``N + 2`` on, where ``N``
  is the last slot that maps the slice. Send C-plane sections that rely on the
  new entry after its ``SLICE_WRITE`` is acknowledged.
- Give each valid slice entry an ``eAxC[15:7]`` value of its own, and keep a
  value on one slice entry while it is in use. ``ecpriSeqid`` is counted per
  slice entry, so moving a value to another entry shows one jump in that
  eAxC's sequence at the receiver (Interface, section "Sequence numbers").
- Change the MAC addresses only while ``CTRL.enable`` is 0 and the U-plane is
  idle. ``CTRL`` itself can be written at any time and applies from the next
  stream-symbol and message.
- Read counters at least 16 ``clk_core`` cycles after the last event they
  should show.

The MAC must drop a U-plane frame cut by a core reset and restart the C-plane
at a frame boundary after the reset. The FFT must deliver the IQ of slot ``N``
as stream-symbols of 819 beats that start with ``iq_first``, only after the
symbol has ended, from the next symbol's strobe on (for symbol 13, the next
slot strobe), with ``iq_slot`` equal to the slot's parity, with symbol 13
as the last of each stream, and never after strobe ``N + 2``. Both carriers'
banks of slot ``N`` are released together, once all four lanes have taken
symbol 13 of every stream or at the strobe of symbol 2 of slot ``N + 1``.

The bank of slot ``N`` opens only once the expander has written the C-plane
entries it holds for the current slot, at the earliest six ``clk_core`` edges
after strobe ``N``. A stream-symbol of slot ``N`` that starts before then is
dropped. Since the FFT delivers each symbol only after it has ended, it never
meets this unless the C-plane keeps the expander busy with current-slot
sections for a whole symbol.

Scan
----

The block has full scan with 37 chains, each within one clock domain. Scan
shift is entered with ``scan_en`` and ``test_mode`` at 1. Both clocks then run
at 10 ns, every clock gate is open and each reset comes straight from its
port. The scan flops have an inverted output, so the polarity of each chain
follows its count of inverting stages.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bit
     - Chain
     - Clock
     - Flops
   * - ``4L``
     - Lane ``L`` chain 0
     - ``clk_core``
     - 1,119
   * - ``4L + 1``
     - Lane ``L`` chain 1
     - ``clk_core``
     - 1,119
   * - ``4L + 2``
     - Lane ``L`` chain 2
     - ``clk_core``
     - 1,119
   * - ``4L + 3``
     - Lane ``L`` chain 3
     - ``clk_core``
     - 1,116
   * - 16 to 34
     - Top core chains, west to east
     - ``clk_core``
     - 1,082
   * - 35
     - Top core chain, east end
     - ``clk_core``
     - 1,064
   * - 36
     - Top register chain
     - ``clk_reg``
     - 161

That is 39,675 scan flops. All chains shift together, so a pattern takes
1,119 shift cycles, 11.2 us at 100 MHz. The ports of the top's own chains
stand on the north edge above their chains' ends. The lanes' chains pass
through the top to their own ports. At both levels each chain is stitched
again after the clock tree, leaf by leaf, so the order of a chain's flops
follows the layout of its level's clock tree and changes with each hardening;
the chain description below gives the order of this release.

``scan_en`` reaches every scan enable pin through a planned tree, five stages
from the pin at each level (design section "Scan enable"). In ``shift`` it
counts from the registers' mean clock arrival like the other inputs, so a
tester drives it with the scan inputs' timing.

The hand-off's chain description (``ulfh_top.scan_chains``) is written from
the routed databases of both levels. It gives each chain's
ports, clock, length and inverting stages, and its flops in shift order from
``scan_in``, the lanes' flops under their instance (``u_lane0/...``). The
target hands it off only when it equals the chains that the scan flush traces
in the routed netlists. The stitch step logs each chain's length, the
floorplan check traces the chains in the layout, and ``make scan-sim``
flushes every chain on the routed netlists and reports its inverting stages.
No capture patterns were generated.

MBIST
-----

Every memory has its own March C- engine, run through the register port with
the block idle, directly after a core reset:

1. Keep ``CTRL.enable`` at 0 and the C-plane and IQ inputs quiet.
2. Write ``BIST_CTRL`` = 1 to select MBIST mode.
3. Write ``BIST_CTRL`` = 3 to start every engine.
4. Read ``BIST_STATUS`` until ``done`` (bit 1) is 1.
5. Read ``BIST_FAIL``. A memory passed if its bit is 0.
6. Write ``BIST_CTRL`` = 0. This clears the filled and open flags of every map
   bank and sets every sequence count to 0.
7. Write all 64 slice entries, the MAC addresses and ``CTRL``.

In MBIST mode ``cp_tready``, every ``iqN_ready`` and ``up_tvalid`` are 0. A
256-word memory's engine takes ``20 * 256 + 3`` ``clk_core`` cycles, but
``BIST_STATUS.done`` waits for the slice table's engine, whose 640 writes each
pass a handshake with ``clk_reg`` of at most three ``clk_reg`` and six
``clk_core`` cycles, so ``done`` is set at most 27,500 ``clk_core`` cycles
(22.4 us) after the start at the rated clocks. In run
10's sign-off a bit stuck in one memory of each kind, at either level, is
caught by MBIST in the testbench's register test (``test=regs``).

.. list-table::
   :header-rows: 1

   * - ``BIST_FAIL`` bits
     - Memory
   * - 0
     - Pending queue
   * - 8:1
     - Class queues, high 0 to 3, then low 0 to 3
   * - 9
     - Slice table
   * - ``14+5L:10+5L``
     - Lane ``L``: map bank 0, map bank 1, staging low, staging high,
       descriptors
   * - 30
     - Sequence memory 0
   * - 31
     - Sequence memory 1

Differences from release 1.0's interface
-----------------------------------------

Release 1.0's Interface document said five things that the block does not do.
The block is unchanged, and the Interface document now describes what it
does. Two of the differences can change what the top's ports and counters
show, under stimulus that release 1.0's rules allowed. They stay known
deviations of release 1.0 and of every later release until the RTL changes.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - Release 1.0's text
     - The block
     - Seen at the top's ports
   * - Map bank flags and release
     - Filled and open flags per bank and carrier, each carrier's bank released
       once its own two lanes report it idle
     - One filled and one open flag a bank for all four lanes, released when
       all four report it idle or at the time-out
     - Known deviation. IQ that a stream delivers for slot ``N`` after its own
       symbol 13, while the other carrier's lanes are still busy, is sent
       where release 1.0's text dropped it and counted it in lane counter 1.
       The rules now make symbol 13 the last IQ of each stream
   * - Bank opening
     - At the strobe of the bank's own slot
     - At the sixth ``clk_core`` edge after the strobe at the earliest, later
       while the expander still writes the current slot's C-plane entries
     - Known deviation. A stream-symbol whose first beat comes between the
       strobe and the opening is dropped and counted in lane counter 1. No
       run drives it
   * - ``mw_idle`` at a core reset
     - Set
     - Cleared
     - None. The expander reads the flag only on an open bank
   * - Beat without data
     - Only for a section that loses its bank
     - Also for a section that an early ``iq_first`` closes after its last
       PRB has left
     - None. The packet carries the true PRB count either way
   * - Grants of the other class
     - Held back while any section of the other class is still to send
     - Held back only behind a cut-through section of the other class
     - None. A complete section leaves without waiting for IQ

Open items at run 28
--------------------

Both sign-offs leave no check open, and the list of pending sign-off items
is empty. What is still unchecked or rests on an estimate is listed here.

.. list-table::
   :header-rows: 1

   * - Item
     - At run 28
     - Shown by
   * - DRC coverage
     - The deck ran on 200 of the top's 1,000 windows and 36 of the lane's 130,
       with no marker. The other windows were not checked
     - Sign-off, DRC
   * - LVS
     - The kit has no LVS deck. Metal and vias of the GDS are traced to the
       cells' pins, no device is extracted, and the memories count as their
       LEF pins. The top traces the lanes to their pins only
     - Sign-off, LVS
   * - Memory views
     - Timing and power views of all 32 memories are typical only. Timing is
       derated by 10% at every corner, and their power comes from those views
       and the requirements' figures
     - Sign-off, slack and power
   * - Register-file power
     - 79.4 mW in the top's ten register files against 15 mW estimated. They
       set the top's worst IR drop (1.580% on VDD, against 1.8%)
     - Top sign-off, power and IR
   * - Lane mutants
     - 30 of 30 and 17 of 20 in control logic by the lane testbench, the
       lane's own bench, at a release too. Mutants 90, 91 and 95 survive, and
       no stimulus at the lane's ports can show them. Until release 1.2 the
       top's testbench was the lane's bench and caught 25 of 30, under the
       release bar of 85%
     - Lane sign-off, mutants
   * - Bank release timing
     - Checked at the lanes' pins in all twelve runs by a checker bound into
       the top, which the sign-off's bench may not hold, so it runs beside it
       (``make bank-check``). Only one release in the runs comes from the
       lanes' idle reports, the others from the time-out
     - ``make bank-check``
   * - Cell counts
     - Lane 14,330 and top 57,465 in synthesis, against the plan's estimates
       of 14,500 and 45,000; the top's message store is the difference (design
       notes, section "Sign-off levels"). The size check counts 14,325 (at
       most 43,500) and 57,389 (at most 135,000)
     - Sign-off, size
   * - Top setup
     - +33.4 ps, under release 1.3's +62.8 ps, on ``up_tready`` to the
       framer's output clock gate (section `Clocks`_). No limit is missed;
       the repairs tried are in run 23's record
     - Top sign-off, slack
   * - Lane model in ``mbist``
     - Up to 5.6 ps pessimistic at ``u_lane0/dl_in[46]`` at SS, where a lane
       register held constant in ``mbist`` feeds a scan input and settles a
       setup condition that the model can't see (section `Lane timing
       model`_)
     - ``make model-check``
