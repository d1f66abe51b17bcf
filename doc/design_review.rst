Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and worked concrete cases through it. Each row keeps the failing case, its
severity, the fix now in the design or the reason for none, and the testbench
run or sign-off item that covers it. A row is closed when that run exists and
passes. The status below is that of the runs on the commit named in the
README.

Rows R1 to R17 came from the first review of the plan. Rows R18 to R22 came
from a second pass over the bank release, the slot stamp and the egress. Row
R23 came from the coverage work on the C-plane parser. Rows S1 to S3 cover the
sequence numbers that close R22. Rows T1 to T6 came from a review of the
balanced scan chains after release 1.1 (runs 13 to 18), which release 1.2
signs off (run 20); rows T1 and T2 close with release 1.4 (run 25).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 17 5

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Lane latency over 12 cycles. With PRBs packed densely, a staging word held the end of PRB p and the start of PRB p+1, so PRB p waited for p+1 (12 to 15 cycles back-to-back, without bound if the FFT paused). A one-PRB section also waited for the next PRB's field before it could close.
     - high
     - One PRB per staging word with its byte count on ``lp_*``, and the framer packs at a running byte offset. The map lookup runs one PRB ahead. The chain is 9 cycles at 4 columns.
     - The lane testbench's ``+test=latency`` (``FIGURE lane_latency``, 7 cycles at the lane's ports against the lane's goal of 12), including a pause after a section's first PRB, and the top's ``+test=latency`` (8 cycles from the top's IQ ports)
     - closed
   * - R2
     - Sections for slot N still in the immediate list at strobe N were written into slot N+1's bank. A section for slot N with start symbol 10 that arrived after strobe N was dropped, although O-RAN allows it.
     - high
     - List entries carry their slot. Current-slot sections at least two symbols ahead go into the in-use bank in idle lookup cycles, and the strobe first finishes the slot just begun.
     - ``+test=strobe``
     - closed
   * - R3
     - A low-class section in cut-through held the only mover, so a complete high-class section on another lane waited about 155 cycles with the port idle.
     - high
     - One mover per class queue. A cut-through section holds only its own class's mover.
     - ``+test=cutthrough``
     - closed
   * - R4
     - Map banks were not cleared after reset or MBIST. At power-up or after a core reset in mid-traffic, random or March data in the next slot's bank sent PRBs out under wrong slices.
     - high
     - A flag per bank, cleared by reset and at the end of MBIST and set by the expander's clear. IQ for a bank that is not ready is dropped and counted.
     - ``+test=core_reset`` (reset in mid-traffic, and MBIST followed by traffic), checking that no packet carries an unmapped PRB
     - closed
   * - R5
     - A core reset alone let ports transfer. Registered ``cp_tready`` and ``iqN_ready`` took one or two beats after the reset asserted, ``up_tvalid`` dropped in mid-packet, and reset pass-through flops corrupted the downlink.
     - medium
     - Ready and valid forced low by the asynchronously asserted reset, which the lanes get too. A packet in flight is cut and the MAC drops it. The pass-through has no reset.
     - ``+test=core_reset`` with assertions on every port and on ``dl_east``; the asynchronous reset form that gates the ports is timed at the top in runs 7 and 8, where its generator stands over the middle channel
     - closed
   * - R6
     - A core reset against a register access ended either way. A short reset pulse was missed by ``clk_reg``, or a write was both flagged and applied.
     - medium
     - Core reset stretched to four ``clk_reg`` periods. The register-domain flag runs from the asynchronous assertion to the synchronized release, and the bridge's core half takes only a fresh request.
     - ``+test=core_reset`` and ``+test=reg_reset``, with an access in flight and one in the first cycle after each reset ends; the reset and bridge crossings are listed and checked by the top sign-offs of runs 7 and 8
     - closed
   * - R7
     - A ``max_prb`` above the class queue's capacity deadlocked the egress, because a 273-PRB section never fits 4 KB.
     - medium
     - ``max_prb`` saturates at 64, one PRB a queue word in 128 words.
     - ``+test=regs`` (a write of 273 reads 64) and ``+test=saturate`` at ``max_prb`` 64
     - closed
   * - R8
     - Only the slot parity travelled with the data, so after long U-plane back-pressure the framer put slot N+2's ID on slot N's data.
     - medium
     - The full slot ID is stamped at the lane input and carried. Sections more than one slot old are dropped and counted.
     - ``+test=backpressure``, holding ``up_tready`` low for more than a slot
     - closed
   * - R9
     - Merged U-plane sections had no valid sectionId, since 16 C-plane sections could become one U-plane section.
     - medium
     - The sectionId is the slice's own, from the slice table, as the interface specification states.
     - Every run, comparing each packet header with the model. ``+test=traffic`` first
     - closed
   * - R10
     - "Change a slice entry only while unused" failed. Slot N's last symbol is framed during slot N+1, and a read can meet the write in the two-clock RAM.
     - medium
     - An entry may change from the strobe of slot N+2 on, where N is the last slot that maps it.
     - ``+test=slice_change``, rewriting an entry at that boundary
     - closed
   * - R11
     - Single-port staging reads and writes collided (18 accesses in 14 cycles), and the egress fit at 4 PRBs a section had no margin (99.75%).
     - medium
     - Packer writes first, with gaps allowed on ``lp_*``. The fit is stated for sections of 5 PRBs or more (95.7%).
     - ``+test=workload`` (``FIGURE full_load_pct``, goal 100); runs 7 and 8 repeat it in both sign-off runs (89.3%)
     - closed
   * - R12
     - Dead cycles between sections on the move from lane to queue. A grant round trip of 3 to 4 cycles per section put full load at 120 to 160%.
     - medium
     - The head section's length is on ``lp_*`` and the next grant is issued before the current section's last PRB, leaving at most one dead cycle.
     - ``+test=workload``; runs 7 and 8 repeat it in both sign-off runs
     - closed
   * - R13
     - Overload with single-PRB sections of changing slices was given as 2.3 times the port (it is 1.59), and the resulting loss of slot data at the bank release was not stated.
     - medium
     - Figure corrected. The specification states the drop and its counter.
     - ``+test=overload``, checking the counters
     - closed
   * - R14
     - The lane's IR run fed at all of its M6 straps treated them as ideal, so the drop along M6 between the top's M7 landings (about 0.5% at 25 um) was in neither analysis.
     - medium
     - The lane's IR run is fed only at the M7 landing sites, and the landing pitch is derived in the design.
     - Lane sign-off ``ir`` with those sources; run 8 lane sign-off, fed every 2.5 um a rail: 0.51% (VDD) and 0.54% (VSS) at the descriptor macro, against 0.6%
     - closed
   * - R15
     - The power estimate left the top almost nothing (16 mW against 15 mW of its SRAMs alone).
     - low
     - Estimate per level: 46 mW a lane and 29 mW for the top, 213 mW in all.
     - Sign-off ``power`` at both levels; run 8: 51.2 mW a lane and 298 mW for the die, of which 93 mW outside the lanes (79 mW in the ten register files), against 29 mW estimated; run 21: 56.3 mW a lane from the lane testbench's peak workload and 337.7 mW for the die
     - open
   * - R16
     - The cell column read as a ceiling of 44,000 when ``cells`` was taken as the estimate.
     - low
     - The design states that ``cells`` in the limits is twice the estimate and that the size check allows 1.5 times it.
     - Sign-off ``size``; run 28: lane 14,330 and top 57,465 cells at synthesis (the top over its estimate by the message store, design notes section "Sign-off levels"), against estimates of 14,500 and 45,000 and a size check of 43,500 and 135,000
     - closed
   * - R17
     - Utilization measured as standard cells over the core outside the macros disagrees with sign-off's ``utilisation_pct``, which counts the macros.
     - medium
     - None. The macros are about half of a lane, so their share says nothing of cell density. The design defines the figure, our script measures it, and the sign-off figure is recorded beside it.
     - Utilization check in CI, tried once on a bad input; run 8: 53.8% at the lane floorplan, the row count nearest to 54%
     - closed
   * - R18
     - IQ of slot N-1 that came after its bank's release was looked up in the same bank, now partly filled for slot N+1, and went out under slot N+1's slices.
     - high
     - A bank is opened to lookups only after its own slot's strobe, once the expander has finished the entries before it, with a separate filled flag for the expander. Both flags serve a bank in all four lanes, so both carriers' banks are released together. IQ for a bank that is not open is dropped and counted.
     - ``+test=strobe``; every release timed at the lanes' pins by the bank checker (``make bank-check``)
     - closed
   * - R19
     - With every slice in one class at full load, one mover has to read all four lanes, but a lane that is compressing gives it at most two PRBs in three cycles (up to 119% of the period).
     - medium
     - None needed on the design as built: the mover reads about 0.83 PRB a cycle, not the 2/3 of the bound. The one-class probe measures 95.4% of the period with the peak workload's sections, nothing dropped.
     - ``make probes`` (``+probe=one_class``, ``FIGURE one_class_load_pct``)
     - closed
   * - R20
     - IQ that arrived after the next slot strobe was stamped with the new current slot ID and then dropped as stale or sent with the wrong slot.
     - medium
     - The lane stamps the current slot ID when ``iq_slot`` matches the current parity, and the previous slot ID otherwise.
     - ``+test=strobe``
     - closed
   * - R21
     - A section open when its bank was released never received its last PRB, so its length never became final and the section held its class's mover for good.
     - high
     - The section is closed at its last staged PRB with its true count, and the lane port ends it with a beat of ``lp_bytes`` 0 and ``lp_last`` 1 if its last PRB has already gone, as it does for a section that an early ``iq_first`` closes.
     - ``+test=cutthrough`` (a section cut at its bank release); the lane testbench's ``+test=cut_prb`` (a section closed by an early ``iq_first`` after its last PRB has gone)
     - closed
   * - R22
     - O-RAN counts ``ecpriSeqid`` per eAxC. The block sends 8,192 eAxCs and has no counter for them.
     - medium
     - Byte 24 counts per slice entry, carrier and antenna in two 256x128 sequence memories of their own (interface, section "Sequence numbers"). Before that it was sent as 0.
     - Every run, checking each packet's number against the last of its key; ``+test=saturate`` (back-to-back packets of one eAxC and of one word, wrapping past 255), ``+test=core_reset`` and ``+test=regs`` (counts from 0). Eleven of the twelve runs fail on byte 24 sent as 0
     - closed
   * - R23
     - A C-plane message for slot N+1 whose first sections arrive before strobe N and whose ``cp_tlast`` comes after the pending scan of N (``cp_tvalid`` low in between) is filed by its first section as pending, misses the scan and is dropped as late. The interface classifies it when ``cp_tlast`` is accepted, as immediate.
     - medium
     - The parser classifies each message at ``cp_tlast``, against a copy of the slot and symbol that the timing unit freezes from the edge that takes that beat. It holds every section of the message in its message store until then, so no strobe can split a message and nothing of it takes effect before its end, and then moves the sections into the store of their class.
     - ``make probes`` (``+probe=message_strobe``, 0 of 160 PRBs lost) and ``+test=strobe`` (a message paused across strobe and scan that turns immediate, one paused across a symbol strobe that turns late, messages cut short after up to 50 sections, messages late at ``cp_tlast`` and one immediate at ``cp_tlast`` with the pending queue full)
     - closed
   * - S1
     - A prepared low section that a high one pre-empted before its header started had already taken its number, so its receiver saw one packet lost.
     - high
     - The count is read when the section is prepared and held with it, and the incremented word is written back only when the framer takes the descriptor. A pre-empted section is read again when it is prepared again.
     - ``+test=cutthrough`` (pre-emption case: the port held while a 64-PRB low packet goes out, a high section released after the next low one is complete)
     - closed
   * - S2
     - A numbered packet dropped as stale at the port leaves its number unused.
     - medium
     - A section takes its number when its descriptor is taken, so a packet dropped as stale at the port leaves a gap. That is right, because the packet is lost. Sections dropped earlier take no number.
     - ``+test=backpressure`` (stale drops with every stale eAxC sent again, gaps per eAxC equal to its stale drops and in total to ``CNT_DROP_STALE``)
     - closed
   * - S3
     - Counts belong to the slice entry, not to the value of ``eAxC[15:7]``, so a value moved between entries shows one jump at its receiver.
     - low
     - The interface specification states the software rule, one value on one entry while it is in use (sections "Sequence numbers" and "Rules for software and the FFT"), and the integration notes repeat it (section "Rules for software").
     - ``+test=slice_change`` (an entry in use rewritten with a new ``eAxC[15:7]``, its count going on under it)
     - closed
   * - T1
     - The ECO stage's hold trim estimates the delay it takes away from the earlier of the rise and fall arrivals, and compares it with the worse edge's slack. A buffer with 15 ps rise and 11 ps fall delay, on an end with 27 ps of rise hold, is estimated to leave 15 ps and really leaves 12 ps. Run 18 shows it: sign-off reads ``tim_frame[4]`` at +13.2 ps against the 15.1 ps estimated.
     - medium
     - The trim takes each edge's loss from that edge's slack and keeps the worse of the two, and its log names the end of the worst hold path through each buffer it takes off. On run 17's route (run 19) it keeps the buffer that the old estimate gave 15.1 ps on ``tim_frame[4]``, and takes off 33 of 59 buffers where run 18 took off 34.
     - Sign-off hold at FF on every end behind a removed buffer at least 15 ps (the ECO log lists them). At run 20, 18 of the 19 ends had +15.0 to +28.0 ps and ``u_ingress.u_parser.buffer[0][64]`` had +14.1 ps, estimated at 16.5 ps. Since release 1.4 the ECO stage times every such end again on extracted wires and puts a buffer back where one reads under the floor, and ``make trim-ends`` holds each end to the floor at sign-off, at its worst FF hold over the three modes, with a 1 ns floor that must fail. Run 25 (release 1.4): 34 ends behind 35 buffers, the worst +19.8 ps at ``u_ingress.u_timing.in_slot[1]`` (the ECO's estimate 19.0 ps)
     - closed
   * - T2
     - ``scan_en`` is held at 0 by case analysis in ``func`` and ``mbist`` and at 1 in ``shift``, so its paths to the scan enable pins of 15,168 top flops and the four lanes are never timed in any mode.
     - low
     - Release 1.4 times ``scan_en`` in ``shift`` as an input with the tester's budget (top 4 ns, its latest arrival from ``clk_core``; lane 5 ns). Placement plans its tree, five stages to every pin, and keeps it from the mission-mode repairs, and each hold repair of the layout reads a file that frees ``scan_en`` with its earliest arrival, so hold on its paths is repaired in the flow. The lane's timing model carries its arcs. (Run 19 had freed it in ``shift`` alone: +0.4 ps at the top and +6.7 ps in the lane, as no flow step repaired hold on it.)
     - Sign-off ``slack`` in ``shift`` with paths from ``scan_en``, and ``make scan-enable-hold`` against each level's hold of release 1.2 (lane 16.2 ps, top 8.6 ps), in the sign-off, under the hand-off's ``shift`` constraints and in flat timing. Run 25 (release 1.4): lane +111.4 / +111.0 ps, top +118.9 / +119.7 ps, flat +116.3 ps; the scan flush of all 31 chains passes
     - closed
   * - T3
     - The restitch after the clock tree keeps each chain's ports but can pick new first and last flops, which are the registers of the scan ports' paths. Their clock arrival against the mean was not checked, as runs 17 and 18 ran only the slack and electrical checks.
     - low
     - None needed if the check passes. Else choose each chain's end flops within the allowed spread of the mean arrival.
     - Sign-off ``clocks`` on the routed top: passes at run 20, with every port register within 15.2 ps of the mean arrival in ``shift`` (SS, bound 500 ps) and 13.0 ps in ``func`` (bound 40.7 ps)
     - closed
   * - T4
     - The lane's ``shift`` constraints allow 4 ns outside on every port, and the top allows the tester 4 ns at its own ports. The IQ and scan ports run from the top's pins to the lane's with no register between, so the two budgets add to more than the 10 ns period (``scan_in[0]`` crosses 122 um of the top).
     - low
     - The lane's ``shift`` constraints keep 5 ns outside on its IQ, scan and daisy-chain ports: the tester's 4 ns and 1 ns for the top's wires and buffers. Its other ports keep 4 ns, as a register of the top stands between them and the tester. The integration notes give the budgets.
     - ``make flat-timing`` in ``shift`` (passes at run 20, +718.3 ps at SS); the lane's sign-off ``slack`` in ``shift`` with the new budget (passes at run 20, +864.7 ps at SS)
     - closed
   * - T5
     - The documents disagreed with the constraints: the lane's registered-port budget given as 407 ps against 450 ps, the lane's IQ budget as 325 ps and a little against 450 ps, the register chain's scan port missing from the interface's ``clk_reg`` ports and port budgets, and about 520 north-edge pins against 539.
     - low
     - The design document, the interface and the integration notes now give the constraints' figures.
     - Reading against ``constraints/``
     - closed
   * - T6
     - The run records of runs 13 and 18 gave hold-buffer counts of one repair pass in the text and of two in the tables, and said that the restitch keeps each chain's end flops.
     - low
     - The records give both counts and say that the end flops can change.
     - Reading against the logs
     - closed
