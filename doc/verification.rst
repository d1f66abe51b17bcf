Verification
============

The block is verified by a self-checking top-level testbench, written from the
interface specification by an engineer who does not write the RTL, and by a
Python reference model written from the same specification. The testbench
drives the ports of ``ulfh_top``, generates expected packets and counters with
the model for the same stimulus, and compares. The same runs are repeated on
the synthesized and the routed netlists.

Reference model
---------------

The model (``model/ulfh_model.py``) covers the whole block at the level of
events: strobes, C-plane messages, stream-symbols of IQ (whole or in parts),
register writes and resets. It parses and classifies sections, keeps the
immediate list and the pending queue, releases, clears and fills the map
banks, looks up every PRB, closes sections by the rules of the interface
specification, compresses with block floating point and frames each section
as a U-plane packet.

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
  for its class and lane. Byte 24 is 0.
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
   * - ``+test=workload``
     - The peak workload for three slots, ``up_tready`` always 1. Dumps the
       activity of one full slot for power.
     - No drop counter moves. Prints ``FIGURE full_load_pct``
     - R11, R12
   * - ``+test=saturate``
     - Back-to-back IQ on every lane with whole-band sections at
       ``max_prb`` 64, no egress stall. Full-scale samples that reach the
       mantissa limits (32767 and -32768) at both widths
     - Prints ``FIGURE prb_cycles`` and ``FIGURE columns``. Class queues
       never overflow at ``max_prb`` 64
     - R7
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
       PRB. Traffic after the reset matches a model reset at the same point
     - R4, R5, R6
   * - ``+test=reg_reset``
     - Register resets in mid-traffic, during a core access and during a
       ``SLICE_WRITE``. An access in the first cycle after the reset ends
     - Packets unchanged against a model without the reset.
       ``SLICE_DATA0``, ``SLICE_DATA1`` and ``core_reset_hit`` cleared,
       ``CTRL`` kept. The first access completes
     - R6
   * - ``+test=regs``
     - Every register, reset values, read and write, W1C, unmapped
       addresses. ``CTRL.max_prb`` writes of 0, 64, 127 and 273. MBIST sequence
     - Values as the register map. ``max_prb`` reads 1, 64 and 64. MBIST
       passes and ``BIST_FAIL`` is 0
     - R7
   * - ``+test=backpressure``
     - ``up_tready`` low for more than a slot, then random. A bank release
       while a section is open in cut-through
     - ``CNT_DROP_STALE`` counts what the framer drops, the rest is in
       order. The lane port ends the open section with ``lp_bytes`` 0 and
       ``lp_last`` 1
     - R8, R21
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
   * - ``+test=cutthrough``
     - A long low-class section in cut-through on one lane and complete
       high-class sections on another
     - The high-class packets leave before the low-class packet
     - R3
   * - ``+test=slice_change``
     - Rewrites a slice entry at the strobe of slot N+2 after the last slot N
       that maps it, with traffic on other slices
     - Packets before use the old entry and packets after the new one.
       ``SLICE_READ`` returns the new entry
     - R10

Where the outcome depends on timing within a window that the interface
specification leaves free (a message ending next to a strobe, a PRB next to a
bank release), the testbench accepts either outcome and checks that the
counters agree with the one that happened.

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

What is not covered
-------------------

- The exact interleaving of packets across lanes and classes is checked only
  as the order within each class and lane, plus the property that
  ``+test=cutthrough`` checks.
- The model does not predict stale drops. The testbench accepts a missing
  section only when ``CNT_DROP_STALE`` accounts for it.
- A read that meets a write of the same slice entry has undefined data, so no
  run makes them meet.
- ``ecpriSeqid`` is not counted per eAxC (row R22), so nothing checks O-RAN
  sequence numbering.
- SRAM timing and power rest on typical-only views, so the timing and IR
  figures that include them are estimates.
- The activity for power comes from the peak workload only.
