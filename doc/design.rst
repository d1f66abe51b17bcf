Design
======

Ondatra-ULFH is the uplink fronthaul slice packetizer of a 64-antenna,
dual-carrier radio unit. It takes frequency-domain IQ for 128 streams from the
FFT, looks up the slice that the C-plane gave each PRB and symbol, compresses
every PRB with block floating point and sends slice-specific eCPRI packets to
the fronthaul MAC. It is built in ASAP7 at 1228.8 MHz as one top level,
``ulfh_top``, holding four copies of the hardened lane ``ulfh_lane``
(``u_lane0`` to ``u_lane3``). What is seen at the ports and registers is given
in the interface specification, and this document does not repeat it.

We follow Slice Agent: Identifying and Isolating Slices in Shared Open Radio
Unit (section "Slice Agent architecture") for the two section classes, the
slicing granularity of one PRB in one symbol and the tagging of each slice
with its VLAN and eAxC. Its FPGA symbol buffers become SRAM maps, one per lane
and slot.

Data flow
---------

Lane ``L`` carries streams ``32L`` to ``32L + 31``. Lanes 0 and 1 hold carrier
0 and lanes 2 and 3 carrier 1. Uplink slices are given per PRB and symbol for a
whole carrier, so every stream of a carrier uses one map, and both lanes of the
carrier keep identical copies of it.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - top
     - timing
     - Takes the symbol strobe, keeps the current slot, names the coming and previous ones
   * - top
     - C-plane parser
     - Checks and parses C-plane type 1 messages, holds each one's sections until its end and classifies them
   * - top
     - immediate lists, pending queue
     - Sections for the current and coming slot, one list per slot parity, and the 128 x 64 recirculating queue for later ones
   * - top
     - map expander
     - Releases, clears and fills the map banks, one 8-bit field per PRB-symbol
   * - top
     - slice table
     - 64 x 64 two-clock RAM, written on ``clk_reg`` and read on ``clk_core``
   * - top
     - egress
     - Two movers, two class queues, the framer that drives ``up_*`` and the sequence memory
   * - top
     - registers, MBIST
     - Register port, handshake bridge, core registers and counters, MBIST control
   * - lane
     - IQ input
     - Registers ``iq_*``, counts beat, PRB, stream and symbol, stamps the slot
   * - lane
     - map lookup
     - Reads the map one PRB ahead and decides the section boundary
   * - lane
     - compressor
     - Block floating point, ``COLUMNS`` REs a cycle
   * - lane
     - packer
     - Writes one PRB to one staging word, and a descriptor when a section closes
   * - lane
     - lane port
     - Offers the head section to the egress and reads it out of staging
   * - lane
     - map write
     - Read, merge and write of map words for the expander
   * - lane
     - pass-through
     - One 272-bit register stage of the downlink bus
   * - lane
     - MBIST
     - Engines of the lane's five macros

Rates and sizes
---------------

The core clock is ten times the 122.88 Msps sample rate. A 0.5 ms slot is
therefore 614,400 cycles and a symbol period about 43,886 cycles.

Input
  A PRB is 12 REs, 3 beats of 4 REs. Full load is 32 streams x 273 PRBs in
  each symbol period for each lane, 8,736 PRBs or 26,208 beats, which is 59.7%
  of the cycles.

Compressor
  ``COLUMNS`` REs a cycle give one PRB every 12/``COLUMNS`` cycles. At the
  planned 4 columns this equals the input rate of one PRB every 3 beats, so
  the lane never stalls the FFT for compression. At 3 columns (4 cycles a PRB)
  full load takes 79.6% of the cycles, which is still inside the limit.

Compressed PRB
  One exponent byte and 24 mantissas, 28 bytes at 9 bits and 25 at 8, so one
  PRB fits one 256-bit staging word with room for its byte count.

U-plane port
  32 bytes a cycle. The framer takes one PRB a cycle from a class queue, so a
  packet of ``n`` PRBs takes ``1 + n`` cycles, which also covers its
  ``(36 + 28n) / 32`` beats. One
  stream-symbol of ``n``-PRB sections takes about ``273 + 273/n`` cycles, and
  128 stream-symbols must fit one symbol period.

.. list-table::
   :header-rows: 1

   * - Sections
     - Egress cycles per symbol period
     - Share of the port
   * - 5 PRBs or more
     - 128 x 328 = 41,984
     - 95.7%
   * - 4 PRBs
     - 128 x 342 = 43,776
     - 99.75%
   * - Peak workload (17 of 16 PRBs and 1 of 1 PRB)
     - 128 x 291 = 37,248
     - 84.9%
   * - 1 PRB, a new slice on every PRB
     - 128 x 546 = 69,888
     - 159%

Full load therefore fits when sections average 5 PRBs or more. The single-PRB
case with changing slices needs 1.59 times the port, and the lanes then hold
the FFT back until slot data misses its bank's release and is dropped and
counted.

Staging
  Two 256x128 macros side by side give a ring of 256 words of 256 bits, one
  PRB a word, 768 cycles of input at full rate. It is single-port. At 4
  columns the packer writes one cycle in three, so a mover reading a lane that
  is compressing gets at most two PRBs in three cycles.

One class only
  If every slice has one class, one mover must carry all four lanes, 34,944
  PRBs a symbol period (0.80 PRBs a cycle). While the lanes compress it gets
  at most 2/3 of a PRB a cycle by this bound, which would make up to 119% of
  the period when the input of all lanes overlaps. The bound is pessimistic
  for the design as built: the one-class probe (``make probes``) measures the
  mover at about 0.83 PRB a cycle and 95.4% of the period with the peak
  workload's sections, nothing dropped. Why the packers leave more read cycles
  than the bound assumes has not been traced. Full load is guaranteed with both
  classes in use, and with one class the margin is under 5%.

Descriptors
  64 sections a lane (64x28 macro), with the fields that do not fit 28 bits
  in a side FIFO of flops of the same depth. Staging fills before the
  descriptors when sections average 4 PRBs or more.

Class queues
  Each is four two-port 128x64 macros side by side, 128 words of 256 bits,
  one PRB a word. ``max_prb`` saturates at 64, so one section can fill while
  another is framed.

Map
  A bank holds 14 x 18 = 252 of its 256 words, 16 fields of 8 bits a word,
  for 14 x 288 PRB slots of which 273 are used. The expander updates one word
  every two cycles. The peak workload's 7,644 single-PRB sections take 15,288
  cycles, 2.5% of a slot, and a clear of 252 words fits well inside the two
  symbol periods before the time-out.

Sequence numbers
  The 8,192 counts of 8 bits (64 slice entries x 128 streams) fill two
  256x128 macros, 16 counts a word, in the word order of the interface
  specification. ``ulfh_sequence`` in the egress holds both macros and the
  read-modify-write logic at their pins. Only the word address, the count's
  position in the word, the count and three controls run to the framer.

  Each packet needs one read and one write of its word. A packet holds the
  port for at least two cycles, so the single port of the macros has a free
  cycle for every packet.

  - Read. The framer registers the word address at the slice-table grant, so
    the read reaches the macro in the first LOOKUP cycle. In the second the
    count is selected from the read data and registered beside the macros.
    The 240 ps derated read then sees only the macro select, the 16:1 field
    select and the forwarding multiplexer. The header register takes the
    count in BUILD.
  - Held word. The word read stays in one 128-bit register with a clock gate
    for each count. When the framer takes the section's descriptor, the
    section's count in it becomes the count plus one. The word is written
    back from the same register in the next cycle without a read. That cycle
    always comes before the next read data, so the register is free in time.
  - Forwarding. A read goes first, so a write can wait one cycle. A read of
    the word whose write still waits keeps the held register and takes its
    count from it, because the macro still returns the word from before.
    Back-to-back packets of one stream or one slice entry therefore count
    correctly.
  - Pre-emption. A low-class section that gives way to a high-class one
    before its header starts has taken no number. Its held word is dropped
    without a write, and the word is read again when the section is next
    chosen.
  - Clear. After a core reset and when ``bist_mode`` falls, both macros are
    written with zeros at once, one address a cycle for 256 cycles. The held
    register, kept at zero outside mission use, gives the data. The clear
    after MBIST starts one cycle after the fall, when the wrappers have
    handed the macros back. The framer asks for no slice entry, and so
    prepares no section, until the clear has ended.
  - MBIST. Each macro has its wrapper's March C- engine like every other
    macro. Both engines' done joins the others in the MBIST control, and
    their fails are ``BIST_FAIL`` bits 30 and 31.

Lane
----

The map word address is ``symbol * 18 + PRB[8:4]`` and ``PRB[3:0]`` selects
one of 16 fields. The lookup runs one PRB ahead of the data. The boundary
decision is one cycle by construction: map read, 16:1 field select and an
8-bit compare with the previous PRB's field, into a register. This is the
path we expect to bind, because the derated SRAM access alone is about
240 ps.

The lane samples ``CTRL`` and stamps the slot ID at the first beat of each
stream-symbol. The slot ID goes into the section's side FIFO entry and on to
the framer, which drops a section more than one slot old.

The compressor keeps a running largest magnitude over the PRB's three beats,
picks the exponent, and shifts with rounding and saturation, ``COLUMNS``
REs a cycle. The packer writes one PRB to one staging word with its
byte count. Packer writes have priority over lane-port reads, so the lane port
can leave gaps inside a section.

The lane port offers the head section with its class and, once it is closed,
its length. A complete section goes first. A section still being compressed
is granted only when the egress has no complete section waiting for that
class, and its PRBs then go out as they are packed, with the descriptor after
its last PRB. This cut-through path sets the lane latency, from a PRB's last
input beat to its first beat on ``lp_data`` without contention.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles at 4 columns
     - Cycles at 3 columns
   * - Input register
     - 1
     - 1
   * - Exponent
     - 1
     - 1
   * - Shift (12/``COLUMNS``)
     - 3
     - 4
   * - Pack
     - 1
     - 1
   * - Staging write
     - 1
     - 1
   * - Staging read
     - 1
     - 1
   * - Output register
     - 1
     - 1
   * - Total (limit 12)
     - 9
     - 10

The margin of 3 cycles at 4 columns covers one lost staging read to a packer
write and one pipeline stage added for timing.

Top units
---------

The top is split into three units and the integration module. Every unit
registers its outputs to the lanes and registers what it takes from them, so
each top-to-lane path has a register at both ends. Per-lane buses are packed,
lane ``L`` on slice ``[L*W +: W]``.

``ulfh_ingress`` holds the timing unit, the C-plane parser with its message
store, the two immediate lists, the pending queue, the map expander and the
slice table.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Notes
   * - ``clk_core, clk_reg, rst_n, rst_async_n, rst_reg_n, test_mode``
     - in
     - ``rst_reg_n`` is the synchronized register reset
   * - ``cp_tdata[63:0], cp_tkeep[7:0], cp_tvalid, cp_tlast`` / ``cp_tready``
     - in / out
     - ``cp_tready`` is low while ``rst_async_n`` is 0
   * - ``tim_strobe, tim_frame[7:0], tim_subframe[3:0], tim_slot[5:0], tim_symbol[3:0]``
     - in
     -
   * - ``tm_slot_id[17:0], tm_prev_slot_id[17:0]``
     - out
     - Current and previous slot, to the lanes and the egress
   * - ``mw_valid[3:0], mw_bank[3:0], mw_addr[31:0], mw_mask[63:0], mw_field[31:0], mw_clear[3:0], mw_open[7:0]``
     - out
     - To the lanes
   * - ``mw_credit[3:0], mw_idle[7:0]``
     - in
     - From the lanes
   * - ``slice_wr_en, slice_wr_index[5:0], slice_wr_data[63:0]``
     - in
     - Slice table write port, ``clk_reg`` domain
   * - ``slice_rd_req, slice_rd_index[5:0]`` / ``slice_rd_grant, slice_rd_valid, slice_rd_data[63:0]``
     - in / out
     - Framer's read client, highest priority
   * - ``slice_reg_req, slice_reg_index[5:0]`` / ``slice_reg_grant, slice_reg_valid, slice_reg_data[63:0]``
     - in / out
     - Register read client, lowest priority
   * - ``cfg_enable``
     - in
     -
   * - ``ev_cp_msg, ev_cp_section, ev_drop_late, ev_drop_full, ev_drop_bad, ev_drop_slice, ev_map_timeout``
     - out
     - One-cycle event pulses, counted in the core registers
   * - ``bist_mode, bist_start`` / ``bist_done, bist_fail[1:0]``
     - in / out
     - ``bist_fail[0]`` pending queue, ``[1]`` slice table

A read client raises ``req`` with ``index``. ``grant`` answers in the same
cycle, and ``valid`` with ``data`` follows two cycles after the grant.

The parser classifies a message when its last beat leaves the section stage.
The timing unit keeps a copy of the current slot and symbol for it, which the
parser freezes from the edge that takes ``cp_tlast``, so the class is the one
of that cycle. Until then every section that writes something waits in the
message store (``ulfh_message_store``), a first-in first-out store of 256
entries of 22 bits (start PRB, PRB count and symbol count) in flops behind
per-entry clock gates, with a registered read. The message's slot, carrier,
slice, class and start symbol are held once. A message that fails a check,
ends early or is late is emptied from the store and counted. An accepted one
moves out one section a cycle, into the immediate list of its slot's parity
or into the pending queue. The store holds the next message's sections behind
a moving one, and the port rules in the interface keep the next message's
``cp_tlast`` from being taken while an immediate message moves or a pending
one waits for a scan.

The expander takes the two lists through a candidate register each and
serves the current slot's list first. It starts a scan only once no accepted
pending message has sections still to move into the queue, so the parser's
moves and the scan's write-backs never meet at the queue's write port.

``ulfh_egress`` holds the two movers, the two class queues, the framer and the
sequence memory.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Notes
   * - ``clk_core, rst_n, rst_async_n, test_mode``
     - in
     - ``up_tvalid`` is low while ``rst_async_n`` is 0
   * - ``lp_head_valid[3:0], lp_head_class[3:0], lp_head_done[3:0], lp_head_len[27:0]``
     - in
     - From the lanes
   * - ``lp_grant[3:0]``
     - out
     - To the lanes
   * - ``lp_valid[3:0], lp_data[895:0], lp_bytes[19:0], lp_last[3:0], lp_start_prb[35:0], lp_stream[19:0], lp_symbol[15:0], lp_slot_id[71:0], lp_slice[23:0], lp_width9[3:0]``
     - in
     - From the lanes
   * - ``tm_slot_id[17:0]``
     - in
     - For the age check
   * - ``slice_rd_req, slice_rd_index[5:0]`` / ``slice_rd_grant, slice_rd_valid, slice_rd_data[63:0]``
     - out / in
     -
   * - ``cfg_mac_da[47:0], cfg_mac_sa[47:0]``
     - in
     -
   * - ``up_tdata[255:0], up_tkeep[31:0], up_tvalid, up_tlast`` / ``up_tready``
     - out / in
     -
   * - ``ev_up_packet, ev_drop_stale``
     - out
     -
   * - ``bist_mode, bist_start`` / ``bist_done, bist_fail[7:0]``
     - in / out
     - High class queue macros 0 to 3, then low 0 to 3
   * - ``sequence_bist_done, sequence_bist_fail[1:0]``
     - out
     - Sequence memory 0 and 1

``ulfh_regs`` holds the register port, the bridge, the core registers and
counters, and the MBIST control. ``ulfh_top`` holds the reset generation,
``ulfh_regs``, ``ulfh_ingress``, ``ulfh_egress`` and the four lanes, and
chains ``dl_west`` through the lanes to ``dl_east`` with no register of its
own.

Memories
--------

All 32 macros come from the ASAP7 kit's fake memories. Their views are
typical-only, so we derate their timing by 10% and mark every figure that
rests on them as an estimate.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Use
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 18
     - Per lane two map banks and two staging halves, and the two sequence memories of the top
   * - ``fakeram7_64x28``
     - 14.63 x 6.0
     - 4
     - Per lane section descriptors
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 9
     - Pending queue, two class queues of four
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 1
     - Slice table, ``wclk`` on ``clk_reg`` and ``rclk`` on ``clk_core``

A lane's macros cover 5,706 um2, about half of the 92 x 125 um lane. The
top's macros cover 5,571 um2. The 256x128 read access is 218 ps typical, 240
ps derated.

Memory wrappers and common cells
--------------------------------

Every macro, clock gate and synchronizer is instantiated through a wrapper in
``rtl/common``. Each memory wrapper holds its macro, its own March C- engine
(``ulfh_mbist_march``) and the multiplexer that gives the macro to the engine
while ``bist_mode`` is 1. Read data appears the cycle after a read and is
undefined at other times.

.. list-table::
   :header-rows: 1

   * - Module
     - Macro
     - Ports
   * - ``ulfh_ram_256x128``
     - ``fakeram_256x128``
     - ``clk, rst_n, ce, we, addr[7:0], wdata[127:0], rdata[127:0], bist_mode, bist_start, bist_done, bist_fail``
   * - ``ulfh_ram_64x28``
     - ``fakeram7_64x28``
     - ``clk, rst_n, ce, we, addr[5:0], wdata[27:0], rdata[27:0], bist_mode, bist_start, bist_done, bist_fail``
   * - ``ulfh_rf_128x64``
     - ``fakeregfile_128x64``
     - ``clk, rst_n, wen, waddr[6:0], wdata[63:0], ren, raddr[6:0], rdata[63:0], bist_mode, bist_start, bist_done, bist_fail``. A read of the address written in the same cycle returns the old word
   * - ``ulfh_rf_64x64``
     - ``fakeregfile_64x64``
     - Slice table, write port on ``clk_reg``, read port on ``clk_core`` (top only)
   * - ``ulfh_clock_gate``
     - ``ICGx1_ASAP7_75t_R``
     - ``clk, enable, test_enable, gclk``
   * - ``ulfh_sync2``
     - two flops
     - ``clk, rst_n, d, q``
   * - ``ulfh_reset_sync``
     - two flops
     - ``clk, rst_async_n, rst_n``: asserts asynchronously, releases after two edges

``bist_start`` is a one-cycle pulse. ``bist_done`` rises when the engine has
finished and stays high until the next start. ``bist_fail`` is valid with
``bist_done``. Both are cleared by reset.

Each engine runs the six March C- elements, (w0), up (r0, w1), up (r1, w0),
down (r0, w1), down (r1, w0) and (r0), ten operations a word, first on a solid
and then on a checkerboard background, one operation a cycle. A run on a macro
of ``N`` words therefore takes ``20 N`` cycles. ``bist_done`` rises ``20 N + 3``
cycles after the edge that takes ``bist_start`` into the wrapper's register:
one cycle for the engine's start and two for the compare of the last read, so
that ``bist_fail`` already holds its result.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 813.8 ps (1228.8 MHz)
     - Every datapath, the lanes, the MBIST engines
   * - ``clk_reg``
     - 10 ns (100 MHz), asynchronous to ``clk_core``
     - Register port, bridge half, slice table write port

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - What changes
   * - ``func``
     - ``constraints/LEVEL.func.sdc``
     - Mission clocks and port budgets
   * - ``shift``
     - ``constraints/LEVEL.shift.sdc``
     - ``test_mode`` at 1, both clock ports at 10 ns, ``scan_en`` an input
       with the tester's budget
   * - ``mbist``
     - ``constraints/LEVEL.mbist.sdc``
     - MBIST selected by case analysis on its mode register, clocks as in
       ``func``

Both resets assert asynchronously and are released by a two-stage
synchronizer in their own domain. We stretch the internal core reset to at
least four ``clk_reg`` periods so that the register domain always sees it. The
flops have synchronous resets, because the ASAP7 scan flops have no
asynchronous one. The exceptions are the pass-through stages, which have no
reset at all, and the gating of ``cp_tready``, every ``iqN_ready`` and
``up_tvalid``, which uses the asynchronously asserted form of the core reset so
that no port takes a transfer from the first moment of a reset. Each lane gets
that form on ``rst_async_n`` for its ready. What each reset does at the ports
is given in the interface specification.

The synchronized core reset reaches its flops through registered copies, one
per unit in ``ulfh_top`` and one per submodule inside each unit, and the lanes
register it once more at their pins. A single reset net would otherwise fan
out to about 15,000 flops across the 400 um top strip in one cycle. The
synchronous reset therefore takes effect three cycles after the asynchronous
assertion, and the release of ``rst_async_n`` is delayed by the same two
stages so that no port opens while the logic behind it is still held. In
``test_mode`` every stage passes the reset straight through, so scan controls
every reset from its port.

Crossings between the domains are two-stage synchronizers for single bits
and handshakes with held data for words. The bridge's core half acts only on a
request that it has seen start since its own reset, so a request left high
across a core reset is never executed twice. The slice table's write port stays
on ``clk_reg`` in every mode, and its MBIST steps each write through a
handshake from the core-domain engine, so no clock multiplexer is needed.

Clock gates are ASAP7 ``ICG`` cells behind ``ulfh_clock_gate``, with the test
enable driven by ``test_mode``.

Scan
----

We use full scan with ASAP7 ``SDFH`` flops. Their output is inverted, so the
chains invert, and the scan shift simulation predicts each chain's output
from the number of inverting stages that the layout's chain report gives. No
chain mixes the two clock domains, and no chain ends on a synchronizer's
first stage. The chains are stitched in the layout, so in the RTL
``scan_out`` is tied to 0.

Every chain shifts in every pattern, so the longest chain sets the shift
cycles of a pattern. The chains are sized from the flop counts of run 28:

.. list-table::
   :header-rows: 1

   * - Partition
     - Clock
     - Scan flops
     - Chains
     - Longest chain
   * - Each lane
     - ``clk_core``
     - 4,473
     - 4
     - 1,119
   * - Top core
     - ``clk_core``
     - 21,622
     - 20
     - 1,082
   * - Top registers
     - ``clk_reg``
     - 161
     - 1
     - 161

The lane is a hardened block, and its four chains of 1,119 flops set the
floor. The top's core needs 21,622 / 1,119 = 19.3, so 20 chains, to stay
under it, of which the parser's message store brings 5,610 flops. A pattern
takes 1,119 shift cycles (11.2 us at the 100 MHz shift clock), set by the
lanes. Spreading all 39,514 ``clk_core`` flops evenly over the same 36 chains
would save 21 more cycles (1,098), but it needs the lane hardened again with
other chain lengths. Fewer ports are not possible either way, since 35 chains
would hold 1,129 flops.

The lanes' chains are on ``scan_in[4L+3:4L]``, the top's core chains on
``scan_in[35:16]`` from west to east, and the register chain on
``scan_in[36]``. The top's clock domain is cut from west to east into equal
slices, one a chain. A chain runs down and up through its slice in an even
number of columns, so both of its ends and both of its ports stand on the
north edge above the slice. Once the clock tree is built, each chain is
stitched again leaf by leaf, and inside a leaf from each flop to the nearest
one left. A link between two leaves carries their skew, and in release 1.0
three of every four links of the top's chains crossed leaves and nearly
every such link took a hold buffer (run record "Runs 13 to 17: scan chains
balanced across the block"). The lanes' chains are stitched again the same
way, in leaf columns of 6 um, since release 1.4.

Scan enable
~~~~~~~~~~~

``scan_en`` is 0 outside a scan test, so ``func`` and ``mbist`` hold it
there. Under a test the tester switches it between load and capture on the
shift clock, so ``shift`` times it as an input with the tester's budget: 4 ns
at the top's pin, from both clocks, as it reaches the register chain on
``clk_reg`` too, and 5 ns at the lane's pin, as it runs from the top's pin to
the lane's through the top's buffers with no register between, like the
scan ports.

It reaches the scan enable pin of every scan flop, 4,473 in a lane and 15,168
in the top, and the four lanes' pins. Placement plans its distribution as a
balanced tree rather than leaving it to design-rule repair, which had built
it by load alone, with pins from one to nine buffers from the port. The loads
are cut in halves across the wider side of their box until each group holds
at most 40 pins, and each group gets a ``BUFx4f`` at its centre; the leaf
buffers are grouped the same way, eight at most to a ``BUFx12f``, level by
level, up to one root, and the port meets one buffer that drives it. A lane
has 128 leaves on five stages, the top 512 leaves on five stages. Every scan
enable pin thus stands the same number of buffers from the port, which the
floorplan check confirms. The tree's buffers are kept from the repairs of
mission mode, which see ``scan_en`` as a constant: at the top, setup repair
in placement had taken the tree for a chain of buffers and rebuilt it into
paths of three to twelve stages.

The layout's steps work in mission mode, where ``scan_en`` is held, so each
step that repairs hold first reads a file of its own
(``constraints/LEVEL.layout.sdc``) that frees ``scan_en`` and gives it its
earliest arrival, the registers' mean clock arrival. Hold repair then sees
every path from ``scan_en``, and the mission-mode setup is reported after
each such step. The file gives ``scan_en`` no latest arrival, so its setup is
left to ``shift``, where it is signed off. The lane's timing model is written
with ``scan_en`` free too, so it carries its setup and hold arcs.

Floorplan
---------

The die is a rectangle with the four lanes in a row, west to east, on a 100 um
pitch. That is two bump pitches, so every lane sees the same bumps and the
same straps, and one grid pattern serves all four.

.. image:: images/ulfh_lane.png
   :width: 360

The routed lane of run 11: the macro band across the middle (map banks west,
staging east), the descriptor macro and lane port above it, the IQ input,
compressor and packer below, signal wiring on M2 to M6, and the M6 supply
straps tinted (VDD orange, VSS blue). The placement density of both levels is
drawn in ``images/ulfh_lane_density.png`` and ``images/ulfh_top_density.png``.

Lane
  The lane is 88 to 100 um wide, so that the plain channels between lanes
  stay at 12 um or less. We plan 92 um, which leaves 8 um channels. We measure
  utilization as standard-cell area, taps included, over the lane's core area
  outside its macros, and size the lane for 54% at RTL freeze. The sign-off
  figure ``utilisation_pct`` counts the macros too, which are about half of
  a lane, so we record it beside ours and do not size by it.

Lane height
  With an average of 0.14 um2 a cell (our estimate for this mix of flops,
  adders and multiplexers), 22,000 cells take about 3,130 um2. At 54% they
  need 5,790 um2 outside the macros, and with the 5,706 um2 of macros the
  lane is about 11,500 um2, or 92 x 125 um. At RTL freeze the row count
  nearest to 54% gave 92.016 x 123.12 um, and the outline has stayed fixed
  at those sides since, so that the top's landings and the lane pitch hold.
  The floorplan reports the utilization that each new netlist gives (53.8%
  in run 11).

Macro band
  The macros stand upright in one band across the middle of the lane, 84 um
  tall. The map banks form the west pair (``MY`` and ``R0``) with their pins
  facing a shared channel that holds the lookup and map write logic. Staging
  forms the east pair in the same way. The four macros take 66.9 um of the
  92 um, which leaves 25 um for the two pin channels and the edges. The IQ
  input, compressor and packer fill the band below, next to the south-edge IQ
  pins. The lane port and the descriptor macro fill the band above, next to
  the north-edge pins. The two bands share the 41 um left of the lane height.

Pass-through
  The 272-bit downlink bus enters each lane on M6 at the west edge, crosses
  the macro band on M6 tracks between the power straps, meets its register
  stage in a channel and leaves at the same height on the east edge, so the
  pins of neighbouring lanes face each other. At the 64 nm M6 pitch the bus
  needs 17.4 um of tracks, about a fifth of the 84 um band.

Die
  Four lanes make the die 400 um wide. The top strip runs along the north
  side above the lanes, so the die is 125 um of lanes plus the strip. With
  sides in multiples of 50 um the first estimate was 400 x 200 um with a strip
  of about 75 um, but at 43,000 cells (three times the estimate) the strip did
  not route: the lanes' 1,700 north pins and their buffers crowded its bottom
  rows. The die is therefore 400 x 250 um, with a strip of about 125 um. The
  egress and its eight queue macros sit in the middle of the strip, above
  lanes 1 and 2, under the ``up_*`` pins. Parser, pending queue, expander and
  slice table sit to the west, the register block and MBIST to the east, each
  under its own pins. The strip's bottom 6 um and the channels' top 10 um have
  no rows, so the lanes' pins turn into the strip without cells in the way.
  The lanes stand 2.76 um above the core's bottom edge: a 2.7 um band of
  rows under them takes the IQ ports' buffers, and the lane's origin goes up
  to the next track of the lane's grid. The core reset generator starts global
  placement over the channel between the middle lanes, where its release
  reaches all four lanes' ``iq_ready`` and the U-plane port within the cycle.
  The class queues' eight register files stand in four pairs, 50 um apart.
  A pair holds the same 64-bit slice of both queues, with the pins facing a
  shared 14 um channel, because the framer's read multiplexer and the write
  data take the same bit of both queues. Paired by queue instead, every slice
  carried its read data across the other register files to the middle, and
  the router left its last markers there.
  The sequence memory's two 256x128 macros stand upright east of the class
  queues, at the same height, as a pair with their pins facing a 9 um channel
  that holds the read-modify-write logic, so that only the 8-bit count and
  the word address travel to the framer. The register port's pins move east
  of them, over the register block.

Tracks
  The 100 um lane pitch is no whole number of the 48 nm M5 track pitch, so the
  lanes' pins would fall 0, 16 or 32 nm off a single grid. Each lane's column
  of the top therefore has M5 tracks of its own phase, with the seams in the
  middle of the channels, and the top's own M5 pins are moved onto the tracks
  of their column. The register files' pins are 24 nm squares at 0.144 um
  pitch along one side edge, and their edge stands half a track off M5. The
  router still reached them by vias on the one M5 track beside the pins,
  where neighbouring pins' vias clashed and came too close to the macro's own
  M4 supply pins. So M5 is kept 0.2 um clear on both sides of every macro's
  pin column, and every pin leaves on M4. The rows also stop 2 um from a pin
  edge, 1 um beyond the halo, so that the pins' wires spread out before they
  meet cells and the rails' via stacks. Both rules follow each macro's pins,
  whatever its master or orientation.

Pins
  The 141 IQ pins of lane ``L`` lie on the south edge under lane ``L``, at
  about 0.65 um spacing. ``dl_west`` and ``dl_east`` lie on the side edges at
  the height of the lanes' pass-through tracks. C-plane, U-plane, register
  port, timing strobe and test pins lie on the north edge, 551 pins on
  400 um with the 37 scan ports of each direction. ``rst_core_n`` lies on the south edge, in the channel between lanes
  1 and 2, under the reset generator.

Layers
  Lanes route on M1 to M6, and top signals on M2 to M7. M8 and M9 carry
  power. At the top, router wire on M1 crossed cells' input pins over their
  contacts, which the sign-off deck flags (V0.M1.AUX.3).

Power grid
----------

The die is fed from 40 bumps at 50 um pitch, VDD and VSS in a checkerboard.
M9 and M8 carry 1.5 um straps at 5 um for each rail under the bumps, M7
0.544 um straps at 2.5 um that land 36 times on every M6 strap of a lane, and
both levels have M6 straps at 5.4 um and M5 straps at 2.7 um for each rail.
How these follow from the current and the drop budget, the grid tables, why
one pattern serves all four lanes, the pass-through on M6 and the drop at
1.25 times peak power are given in the Power grid notes.

Power
  Our first estimate of peak power is 46 mW a lane, 25.5 mW of it in four
  256x128 macros at 6 mW and one small macro at 1.5 mW, and 29 mW for the
  top, 15 mW of it in ten small macros. That is 213 mW in all, 266 mW at 1.25
  times, 2.7 W/mm2 over the die and 4 W/mm2 over a lane. The sequence memory
  adds two 256x128 macros in the strip, 12 mW at the same figure. Run 8,
  before the sequence memory, measured 51.2 mW a lane and 298 mW in all, and
  run 11 51.2 mW a lane and 317.4 mW in all, 18.9 mW of it in the sequence
  memory. Since run 21 the lane's figure comes from the lane testbench's peak
  workload, 56.3 mW a lane and 337.7 mW in all. The top's workload run keeps a
  lane busy for about a quarter of its length, which gave the 51.2 mW.

IR budget
  The limit is 3% per rail at 1.25 times peak power. Static drop is linear in
  current, so sign-off measures 2.4% at peak power. The drops of the two
  levels add, and we share them as 1.8% for the top (bumps to the lanes' pins
  and the top's own cells) and 0.6% for the lane (its pins to its cells).

Current
  The power grid notes give the current at 1.25 times the measured peak power
  for each rail, each bump and each lane (section "Current and budget"). A
  lane's 100 um column holds five VDD bumps for its own current and its share
  of the top.

Timing budgets
--------------

The period is 813.8 ps with 25 ps setup and 8 ps hold uncertainty and 5% OCV,
at SS, 0.63 V and 100 C for setup and at SS and FF for hold. SLVT cells are
capped at 25% of the cells.

.. list-table::
   :header-rows: 1

   * - Port group
     - External delay
     - Left inside the block
   * - ``iqN_*``
     - 325 ps
     - 463.8 ps
   * - ``cp_*``, ``up_*``
     - 370 ps
     - 418.8 ps
   * - ``dl_west``, ``dl_east``
     - 410 ps
     - 378.8 ps
   * - ``tim_*``
     - 440 ps
     - 348.8 ps
   * - ``reg_*``
     - 4 ns
     - 5,975 ps of the 10 ns period

Every lane port except ``dl_*`` has a register next to its pin, and the top
registers what it sends to and takes from the lanes. The lane's constraints
give each registered port an external delay of 450 ps, a little over half
the period, so the top keeps that much for its wire and register. The IQ pins
reach their lane registers straight from the south edge, so the same 450 ps
covers the top's 325 ps port budget and the wire from the edge. ``iq_ready``
passes straight to the top's port and gets 345 ps.

The paths we expect to bind are these:

- map read to boundary register, 240 ps of derated SRAM access and up to
  227 ps of output slew before the 16:1 select and the compare,
- the compressor's largest-magnitude tree and shifters, where power density
  also peaks,
- the packer's and the framer's byte alignment (the 256-bit aligner),
- the egress movers' 4:1 selection of 256-bit words.

Each is pipelined in RTL until placed slack at the slow corner is within 5% of
the period (about 41 ps), and the lane latency keeps 3 cycles of margin for
that.

Sign-off levels
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells estimated
     - ``cells`` in the limits
     - IR share
     - Goals
   * - ``ulfh_lane``
     - 14,500
     - 29,000
     - 0.6%
     - ``bench_prb_cycles * bench_columns`` at most 12, lane latency at most 12
   * - ``ulfh_top``
     - 45,000
     - 90,000
     - 1.8%
     - Full-load figure at most 100

The limits' ``cells`` is twice the estimate, because synthesis settings alone
move the count by half, and the size check allows 1.5 times it, 43,500 lane
cells and 135,000 top cells. Synthesis gives 14,330 lane cells and 57,465 top
cells, 114,785 in all with the four lanes (run 28).

The first plan split about 103,000 cells as 22,000 a lane and 15,000 for the
top. Its split was wrong, so the estimates follow what synthesis gave at full
size before the message store below (102,836 cells in all, as planned).
``COLUMNS`` cannot make a lane larger to good purpose: the input brings 4 REs a cycle, so a PRB arrives
every 3 cycles at most, and with 5 or 6 columns the compressor would idle
while ``prb_cycles * columns`` rose to 15 or 18, over the goal of 12. Of the
legal values 3 and 4 we keep 4, the larger lane. The top is larger than
planned mostly in the egress, about 30,000 cells, of which the beat queue
that keeps packets free of gaps (13 entries of 263 bits), the movers' hold
buffers and the registered one-hot selects that met timing are the largest
parts. The parser's message store, which holds each C-plane message's
sections until its last beat (256 entries of 22 bits behind per-entry clock
gates, with its read selects), and the second immediate list take the top
12,000 cells over its estimate and the total 11% over the plan's 103,000,
within both the limits and the size check.
