Verification
============

The block is verified by a self-checking top-level testbench, written from the
interface specification by an engineer who does not write the RTL, and by a
Python reference model written from the same specification. The testbench
drives the ports of ``ulfh_top``, generates expected packets and counters with
the model for the same stimulus, and compares. The same runs are repeated on
the synthesized and the routed netlists. The hardened lane is signed off by a
testbench of its own on its ports (`Lane testbench`_), while the top's
testbench goes on testing all four lanes where they stand, and the top's runs
are repeated with a checker on the ports of every lane (`Lane-port check`_).

Reference model
---------------

The model (``model/ulfh_model.py``) covers the whole block at the level of
events: strobes, C-plane messages, stream-symbols of IQ (whole or in parts),
register writes and resets. It parses and classifies sections, keeps the
immediate list, with the current slot's entries ahead of the coming slot's,
and the pending queue, releases, clears and fills the map
banks of both carriers together, looks up every PRB, closes sections by the rules of the interface
specification, compresses with block floating point and frames each section
as a U-plane packet. It numbers each packet's ``ecpriSeqid`` per slice entry,
carrier and antenna in the order the lane closed the sections, which is the
order in which the framer takes them for that key, and clears the counts at a
core reset and when ``BIST_CTRL.bist_mode`` is written back to 0.

Because the interleaving across lanes and between the classes depends on
timing, the model gives for each class and each lane the sequence of packets
in the order the lane opened them, plus every counter. The testbench compares
each class-and-lane sequence and the counters with it. The model does not
predict stale drops or the exact PRB at which a bank release takes effect, and
the testbench checks those cases by the rules listed with the runs below.

The model reads a stimulus as a JSON list of events and writes the expected
packets (``python3 -m model stimulus.json -o expected.json``). Its own tests
(``model/test_model.py``) use small hand-made inputs in ``tests/cases``,
including block-floating-point examples with exponent, mantissas and packed
bytes typed in, a hand-assembled C-plane message and a hand-assembled U-plane
header.

Checks in every run
-------------------

- Every packet's header and payload equal the model's, in the model's order
  for its class and lane. Byte 24 is checked on its own, as below.
- Every packet's ``ecpriSeqid`` is the number after the last one of its slice
  entry, carrier and antenna, and the first after a core reset or MBIST is 0
  (`Sequence numbers`_).
- ``up_*`` keeps AXI4-Stream rules. ``up_tvalid`` stays high through a packet,
  ``up_tkeep`` is all ones except on the last beat, and the packet length is
  ``36 + nB``.
- ``cp_tready``, every ``iqN_ready`` and ``up_tvalid`` are 0 while the core is
  in reset or in MBIST mode.
- ``dl_east`` equals ``dl_west`` of four cycles earlier, in every run and
  through every reset.
- At the end, every counter read through the register port equals the model's.
- Every register access is acknowledged within its bound (4 cycles in the
  register domain, 16 for the core).
- A run that is still going after 320,000 core cycles fails on the watchdog.
  The longest run, ``+test=saturate``, takes about 87,500 and ``+test=regs``
  about 56,000.

Sequence numbers
----------------

The testbench keys every packet by the slice entry of its model packet, its
carrier and its antenna, and keeps the next number expected for each key. Across
lanes and classes the order depends on timing, so only the order within a key
is checked. A packet may skip numbers only where the testbench has skipped
packets of the same key as allowed:

- a packet that can only have been lost as stale at the port (the stale slot of
  ``+test=backpressure``) has taken its number, so each one must leave exactly
  one missing number,
- a packet that may also have been lost at its lane (a bank release, a core
  reset, overload) may leave one or none.

A repeated number, a number that goes back, a skip with nothing skipped, or a
first number other than 0 after a clear fails the run. When the counters are
read, ``CNT_DROP_STALE`` must lie between the numbers missing plus the skipped
packets that were surely stale and had no later packet of their key, and the
same plus those that may have been lost either way. In runs that expect no
stale drop, no number may be missing at all.

A core reset and the write of ``BIST_CTRL`` from 1 to 0 clear the testbench's
counts, as they clear the block's. Packets expected before a core reset and
skipped after it do not count against the new counts.

The sign-off allows at most twelve runs, so the directed cases for the
sequence numbers are added to the runs below whose stimulus they extend,
rather than run on their own:

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Case
     - Drives
     - Shows
   * - Back-to-back (``+test=saturate``, last slot)
     - ``max_prb`` 1 and one slice on every PRB of lane 0, so 273 single-PRB
       packets of one eAxC follow each other faster than the framer takes
       them. Streams 14, 15 and 16, then 14 again. Antennas 14 and 15 share a
       sequence memory word, 16 starts the next
     - The count of one eAxC wraps past 255 and goes on. A packet of one
       antenna does not disturb the count of its neighbour in the same word
       (antenna 14 ends at 34, 15 and 16 at 17)
   * - Core reset (``+test=core_reset``)
     - Slice 2 on PRBs 0 to 9 of stream L of every lane L before the reset,
       and again after it, with the reset in mid-traffic
     - Each of those eAxCs counted before the reset starts at 0 after it
   * - MBIST (``+test=regs``)
     - MBIST, which leaves March data in both sequence memories, then traffic
     - Every eAxC starts at 0
   * - Slice change (``+test=slice_change``)
     - Slice entry 5 rewritten with a new ``eAxC[15:7]`` at the strobe of
       slot N+2, and the same streams sent again under it
     - The count of entry 5 goes on from 2 under the new eAxC (review row S3)
   * - Stale drops (``+test=backpressure``)
     - ``up_tready`` held low across the slot strobes with packets queued,
       then every slice and stream of the stale slot sent again in a later
       slot
     - The numbers missing per eAxC equal its stale drops, and their total
       equals ``CNT_DROP_STALE`` (review row S2)
   * - Pre-emption (``+test=cutthrough``, last slot)
     - A 64-PRB and a 3-PRB low section of one eAxC on lane 0. ``up_tready``
       falls two cycles into the first, so the framer prepares the second, and a 3-PRB high section is then released on lane 2
     - The high packet leaves between the two low ones, and the held low
       section carries the number after the first (review row S1)

On the RTL of commit ``54c56c1``, which sends byte 24 as 0, eleven of the
twelve runs fail on these checks (``signoff run signoff/ulfh_top.toml --only
bench``). The first failure of ``+test=traffic`` reads
``ecpriSeqid 0 on slice 9 carrier 1 antenna 9, expected 1 with 0 to 0 numbers
missing``. Only ``+test=workload`` passes, since each of its eAxCs sends a
single packet.

With the sequence memory merged (commit ``dd8a22d``), all twelve runs pass.
The sign-off run ``--only bench,mutants,coverage`` on it reaches every line and
branch of the sequence memory, 99.6% of the lines and 99.2% of the branches in
all, and catches 27 of 30 mutants and 18 of 20 in control logic. Its one mutant
in the sequence memory (a take enable stuck at 0) fails ``+test=latency``. The
five survivors are those of the earlier sign-off runs, none of them in the
sequence memory or its use in the framer.

Bench runs
----------

.. list-table::
   :header-rows: 1
   :widths: 14 38 34 14

   * - Run
     - Drives
     - Checks
     - Rows
   * - ``+test=traffic``
     - Random C-plane for both carriers and both classes, with sections of
       1 to 273 PRBs and 1 to 14 symbols, immediate and pending, over
       several slots. Random IQ on every lane. Both mantissa widths.
     - All common checks. Headers, sectionId and eAxC from the slice table
     - R9, R22
   * - (``traffic``, pending scan order)
     - 31 slots at a 100-cycle symbol period, each with two pending messages
       for one slot that overlap on PRBs 255 to 272, the later one's
       ``cp_tlast`` from 380 to 740 cycles after the time-out at symbol 2,
       so that it lands before, during and after the scan
     - The later message's slice wins on the shared PRBs in every trial
     - R23
   * - ``+test=workload``
     - The peak workload for three slots, ``up_tready`` always 1. Dumps the
       activity of one full slot for power.
     - No drop counter moves. Prints ``FIGURE full_load_pct``
     - R11, R12
   * - ``+test=saturate``
     - Back-to-back IQ on every lane with whole-band sections at
       ``max_prb`` 64, no egress stall. Full-scale samples that reach the
       mantissa limits (32767 and -32768) at both widths. Then symbol 13
       of the next slot on all 32 streams of lanes 0 and 1, with the strobes
       held until it has ended, and four stray beats on lane 0. In the slot
       after it, symbol 13 on all 32 streams of every lane, the last stream
       of lanes 2 and 3 only after the next slot strobe
     - Prints ``FIGURE prb_cycles`` and ``FIGURE columns``. Class queues
       never overflow at ``max_prb`` 64. Carrier 0 reports its bank idle,
       so ``CNT_MAP_TIMEOUT`` counts only carrier 1. In the next slot all
       four lanes report idle, carrier 1 late, and no time-out is counted.
       The stray beats count in lane counter 1. The back-to-back sequence
       case
     - R7, R22
   * - ``+test=latency``
     - One lane at a time, one stream-symbol at a time, empty queues,
       ``up_tready`` 1. Sections in cut-through, some with a pause of
       100 cycles after their first PRB
     - Prints ``FIGURE lane_latency``, the largest latency seen
     - R1
   * - ``+test=overload``
     - Single-PRB sections with a new slice on every PRB at full load. Then
       full load with every slice in one class
     - ``iqN_ready`` falls, lane counters 1 and 4 and ``CNT_MAP_TIMEOUT``
       move. Packets sent are an in-order part of the model's, each whole
       or cut at a release with its true count, and the PRBs missing match
       lane counter 1
     - R13, R19
   * - ``+test=core_reset``
     - Core resets of one core cycle and of many, in mid-traffic with a
       packet on ``up_*`` and beats on ``cp_*`` and ``iqN_*``. Register
       accesses in flight and in the first ``clk_reg`` cycle after the
       reset ends. MBIST followed by traffic
     - Ports low from the asynchronous assertion. Reset values.
       ``core_reset_hit`` set and read data 0. No packet for an unmapped
       PRB. Traffic after the reset matches a model reset at the same point,
       sequence numbers included
     - R4, R5, R6, R22
   * - ``+test=reg_reset``
     - Register resets in mid-traffic, during a core access and during a
       ``SLICE_WRITE``. An access in the first cycle after the reset ends
     - Packets unchanged against a model without the reset.
       ``SLICE_DATA0``, ``SLICE_DATA1`` and ``core_reset_hit`` cleared,
       ``CTRL`` kept. The first access completes
     - R6
   * - ``+test=regs``
     - Every register, reset values, read and write, W1C, unmapped
       addresses. ``CTRL.max_prb`` writes of 0, 64, 127 and 273. MBIST sequence.
       IQ with ``enable`` 0, with five stray beats on lane 0
     - Values as the register map. ``max_prb`` reads 1, 64 and 64. MBIST
       passes and ``BIST_FAIL`` is 0. No IQ beat is counted while
       ``enable`` is 0. Sequence numbers start at 0 after MBIST
     - R7, R22
   * - ``+test=backpressure``
     - ``up_tready`` low for more than a slot, then random. A bank release
       while a section is open in cut-through. The stale slot's eAxCs again
       two slots later
     - ``CNT_DROP_STALE`` counts what the framer drops, the rest is in
       order. The lane port ends the open section with ``lp_bytes`` 0 and
       ``lp_last`` 1. Each stale drop leaves one missing number of its eAxC
     - R8, R21, S2
   * - ``+test=strobe``
     - C-plane with ``cp_tlast`` in the cycles around a strobe, current-slot
       sections one and two symbols ahead, pending sections up to and past
       the queue's 128. Messages paused before ``cp_tlast`` across a symbol
       strobe, and across a slot strobe and its scan. IQ of slot N-1 after
       strobe N, before and after its bank's release
     - Classes and drop counters as the model, the paused messages classified
       at ``cp_tlast``. Late IQ stamped N-1, and dropped once its bank is
       released
     - R2, R18, R20, R23
   * - (``strobe``, messages at ``cp_tlast``)
     - Seven messages for the coming slot cut short, after 5 of 40 up to 50
       of 60 sections, and one of 255 sections. Messages of 40 and 100
       two-PRB sections whose ``cp_tlast`` comes just after a slot and a
       symbol strobe. A full pending queue, then a message two slots ahead
       at its first beat and coming at ``cp_tlast``
     - Nothing of a cut or late message is written and no packet is sent.
       The 255 sections and the message that turned immediate are written and
       sent. Counters as the model
     - R23
   * - (``strobe``, current slot behind coming-slot work)
     - The previous slot's bank times out at symbol 2. A current-slot section
       for symbol 2 accepted in symbol 0 behind coming-slot sections in the
       list and the queue, once with one of each and once with a full queue
       of 128 whole-bank sections and seven waiting
     - Symbol 2's IQ finds the section in place on lanes 0 and 1, and the
       coming slot ends with the last waiting section's slice
     - R23
   * - (``strobe``, current slot behind a pending message that waits)
     - A scan of six whole-bank sections, a pending message whose
       ``cp_tlast`` comes 250 cycles after the strobe of symbol 3 while the
       scan runs, and right behind it a one-section current-slot message for
       the symbol two ahead, with IQ of that symbol on lanes 2 and 3
     - The current-slot message is classified when its ``cp_tlast`` is
       actually taken, and its PRBs and the counters follow the model. The
       parser holds ``cp_tready`` until the scan has ended, so the message is
       late by then
     - R23
   * - ``+test=cutthrough``
     - A long low-class section in cut-through on one lane and complete
       high-class sections on another. Then the pre-emption case
     - The high-class packets leave before the low-class packet. A low
       section pre-empted after its preparation keeps its number
     - R3, S1
   * - ``+test=slice_change``
     - Rewrites a slice entry at the strobe of slot N+2 after the last slot N
       that maps it, with traffic on other slices, and sends its streams
       again under the new entry
     - Packets before use the old entry and packets after the new one.
       ``SLICE_READ`` returns the new entry. The entry's counts go on
     - R10, S3

Where the outcome depends on timing within a window that the interface
specification leaves free (a message ending next to a strobe, a PRB next to a
bank release), the testbench accepts either outcome and checks that the
counters agree with the one that happened.

Bank release check
------------------

The release of a map bank (interface specification, sections "Section classes"
and "Map banks") shows only at the lanes' pins, which the sign-off's bench may
not reach. The sign-off's design check refuses a ``bind`` in the bench as
reaching inside the design, so the checker (``tb/ulfh_bank_check.sv``) runs
beside the sign-off. It is bound into ``ulfh_top`` and watches the top's timing
and register ports and each lane's ``mw_open``, ``mw_idle``, ``rst_n`` and
``bist_mode``. ``make bank-check`` runs the top's bench with it on all twelve
runs in the simulator, and CI runs it with ``make test``.

From the first reset on it checks that:

- ``mw_open`` is equal in all four lanes in every cycle, so both carriers'
  banks open and are released together,
- a bank opens only after a slot strobe of its parity, at the sixth edge after
  it at the earliest,
- when a bank opens while the other is open, the other is released at exactly
  the edge that the interface gives for the idle reports or the time-out, and
  at no other edge unless a reset or MBIST clears it,
- each time-out counts the carriers whose two lanes were not both idle, and
  every read of ``CNT_MAP_TIMEOUT`` away from a core reset lies between that
  count less the time-outs of the last 400 core cycles and the count.

On the twelve runs the checker saw 31 releases, 30 by time-out with 59 carriers
counted and one by the idle reports (``+test=saturate``, carrier 1 late), and
15 reads of ``CNT_MAP_TIMEOUT``, each equal to the count. Every release came
at the edge it was due.

``make bank-check-case`` applies ``tests/cases/bank_release_bad/idle_late.patch``
to a copy of the expander, which then takes the idle reports through one more
register, and runs ``+test=saturate``. It must fail, and it does:

.. code-block:: text

   BENCH FAIL cycle 73685: bank 1 not released in the cycle its idle report calls for
   BENCH FAIL cycle 73686: bank 1 released before its lanes were idle or its time-out

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - How it is measured
     - Goal
   * - ``FIGURE prb_cycles``
     - ``+test=saturate``
     - Cycles per PRB taken on ``iqN_*`` with ``iqN_valid`` always 1, over
       32 stream-symbols after staging has reached steady state
     - ``prb_cycles * columns`` at most 12
   * - ``FIGURE columns``
     - ``+test=saturate``
     - The lane's ``COLUMNS`` parameter, read from the design
     -
   * - ``FIGURE lane_latency``
     - ``+test=latency``
     - Cycles from the cycle a PRB's last beat is taken on ``iqN_*`` to the
       cycle its first beat is valid on the lane's ``lp_data``, the largest
       over the run
     - At most 12
   * - ``FIGURE full_load_pct``
     - ``+test=workload``
     - For each symbol of the second and third slot, the cycles from its
       first IQ beat to the last U-plane beat of its packets, divided by 128,
       as a percentage of the symbol period divided by 128 (342.9 cycles).
       The largest over those symbols
     - At most 100, about 85 expected

Simulations beside the bench
----------------------------

- A scan shift simulation on the routed netlist in mode ``shift`` shifts a
  pattern of alternating ones and zeros followed by a single one through every
  chain, and checks that each ``scan_out`` gives it back after the chain's
  length, inverted or not by the chain's number of inverting stages.
- A short four-state simulation starts with every flop unknown, applies both
  resets and runs 100 cycles of ``clk_core`` after their release with the
  inputs idle. No control output (``cp_tready``, every ``iqN_ready``,
  ``up_tvalid``, ``up_tlast``, ``reg_ack``) may be unknown after the reset,
  and neither may the lanes' ``lp_valid``, ``lp_head_valid`` and
  ``mw_credit``.

Memory faults
-------------

The memory models have no faults, so no clean run reaches the fail path of the
March C- engines, and the top's coverage excludes that branch. Four
``[[fault]]`` entries in the sign-off configurations show that MBIST still
reports a defective memory. Each patch in ``tests/faults`` sticks one data bit
of one word in the behavioural model of a memory kind, in every instance of
it, and the faults check requires the MBIST run of that level's testbench to
fail: ``+test=regs`` of the top's testbench, which checks ``BIST_STATUS`` at
done and all 30 bits of ``BIST_FAIL``, and ``+test=mbist`` of the lane
testbench, which checks all five bits of ``bist_fail`` in every cycle.

We applied each patch to a copy of the project and ran the bench of its level
(``signoff run ... --only bench``). In every case ``+test=regs`` failed first
on ``BIST_STATUS`` 6 (done and fail) at done, and ``BIST_FAIL`` showed exactly
the engines of that memory kind.

.. list-table::
   :header-rows: 1

   * - Memory
     - Level
     - Stuck bit
     - ``BIST_FAIL``
     - Engines
   * - ``fakeram_256x128``
     - Lane
     - Bit 77 of word 37 at 1
     - ``1EF7BC00``
     - Map banks and staging of all four lanes
   * - ``fakeram7_64x28``
     - Lane
     - Bit 13 of word 50 at 0
     - ``21084000``
     - Descriptor memories of all four lanes
   * - ``fakeregfile_128x64``
     - Top
     - Bit 42 of word 100 at 1
     - ``000001FF``
     - Pending queue and the eight class queues
   * - ``fakeregfile_64x64``
     - Top
     - Bit 9 of word 40 at 0
     - ``00000200``
     - Slice table

With the two lane patches, the lane testbench's ``+test=mbist`` fails with
``bist_fail`` at ``01111`` (the four 256-word macros) and ``10000`` (the
descriptor macro). Other runs of the top's testbench fail as well wherever
the stuck bit reaches traffic.

The faults check itself passes 2 of 2 entries at each level. At the top every
entry is caught by ``bench:run/test=regs`` on ``BIST_STATUS`` at done, and in
the lane by ``bench:run/test=mbist`` on ``bist_fail`` in the first cycles of
the March run (cycles 393 and 355).

Flat timing across the levels
-----------------------------

The top's sign-off times each lane by its Liberty view, so it leaves out the
paths inside the lanes and cannot show how the top's clock tree meets the
lanes' own. We therefore also time the chip flat (``make flat-timing``). Each
session links ``ulfh_top`` from the routed netlists of both sign-off runs, with
the lane as a module, reads the top's SPEF and the lane's SPEF once for each
of ``u_lane0`` to ``u_lane3`` (``read_spef -path``), and applies the top's
constraints of one mode with propagated clocks. The runs are taken from
``build/signoff/ulfh_top`` and ``build/signoff/ulfh_lane`` unless
``FLAT_TOP_RUN`` or ``FLAT_LANE_RUN`` names other folders.

There is one session for each mode (func, shift, mbist) and corner (SS, TT,
FF), because with several corners in one session the generated clocks and
views mix their delays. In mbist the lanes' own ``test_run`` register is held
as the lane's MBIST constraints hold it, since a case value stops at the top's
``bist_mode`` register.

A session fails when:

- setup slack is negative at SS or TT, or hold slack at FF or SS (setup at FF
  and hold at TT are reported only),
- more than one driver in a thousand has no parasitics (163 of the 163,165
  drivers). A complete set leaves 53 unannotated, all of them unloaded adder
  outputs,
- a file is missing, the netlists do not link, a SPEF or SDC cannot be read,
  or a constraint names nothing.

Each session prints a ``FLAT`` line with its verdict, the worst and total
negative slack, the worst slack of the paths through lane pins and the count of
unannotated drivers. The target fails if any line is not a pass. Reports go to
``build/flat_timing``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``MODE.CORNER.log``
     - The session's log, ending with its ``FLAT`` line
   * - ``MODE/CORNER/setup.rpt``, ``hold.rpt``
     - The 20 worst paths of each path group, with the clock paths expanded
   * - ``MODE/CORNER/crossings.rpt``
     - The reference registers of the port budgets, the clock arrival at each
       lane's ``clk_core`` pin, and for each kind of crossing (top to lane,
       lane to top, lane to lane, port to lane, lane to port) the number of
       endpoints, how many fail, and the ten worst with their launch and
       capture latencies
   * - ``MODE/CORNER/parasitics.rpt``
     - The drivers without parasitics

Note that with the lanes flat, the port budgets count from the mean clock
arrival over every register, the lanes' included, so their reference register
can lie in a lane. Port paths can then differ from the top's sign-off by the
shift of that mean.

``make flat-timing-case`` times func at SS with a lane SPEF cut off after two
nets (``tests/cases/flat_timing_bad``). It must fail on the count of drivers
without parasitics.

Scan enable hold
----------------

``shift`` times ``scan_en`` as an input at both levels, so its hold at FF is
one of the sign-off's hold figures. The project holds it, in addition, to a
floor at each level, the level's worst hold of release 1.2 (lane +16.2 ps,
top +8.6 ps), in three views (``make scan-enable-hold``):

- each level's sign-off: the worst hold, in ``shift`` at FF, of the scan
  enable pins whose worst path starts at ``scan_en``, from the sign-off's
  endpoint table,
- each level under its hand-off constraints for ``shift``: the routed
  database, the sign-off's FF parasitics and, for the top, the lane's FF
  view, timed with the hand-off's ``shift`` SDC,
- flat timing in ``shift`` at FF, across the top's tree and the lanes',
  whose ``FLAT`` line gives that figure, against the top's floor.

Each prints a ``SCAN_ENABLE`` line with the figure, the end and the verdict.
A figure that is missing or can't be read fails, as does a figure under the
floor. ``make scan-enable-hold-case`` reads the lane's sign-off figure
against a floor of 1 ns, which must fail. Both run in ``make signoff``.

The floorplan check also traces the scan enable from its port through its
buffers to every scan flop, and fails unless every scan enable pin stands the
same number of buffers from the port, as the planned tree puts them
(design section "Scan enable"). The kept bad floorplan reaches one of its
four flops through a buffer and fails it (``3 at 0, 1 at 1``); release 1.3's
placed lane, whose scan enable repair had buffered by load alone, fails it
with pins from one to nine buffers deep.

Lane testbench
--------------

The lane testbench (``tb/ulfh_lane_tb.sv``) drives the ports of ``ulfh_lane``
as the top does and checks them against the interface specification (section
"Lane ports"). It is the bench of the lane's sign-off, so its eight runs give
the lane's coverage, mutants, netlist runs, memory faults, goals and the
activity for its power. We keep a copy of both map
banks as they are written through ``mw_*``, build the expected sections of each
stream-symbol by the rules of "U-plane sections", and compress every PRB with
the block floating point of ``tb/ulfh_tb_pkg.sv``.

Checks in every run:

- Every beat on ``lp_*`` belongs to a granted section, in grant order. Its
  section fields equal the expected section's, ``lp_bytes`` is 28 or 25 and the
  bytes of ``lp_data`` are the compressed PRB.
- ``lp_slot_id`` is compared in all 18 bits with the stamp that the parity rule
  of "IQ input" takes from ``tm_slot_id`` and ``tm_prev_slot_id`` at the
  stream-symbol's first beat. The runs use random frame and subframe numbers.
- ``lp_valid`` is never 1 without a granted section, from three cycles after
  a reset is asserted.
- A beat without data (``lp_bytes`` 0 and ``lp_last``) is accepted only after
  the last PRB of a section that an early ``iq_first`` closed while it was
  open, and every other section must carry ``lp_last`` on its last PRB. A
  section is still open at the cut unless its last PRB filled it to
  ``max_prb`` or the next PRB's field differs. No run closes a bank under an
  open section, which the top's ``+test=cutthrough`` does.
- ``mw_idle`` equals in every cycle the report that the pins give: cleared by
  a reset and at the second edge after the edge that first samples
  ``mw_open`` of the bank at 1, and set at the second edge after the edge that
  takes the last beat of symbol 13 of the 32nd stream (interface, section
  "Map banks").
- Each offer's ``lp_head_class``, and its ``lp_head_len`` with
  ``lp_head_done``, equal the next expected section. Grants keep the top's
  rules: 4 cycles apart, and none while the lane owes a section of the other
  class.
- ``bist_fail`` is 0 in every cycle, because the macro models have no faults.
  ``bist_done`` is 0 from a reset until a run ends, rises exactly 5,125 cycles
  after the edge that takes ``bist_start``, and stays high until the next start.
- ``iq_ready`` is 0 in the cycle that ``rst_async_n`` falls and from the third
  cycle of ``bist_mode``.
- ``dl_out`` equals ``dl_in`` of the cycle before, from the first cycle.
- Every ``mw_credit`` answers an outstanding request, and every request is
  credited.
- After each burst of traffic, lane counters 0 to 4 read through ``st_*`` equal
  the counts expected for the stimulus.
- Grants keep the top's rules, and in the timed runs (``+test=workload``,
  ``+test=latency``, ``+test=saturate`` and ``+test=backlog``) an offer is
  granted no earlier than its third cycle, as the top's egress sees
  ``lp_head_*`` through a register and drives ``lp_grant`` from another. The
  other runs also turn down a quarter of the offers at random.

The MBIST figure follows from the engines' run length in the design document
(section "Memory wrappers and common cells"). The 256-word macros take
``20 * 256 + 3`` cycles from the wrapper's register, and the lane adds its pin
registers on ``bist_start`` and ``bist_done``, which makes 5,125.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Run
     - Drives
     - Checks
   * - ``+test=traffic``
     - Maps of random runs of 1 to 80 PRBs, a quarter of them not valid.
       Stream-symbols at ``cfg_max_prb`` 52, 7, 64, 33 and 1, both widths,
       with pauses. Grants held back until ``iq_ready`` falls, and grants of
       complete sections only. ``cfg_enable`` 0, a closed bank, a
       stream-symbol cut short at a PRB boundary, stray beats, and stray beats
       after the reset. A slot change with late IQ of the slot before. Symbol
       13 of all 32 streams
     - All checks. ``mw_idle`` is 00 from the reset until the 32nd stream's
       symbol 13 of bank 0 has ended, then 01
   * - ``+test=mbist``
     - Two runs back to back. A one-cycle reset in mid-run with
       ``bist_start`` in the cycle after it and ``bist_mode`` dropped. A
       two-cycle reset in mid-run, then a full run and traffic
     - The start after the one-cycle reset is cleared in every engine, so
       ``bist_done`` and ``bist_fail`` stay 0 for 2,000 cycles. The full run
       and the traffic pass every check
   * - ``+test=reset``
     - A two-cycle reset with beats on ``iq_*`` and ``lp_*``, and a one-cycle
       reset after a quiet spell, each followed by new maps and traffic
     - No beat on ``lp_*`` after the reset until a grant. Sections and
       counters after each reset as after power-up
   * - ``+test=cut_prb``
     - A stream-symbol cut by ``iq_first`` two beats into PRB 90, then a
       whole one
     - All checks. Lane counter 1 holds the two beats of PRB 90
   * - ``+test=workload``
     - The peak workload of the interface (section "Peak workload") at one
       lane of carrier 0: all 32 streams of symbols 6 to 13 back to back,
       PRB ``p`` of symbol ``s`` mapped to slice ``(18 s + p div 16) mod
       64`` of class ``slice mod 2``, 9-bit mantissas, ``max_prb`` 52,
       full-scale random IQ, ``dl_in`` inverted every cycle, every offer
       granted as soon as the egress can
     - All checks, on 4,608 sections and 69,888 PRBs with no stall. Lane
       counter 0 carries into its upper half. ``mw_idle`` is 01 after
       symbol 13. Prints ``FIGURE peak_start_ns`` and ``FIGURE
       peak_end_ns``, the busy span over which the lane's power is taken
   * - ``+test=latency``
     - Three stream-symbols at ``max_prb`` 52, 1 and 3, both widths, with
       single-PRB sections, runs opened in cut-through, a run split at
       ``max_prb`` and the stream-symbol's last PRB. Each timed PRB is
       followed by a pause of 30 cycles or by unmapped PRBs, so nothing
       contends for the port
     - All checks, and 33 timed PRBs. Prints ``FIGURE lane_latency`` and
       fails above 12
   * - ``+test=saturate``
     - Four whole-band stream-symbols back to back at ``max_prb`` 64
     - All checks. Prints ``FIGURE prb_cycles`` and ``FIGURE columns``, and
       fails where their product exceeds 12
   * - ``+test=backlog``
     - Grants held while the short sections of two stream-symbols of other
       streams and slot stamps pile up, six rounds. Then a 64-PRB section
       granted late, with a 2-PRB section of its class behind it
     - All checks. The port fetches older sections from the descriptor
       store and the side entries after newer ones are allocated, and grants
       a section in cut-through while the one ahead still sends

The eight runs take 7.0 s together in Verilator, 5.5 s of it in
``+test=workload``, against about 16 s for the top's twelve.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - How it is measured
     - Goal
   * - ``FIGURE lane_latency``
     - ``+test=latency``
     - Cycles from the edge that takes a PRB's last beat on ``iq_*`` to the
       edge that puts its beat on ``lp_*``, the largest over the timed PRBs
       (single-PRB sections, and first PRBs of longer ones with a pause
       after them)
     - At most 12
   * - ``FIGURE prb_cycles``
     - ``+test=saturate``
     - Cycles between the first beats of the first and third stream-symbol,
       divided by 546 PRBs
     - ``prb_cycles * columns`` at most 12
   * - ``FIGURE columns``
     - ``+test=saturate``
     - ``ulfh_pkg::COLUMNS``, the value that the top's ``CAPS`` register
       reports
     -
   * - ``FIGURE peak_start_ns``, ``FIGURE peak_end_ns``
     - ``+test=workload``
     - The first IQ beat driven and the last beat on ``lp_*``
     - Window of the lane's power

The lane latency is 7 cycles at the lane's ports and 8 in the top's
``+test=latency``, which counts from the top's ``iqN_*`` ports, one pin
register ahead of the lane's.

Before the input counted the beats of a PRB cut by an early ``iq_first``,
``+test=cut_prb`` failed with lane counter 1 at 0 against 2. Its cut section
is the one that ends with a beat without data in the eight runs.

``make lane-bench`` runs the eight runs in the project's simulator, as CI
does. ``make lane-bench-case``
applies two patches from ``tests/cases/lane_bad`` to copies of the lane's RTL
and must fail ``+test=traffic`` on each. With ``last_read.patch`` the port no
longer marks the last read after a back-to-back read, the change of mutant 94
below. With ``idle_at_reset.patch`` a reset sets the idle report of both
banks. Both fail:

.. code-block:: text

   BENCH FAIL cycle 7976: last PRB of a 7-PRB section without lp_last
   BENCH FAIL cycle 4: mw_idle 11, expected 00

Lane-port check
---------------

The top's testbench sees the lanes only through the top's ports, so a lane
fault that the egress hides (a stamp bit that the framer drops, a late MBIST
done behind the slice table's engine) passes it. We therefore also run the
same twelve runs with a checker on the ports of every lane. The checker
(``tb/ulfh_lane_check.sv``) is bound into every instance of ``ulfh_lane`` by
a file of its own (``tb/ulfh_lane_check_bind.sv``). It reads the expected
sections from the testbench's package, which lists each lane's sections in
the order the lane opens them, so it needs no model of its own.

The check stands outside the sign-off's bench because the sign-off's design
check does not let the bench reach inside the design, and it fails a bind
into ``ulfh_lane`` or ``ulfh_top`` as well as any name under ``dut``. The
sign-off also flattens ``ulfh_top`` for the top's mutants, so no lane
instance would be left for the checker there. ``design.json``,
``designs/ulfh_lane.json`` and ``tb/ulfh_tb.sv`` therefore do not name the
checker, and the package only fills the section lists, which the sign-off's
bench leaves unread.

Checks on every lane, in every run, from three cycles after the lane's
``rst_n`` falls:

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Ports
     - Check
     - Interface section
   * - ``lp_head_*``, ``lp_grant``
     - A grant only with ``lp_head_valid``, and at least 4 cycles after the
       lane's last grant. No grant while a cut-through section of the other
       class is still to send (see below). The granted class, and with
       ``lp_head_done`` the PRB count, equal the section's
     - "Lane port protocol", "Lane ports"
   * - ``lp_*`` beats
     - Every beat belongs to the oldest granted section that has not ended,
       and the sections leave in the lane's order. Stream, symbol, start PRB,
       slice, width and all 18 bits of ``lp_slot_id`` equal the section's.
       ``lp_bytes`` is 28 or 25 by the width and ``lp_data`` is the
       compressed PRB. ``lp_last`` comes on the last PRB
     - "Lane ports", "U-plane sections", "Block floating point"
   * - ``lp_bytes`` 0
     - Only with ``lp_last``, and only for a section whose bank may be
       released while it is open, after at least one of its PRBs
     - "U-plane sections"
   * - ``mw_*``
     - Every credit answers a request, at most 4 requests are outstanding,
       and a clear goes only to a bank that is not open
     - "Lane port protocol"
   * - ``mw_idle``
     - Once a bank has opened, 0 until symbol 13 may have ended on all 32
       streams, and 1 within 8 cycles once it surely has
     - "Map banks"
   * - ``bist_done``, ``bist_fail``
     - ``bist_done`` is 0 from a reset until a run ends, rises exactly
       5,125 cycles after the edge that takes ``bist_start``, and stays high
       until the next start. ``bist_fail`` is 0
     - "Lane ports", and the run length of `Lane testbench`_

At the end of a run, every section that cannot lose its bank must have left
its lane, every grant must have ended with ``lp_last`` and every map request
must have been credited, on all four lanes. The checker then prints its own
verdict, ``LANE PORTS PASS`` or ``LANE PORTS FAIL``, after the testbench's.

``make lane-port-check`` builds the testbench once with the checker and runs
the twelve plusargs of ``design.json`` on that build, with ``+period_ns`` of
``clk_core`` last as the sign-off adds it. The simulator runs in four states.
A run passes when, as the sign-off reads a bench run, its last line apart
from the checker's is ``BENCH PASS``, no line holds ``BENCH FAIL`` or a
``$error`` or ``$fatal`` report, it exits with 0 within 300 s, and the
testbench's watchdog of 320,000 cycles has not fired, and when the checker's
verdict is a pass. The target prints one line for each run and a summary,
and fails if any run fails or did not run. ``LANE_PORT_STAGE=final`` puts
the routed lane netlist with the kit's cell models in place of the lane's
RTL, as the scan flush does. ``make test`` runs the check on the RTL and its
failing case, and ``make signoff`` runs it on the RTL and on the routed
netlist and writes the verdicts to ``runs/signoff.log``.

On commit ``34c4349`` every run passes on the RTL (about 13 to 18 s for the
build and the twelve runs) and with the routed lane netlist (about 33 s):

.. list-table::
   :header-rows: 1

   * - Run
     - Sections
     - Beats
     - Ends without data
     - Grants beside a complete section
   * - ``+test=traffic``
     - 210
     - 3,850
     - 0
     - 4
   * - ``+test=workload``
     - 288
     - 4,368
     - 0
     - 103
   * - ``+test=saturate``
     - 1,107
     - 1,911
     - 0
     - 0
   * - ``+test=latency``
     - 80
     - 120
     - 0
     - 0
   * - ``+test=overload``
     - 760
     - 760
     - 0
     - 0
   * - ``+test=core_reset``
     - 80
     - 1,800
     - 0
     - 0
   * - ``+test=reg_reset``
     - 62
     - 1,688
     - 0
     - 0
   * - ``+test=regs``
     - 56
     - 2,102
     - 0
     - 0
   * - ``+test=backpressure``
     - 52
     - 1,580
     - 0
     - 2
   * - ``+test=strobe``
     - 323
     - 2,312
     - 1
     - 3
   * - ``+test=cutthrough``
     - 9
     - 263
     - 1
     - 0
   * - ``+test=slice_change``
     - 224
     - 3,296
     - 0
     - 4

The egress grants the other class while a section that was granted complete
is still leaving the lane, as the last column counts. The first such grants
of ``+test=traffic`` are on lane 0 at cycle 9,694 and lane 1 at 9,703, and
the checker notes each lane's first one in its run's log. Release 1.0's
wording of "Lane port protocol" did not allow this, because it held back a
grant while the lane had any granted section of the other class still to
send. Nothing goes wrong at the ports, because a complete section's beats
leave without waiting for IQ, so it holds only its own mover while it drains.
The interface now holds back a grant only behind a cut-through section of the
other class (one granted before ``lp_head_done``), which keeps what the rule
is for, and the checker holds that rule.

``make lane-port-check-case`` plants five of the lane's mutants by patches
in ``tests/cases/lane_port_bad``, each in a copy of the lane's RTL under
``build/lane_ports/case`` (so in all four lanes), and runs the one run that
should catch it. Each
must fail with the checker's message. Mutant 18 sits in the common March
engine, so its copy slows every engine, the top's included, and the lanes'
``bist_done`` is what the checker sees. The case takes about 10 s.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - First failure
   * - 5, ``lp_slot_id`` bit 4 inverted
     - ``+test=traffic``
     - ``lane 2 lp_slot_id 00811, expected 00801``
   * - 8, ``bist_done`` at 1 outside reset
     - ``+test=traffic``
     - ``lane 0 bist_done 1 with no MBIST run since the reset``
   * - 18, March element 0 written twice
     - ``+test=regs``
     - ``lane 0 bist_done low 5126 cycles after the start``
   * - 20, beat register reset to valid
     - ``+test=traffic``
     - ``lane 0 lp_valid without a granted section (lp_bytes 0, lp_last 0)``
   * - 94, a section's last read not prepared after a back-to-back read
     - ``+test=traffic``
     - ``lane 2 no lp_last on the last PRB of a 20-PRB section``

Lane mutants
------------

The lane's sign-off draws its 30 and 20 mutants from the lane's RTL and
counts its own testbench, at a release too. With the eight runs it catches
30 of 30 (two more proved equivalent) and 17 of 20 in control logic (85%,
bars 85% and 70%), and the survivors are 90, 91 and 95 of the table below.
Mutants 2 (bit 3 of the open section's symbol) and 97 (a side entry loaded in
every cycle) passed the first four runs and are caught by ``+test=backlog``,
in which the port fetches older sections from the descriptor store and the
side entries after newer ones have been allocated. Mutant 107 passed a
workload of four symbols and is caught by the eight of ``+test=workload``,
which carry lane counter 0 into its upper half. These figures are from
``signoff run signoff/ulfh_lane.toml --only mutants`` on the commit of release
1.3 and from run 21's sign-off.

Until release 1.2 the lane's configuration took the top's testbench as its
bench, with the lane instance ``u_lane0`` under mutation, and a release
counted that bench alone: 25 of 30 (83.3%, against a bar of 85%). A lane
mutant is caught there only where it changes something at the top's ports.
The table gives each mutant that the top's testbench missed, why the top's
ports do not show it, and what the lane-port check and the lane testbench
see.

.. list-table::
   :header-rows: 1
   :widths: 7 22 33 19 19

   * - Mutant
     - Change
     - Why the top's ports do not show it
     - Lane-port check
     - Lane testbench
   * - 5
     - Bit 4 of the active section's slot stamp inverted in the lane port
     - The stamp leaves on ``lp_slot_id``, of which the egress keeps only
       frame, subframe and slot bit 0. Slot bits 5 to 1 are 0, as
       ``tim_slot`` is 0 or 1
     - Caught by the exact ``lp_slot_id``
     - Caught by the exact ``lp_slot_id``
   * - 8
     - Lane ``bist_done`` stuck at 1 outside reset
     - ``BIST_STATUS`` done waits for every engine. Lanes 1 to 3 run the
       same engines in the same cycles. The slice table's engine passes every
       write through a ``clk_reg`` handshake, so the whole run takes about
       24,000 core cycles in ``+test=regs``, against 5,120 for a lane's
       engines
     - Caught by ``bist_done`` high after the reset
     - Caught by ``bist_done`` high after the reset
   * - 10
     - Start register of the descriptor macro's engine not reset
     - The engine is reset with it, and the lane's start pin register is
       reset in the same cycle. A start left in the register could only
       reach the engine after a lane reset of one cycle, and the top holds
       the core reset for at least 64
     - Not caught, for the reason of the top's ports
     - Caught in ``+test=mbist``: after the one-cycle reset that engine runs
       alone and sets ``bist_fail[4]``
   * - 18
     - Map bank 0's engine writes every word twice in its first March
       element
     - Both writes carry the same data, so the only change is 512 more
       cycles for that engine, hidden behind the slice table as for mutant 8
     - Caught by ``bist_done`` 512 cycles late in ``+test=regs``
     - Caught by ``bist_done`` 512 cycles late
   * - 20
     - Lane port beat register reset to valid
     - One beat with ``lp_bytes`` 0 and no ``lp_last`` leaves the lane after
       its reset ends. The movers take a lane's beats only for a section they
       have granted, and nothing can be granted that soon after a reset
     - Caught by ``lp_valid`` without a grant
     - Caught by ``lp_valid`` without a grant
   * - 90
     - IQ input bank register not reset
     - Every use is gated by the stream-symbol's active flag, which is reset,
       and the register is loaded again at the next ``iq_first``
     - Survives, invisible at the lane's ports too
     - Survives
   * - 91
     - Map bank enabled in idle cycles
     - The bank reads the word at the head of the write queue. Read data is
       used only in the cycle after a lookup or a map read, so nothing uses
       these reads
     - Survives, invisible at the lane's ports too
     - Survives
   * - 94
     - Last read of a section not prepared after a back-to-back read
     - The section ends with one more beat of ``lp_bytes`` 0 and
       ``lp_last`` 1, a cycle later, and the packet is the same
     - Caught in 9 of the 12 runs, because the check accepts a beat without
       data only where a bank release or an early ``iq_first`` can explain it
       ("U-plane sections")
     - Caught in ``+test=reset``, because only a section that an early
       ``iq_first`` closes may end with a beat without data
   * - 95
     - Side FIFO entry 48 not cleared by reset
     - Every entry is written when its section is allocated, long before the
       head reads it
     - Survives, invisible at the lane's ports too
     - Survives
   * - 107
     - Upper half of lane counter 0 steps on every cycle instead of every
       event once the lower half is full
     - The lower half fills only after 65,535 staged PRBs in one lane, about
       240 mapped stream-symbols, which is far beyond a short run
     - Survives
     - Caught in ``+test=workload``, whose 69,888 PRBs carry the counter
       into its upper half, and the counters are read at the end

Mutants 12 (the idle flags of a bank never set) and 15 (the quiet decision of
a stray beat inverted) are caught by the top's testbench through the idle
report and the stray beats in ``+test=saturate`` and ``+test=regs``.

.. list-table::
   :header-rows: 1

   * - Benches
     - All, caught
     - Control, caught
   * - Top's testbench alone, the lane's bench until release 1.2 (run 20's
       release run)
     - 25 of 30 (83.3%)
     - 15 of 20 (75.0%)
   * - Top's testbench and the first four runs of the lane testbench
       (commit ``34c4349``)
     - 30 of 30 (two more proved equivalent)
     - 16 of 20
   * - The lane testbench alone, first four runs
     - 29 of 30 (2 survives)
     - 15 of 20 (90, 91, 95, 97 and 107 survive)
   * - The lane testbench alone, eight runs (release 1.3)
     - 30 of 30 (two more proved equivalent)
     - 17 of 20 (90, 91 and 95 survive)

The three survivors change nothing at the lane's ports under any legal
stimulus, for the reasons in the table, so no better test can reach them.

Top mutants
-----------

Run 28's sign-off of the top (release 1.5, also at ``--release``) catches 27
of 30 mutants and 18 of 20 in control logic (one more in each draw proved
equivalent), and reaches 99.6% of the lines (2,221 of 2,229) and 99.3% of
the branches (1,001 of 1,008). The draw follows the RTL, so with the C-plane
mend its numbers differ from those of releases 1.0 to 1.4 (survivors 8, 17,
22, 96 and 101 there). Five survive:

.. list-table::
   :header-rows: 1
   :widths: 7 28 65

   * - Mutant
     - Change
     - Answer
   * - 8
     - Bit 24 of the aligner's high-half byte mask stuck at 1, so byte 56 of
       the window always takes the chunk's byte
     - Stays. The window holds at most 36 bytes before a PRB chunk, so byte
       56 never holds earlier data. A byte written there beyond the chunk's
       end is overwritten by the next chunk, or leaves only in ``up_tdata``
       bytes that ``up_tkeep`` marks invalid on a packet's last beat. The
       interface leaves those bytes free, so no check may ask for them
   * - 11
     - Entry 209 of the parser's message store not cleared by the core reset
     - Stays. An entry is read only when the message that wrote it moves its
       sections after its last beat, and each of a message's sections is
       written before that, so the value that the reset gives is never read
   * - 24
     - Lane 2's pin registers not cleared by the core reset
       (``lane_reset_n`` stuck at 1)
     - Stays at the top's ports, the same change as mutant 22 of the earlier
       draws. The pin registers follow their inputs every cycle, which the
       top drives from registers that the core reset clears, and lane 2's
       units are held in reset by their own copies of the reset. The
       lane-port check caught mutant 22 at release 1.1 (run 12) from
       ``bist_done`` and ``bist_fail``, unknown three cycles after lane 2's
       ``rst_n`` falls at power-up; it was not run on mutant 24
   * - 97 (control)
     - Side FIFO entry 35 of lane 1 not cleared by reset
     - Stays, as lane mutant 95. Every entry is written when its section is
       allocated, before the head reads it
   * - 102 (control)
     - The framer's condition for dropping an empty section inverted, so it
       drops outside its choice cycle
     - Stays, not reached. An empty section is one that loses its bank
       before its first PRB is staged, and none of the twelve runs makes one.
       A directed case needs a bank release within the few cycles between a
       section's opening and the staging of its first PRB. The interface
       gives no such timing to aim at, and no sweep that hits it has been
       built; this is a known weakness of the bench

What is not covered
-------------------

- The exact interleaving of packets across lanes and classes is checked only
  as the order within each class and lane, plus the property that
  ``+test=cutthrough`` checks.
- The model does not predict stale drops. The testbench accepts a missing
  section only when ``CNT_DROP_STALE`` accounts for it.
- A read that meets a write of the same slice entry has undefined data, so no
  run makes them meet.
- The planted memory faults are single stuck data bits, one for each memory
  kind. No address, coupling or transition fault is planted.
- Two valid slice entries with the same ``eAxC[15:7]`` break the software
  rule, and no run drives them. A value moved from one entry to another is not
  driven either, so the jump that the interface gives for it is not checked.
- The interface holds the framer for 256 cycles after a core reset or MBIST
  while the counts are cleared. No run can send a packet that early, so this
  is not checked directly, only through the first numbers being 0.
- That the high section of the pre-emption case really took the place of a
  prepared low one is inferred from the stimulus (the low section complete
  before the high one is released, the port held) and the order at the port.
- SRAM timing and power rest on typical-only views, so the timing and IR
  figures that include them are estimates.
- The activity for power comes from the peak workload only.
- The bank checker runs beside the sign-off, not in it, so mutants and the
  netlist runs do not see it.
- One release in the runs comes from the lanes' idle reports, with the last
  carrier reporting after the opening. A report complete before the opening,
  which releases the bank at the next edge, is not driven, because it would
  add another 26,000 cycles of symbol 13 to ``+test=saturate``.
- An expander step 1 longer than a symbol period, which delays the opening
  and the time-out counted from it, is not driven. It needs a C-plane that
  keeps the expander writing current-slot sections for a whole symbol. IQ of
  slot ``N`` that starts before the opening is dropped. The interface's rules
  let the FFT start a symbol at its own strobe, while its section "Requests
  that meet" assumes that a symbol comes only after it has ended. No run
  starts IQ of a slot before its bank opens.
- IQ that the FFT delivers for a stream after its symbol 13, which the rules
  exclude, is not driven.
- The lane-port check runs in four states only. Mutant 22 of the top's
  earlier draws (24 of run 28's) shows there as unknown ``bist_done`` and ``bist_fail`` after the
  power-up reset, which a two-state simulator would give as random values.
