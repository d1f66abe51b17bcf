Interface
=========

Ondatra-ULFH takes frequency-domain IQ for 128 uplink streams from the FFT,
tags every PRB with the slice that the C-plane assigned to it, compresses it
with block floating point and sends it to the fronthaul MAC as one eCPRI
packet per section, with the slice's VLAN tag and eAxC. This document gives
what is seen at its ports and registers.

Ondatra-ULFH is seen from outside through six port groups on ``clk_core``, the
register port on ``clk_reg``, the downlink pass-through and the test ports.
All multi-byte fields on the wire are big-endian. On every byte-wide bus, byte
``i`` of a beat is carried on bits ``[8i+7:8i]`` and byte 0 is the first on the
wire.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1228.8 MHz (813.8 ps)
   * - ``clk_reg``
     - in
     - 1
     -
     - Register clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - Register reset, active low, asserted asynchronously
   * - ``iqN_data`` (N = 0..3)
     - in
     - 128
     - core
     - Four REs, RE ``k`` on ``[32k+31:32k]``, I in the upper and Q in the lower 16 bits, two's complement
   * - ``iqN_valid``
     - in
     - 1
     - core
     - Beat valid
   * - ``iqN_first``
     - in
     - 1
     - core
     - First beat of a stream-symbol (PRB 0, beat 0)
   * - ``iqN_stream``
     - in
     - 5
     - core
     - Stream within the lane (antenna ``32(N mod 2) + stream`` of carrier ``N/2``)
   * - ``iqN_symbol``
     - in
     - 4
     - core
     - Symbol 0 to 13
   * - ``iqN_slot``
     - in
     - 1
     - core
     - Slot parity (``tim_slot[0]`` of the slot the IQ belongs to)
   * - ``iqN_ready``
     - out
     - 1
     - core
     - Lane accepts the beat
   * - ``cp_tdata``
     - in
     - 64
     - core
     - C-plane AXI4-Stream data
   * - ``cp_tkeep``
     - in
     - 8
     - core
     - Byte enables, contiguous from byte 0
   * - ``cp_tvalid``, ``cp_tlast``
     - in
     - 1
     - core
     -
   * - ``cp_tready``
     - out
     - 1
     - core
     -
   * - ``up_tdata``
     - out
     - 256
     - core
     - U-plane AXI4-Stream data
   * - ``up_tkeep``
     - out
     - 32
     - core
     - Byte enables, all ones except on the last beat, contiguous from byte 0
   * - ``up_tvalid``, ``up_tlast``
     - out
     - 1
     - core
     -
   * - ``up_tready``
     - in
     - 1
     - core
     -
   * - ``dl_west``
     - in
     - 272
     - core
     - Downlink beamformer bus, entering on the west edge
   * - ``dl_east``
     - out
     - 272
     - core
     - The same bus four cycles later, leaving on the east edge
   * - ``tim_strobe``
     - in
     - 1
     - core
     - One-cycle pulse at the start of every symbol
   * - ``tim_frame``, ``tim_subframe``, ``tim_slot``, ``tim_symbol``
     - in
     - 8, 4, 6, 4
     - core
     - The symbol that begins with the strobe, read only in the cycle in which ``tim_strobe`` is 1. Numerology 1: two slots a subframe
   * - ``reg_req``, ``reg_we``
     - in
     - 1
     - reg
     - Request, held until ``reg_ack``; write when ``reg_we`` is 1
   * - ``reg_addr``
     - in
     - 16
     - reg
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - reg
     -
   * - ``reg_ack``
     - out
     - 1
     - reg
     - One-cycle pulse that ends the access
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - Read data, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     - shift
     - Scan enable: 1 shifts the chains, 0 captures. Under a scan test it
       switches on the shift clock, within the tester's budget; 0 otherwise
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode (clock gates open, resets from their ports)
   * - ``scan_in``
     - in
     - 37
     - shift
     - Chains 0 to 15 are lane ``L`` chains ``4L`` to ``4L+3``, 16 to 35 the top's core chains from west to east, 36 its register chain
   * - ``scan_out``
     - out
     - 37
     - shift
     - In the RTL these are tied to 0; the chains are stitched in the layout

Port timing
-----------

Every port is timed to ``clk_core`` except the register port and bit 30 of
``scan_in`` and ``scan_out`` (the register chain), which are timed to
``clk_reg``. The budgets below are the external delay that the block must
allow at the slow corner. Ready signals take the budget of the bus they belong
to.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``iqN_*``
     - 325 ps
     - 325 ps (``iqN_ready``)
   * - ``cp_*``
     - 370 ps
     - 370 ps (``cp_tready``)
   * - ``up_*``
     - 370 ps (``up_tready``)
     - 370 ps
   * - ``dl_west``, ``dl_east``
     - 410 ps
     - 410 ps
   * - ``tim_*``
     - 440 ps
     -
   * - ``reg_*``
     - 4 ns
     - 4 ns
   * - ``scan_in``, ``scan_out`` bits 0 to 29
     - 200 ps
     - 200 ps
   * - ``scan_in``, ``scan_out`` bit 30
     - 5 ns
     - 5 ns

For timing, every input, the clocks included, is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. The budgets apply in modes
``func`` and ``mbist``. In scan shift both clocks run at 10 ns and every port,
the scan ports included, takes 4 ns.

Slot timing
-----------

The radio runs numerology 1. A frame has 10 subframes of 2 slots, a slot has
14 symbols and lasts 0.5 ms, that is 614,400 core cycles, and a symbol period
is about 43,886 cycles. ``tim_strobe`` is a one-cycle pulse at the start of
every symbol, with ``tim_frame``, ``tim_subframe``, ``tim_slot`` and
``tim_symbol`` naming the symbol that begins. A strobe with ``tim_symbol`` 0
is a slot strobe. The values must follow the numerology: ``tim_slot`` is 0 or
1, ``tim_subframe`` 0 to 9, and consecutive strobes name consecutive symbols.

The block keeps three slot names, each as an 18-bit slot ID
``{frame[7:0], subframe[3:0], slot[5:0]}``:

- The current slot is the one named by the last slot strobe. Its bank is
  ``tim_slot[0]`` of that strobe, which we call the slot parity.
- The coming slot is the one after it. The previous slot is the one before
  it (``tm_prev_slot_id``). Both are computed from the current slot, with the
  frame number wrapping from 255 to 0.
- The current symbol is ``tim_symbol`` of the last strobe.

Slots are ordered by the slot index ``20 frame + 2 subframe + slot``, taken
modulo 5,120. The distance ``d`` from the current slot to slot ``T`` is
``(index(T) - index(current)) mod 5120``. A slot with ``d`` 0 is current, 1
is coming, 2 to 2,559 lies in the future, and 2,560 to 5,119 in the past.

After a core reset no slot is current until the first slot strobe. A strobe
takes effect in the cycle after the one in which ``tim_strobe`` is 1.

The block does not measure the strobe spacing. A testbench may shorten the
symbol period if the stimulus still meets the rules in `Rules for software and
the FFT`_.

C-plane messages
----------------

The parser accepts an Ethernet frame (without FCS) on ``cp_*``, one message a
packet, ended by ``cp_tlast``.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Accepted value
   * - 0 to 11
     - Destination and source MAC
     - any
   * - 12 to 13
     - TPID
     - ``0x8100``
   * - 14 to 15
     - TCI
     - any
   * - 16 to 17
     - EtherType
     - ``0xAEFE``
   * - 18
     - eCPRI revision and flags
     - upper nibble 1
   * - 19
     - eCPRI message type
     - 2 (real-time control)
   * - 20 to 21
     - eCPRI payload size
     - not checked
   * - 22 to 23
     - ecpriRtcid (eAxC)
     - carrier in CC_ID, slice in band sector
   * - 24 to 25
     - ecpriSeqid
     - not checked
   * - 26
     - dataDirection [7], payloadVersion [6:4], filterIndex [3:0]
     - dataDirection 0 (uplink)
   * - 27
     - frameId
     -
   * - 28 to 29
     - subframeId [15:12], slotId [11:6], startSymbolId [5:0]
     -
   * - 30
     - numberOfSections
     - 1 to 255
   * - 31
     - sectionType
     - 1
   * - 32 to 33
     - udCompHdr, reserved
     - not checked
   * - 34 + 8s to 41 + 8s
     - Section ``s``: sectionId [63:52], rb [51], symInc [50], startPrbc [49:40], numPrbc [39:32], reMask [31:20], numSymbol [19:16], ef [15], beamId [14:0]
     - numPrbc 0 means all PRBs from startPrbc to 272

A message that fails a check, or ends before its last section, is dropped
whole and counted in ``CNT_DROP_BAD``. rb, symInc, reMask, ef and beamId are
ignored. A section covers PRBs ``startPrbc`` to ``startPrbc + numPrbc - 1``
(clipped at 272) of symbols ``startSymbolId`` to ``startSymbolId + numSymbol
- 1`` (clipped at 13) of the message's slot.

A message with ``subframeId`` above 9, ``slotId`` above 1 or
``startSymbolId`` above 13 also fails the checks. Bytes after the last
section, such as Ethernet padding, are ignored.

Section classes
---------------

Every section of an accepted message is classified once, against the slot and
symbol that are current in the cycle in which the message's ``cp_tlast`` beat
is accepted. A strobe in that same cycle does not count yet. The section's
target slot is the message's ``frameId``, ``subframeId`` and ``slotId``, and
its distance ``d`` is taken as in `Slot timing`_.

.. list-table::
   :header-rows: 1

   * - Target slot
     - Class
     - Outcome
   * - Coming (``d`` = 1)
     - Immediate
     - Appended to the coming slot's immediate list, written into its bank
   * - Current (``d`` = 0), ``startSymbolId`` at least current symbol + 2
     - Immediate
     - Appended to the current slot's immediate list, written into its bank
   * - Current, ``startSymbolId`` less than current symbol + 2
     - Late
     - Dropped, ``CNT_DROP_LATE``
   * - Future (``d`` 2 to 2,559)
     - Pending
     - Appended to the pending queue, or dropped and counted in ``CNT_DROP_FULL`` if it holds 128 sections
   * - Past (``d`` 2,560 and above), or no current slot yet
     - Late
     - Dropped, ``CNT_DROP_LATE``

The immediate lists and the pending queue follow the type 1 and type 2 units
of Slice Agent: Identifying and Isolating Slices in Shared Open Radio Unit
(section "Scheduling data processing"). The parser keeps every section of a
message, up to 255, until the message's last beat has passed the checks and
the message is classified. A message that fails a check, ends early or is
late therefore leaves nothing in either store. The parser then moves the
sections in order, one a cycle, into the store of their class. There are two
immediate lists, one for the slots of each parity, each a first-in first-out
list of 16 sections. The pending queue holds up to 128 sections in arrival
order. It never holds the parser back when full, because a section that finds
it full is dropped.

The parser holds ``cp_tready`` low while the immediate list that it moves
into is full and while a pending message waits for a scan (step 4 below).
While an immediate message moves, or a pending one waits for a scan, it takes
at most the first five beats of the next message, so the next message's
``cp_tlast`` is accepted only after the move has ended. While a pending
message moves into the queue, the next message's beats are taken, and its
last beat waits for the end of that move, one cycle a section.

At every slot strobe the expander works through these steps in order:

1. It writes the entries of both immediate lists, each list in order and each
   entry into the bank of its own slot, until each list is empty or its head
   is an entry for the coming slot.
2. Once every map write has reached the lanes, it opens the current slot's
   bank if that bank is filled for the current slot.
3. It waits until all four lanes report the coming slot's bank idle, or until
   the second symbol strobe counted from step 2, which is the strobe of
   symbol 2 when step 1 ends within symbol 0. The second case is a time-out,
   counted in ``CNT_MAP_TIMEOUT`` once for each carrier whose two lanes have
   not both reported the bank idle. It then releases the bank in all four
   lanes, clears its 252 words and sets its filled flag. A bank that is not
   open is released at once, without a count.
4. It scans the pending queue once. Every entry in the queue when the scan
   starts is read in queue order. An entry for the coming slot is written
   into its bank and leaves the queue, an entry for a later slot is written
   back to the tail, and an entry for the current or a past slot is dropped
   and counted in ``CNT_DROP_LATE``. The scan starts only once every section
   of each accepted pending message is in the queue. The parser does not
   append to the queue while the scan runs, and holds ``cp_tready`` low if it
   has to wait.
5. It goes on with the immediate lists. Entries for the coming slot are
   written only after the scan, so they follow the pending entries for the
   same slot.

Both carriers share the release, because one filled and one open flag serve a
bank in all four lanes (see `Map banks`_). A carrier whose lanes report the
bank idle early keeps it open until the other carrier's lanes do or the bank
times out. This costs nothing, since by the rules in `Rules for software and
the FFT`_ those lanes take no more IQ of that slot.

The current slot's list goes first in every step but step 2. Its next entry
is written as soon as the section or clear under way has ended, during the
release wait, the clear and the scan as well. After a slot strobe that comes
while the release, clear or scan of the slot before is still under way, the
new current slot's list waits until that scan has ended, because it can hold
entries of the slot being scanned. The other list is written in order between
strobes and in steps 1 and 3. Its entries for the coming slot wait until that
slot's bank is filled and scanned, and the entries behind them wait too. An
entry whose bank is neither open nor filled when its turn comes, as in the
first slot after a core reset, is dropped and counted in ``CNT_DROP_LATE``.

The parser reads the slice entry of each message, the band sector of its
``ecpriRtcid``. If it is not valid, every section of the message is dropped
and counted in ``CNT_DROP_SLICE``, whatever its class, and takes no place in
the immediate lists or the pending queue. Otherwise the field ``{1, class,
slice}`` of each section is written for each of its PRB-symbols into the bank
of its slot, in both lanes of its carrier (``CC_ID``). The DU port and ``RU_Port_ID`` of a
C-plane message are ignored, because every stream of a carrier shares its map.

A section that covers no PRB-symbol (``startPrbc`` above 272, or
``numSymbol`` 0) is accepted and counted but writes nothing. It takes no
place in either store and is counted in no drop counter but
``CNT_DROP_SLICE``, also when it is late. Where two sections for one slot
cover the same PRB-symbol, the field of the one accepted last is kept. The pending queue keeps arrival order, and its entries for a slot
are always written before the immediate-list entries for that slot, so this
holds across both classes.

Map banks
---------

Each lane has two map banks of 256 words of 16 fields. Bank ``b`` serves the
slots whose parity is ``b``. The field of PRB ``p`` of symbol ``s`` is field
``p mod 16`` of word ``18 s + p div 16``. A field is ``{valid, class,
slice[5:0]}``, and a cleared field is 0 (not valid).

The top keeps two flags for each bank, shared by both carriers, and drives all
four lanes alike.

.. list-table::
   :header-rows: 1

   * - Flag
     - Set
     - Cleared
   * - filled
     - When the expander has cleared the bank for the coming slot
     - When the bank is released, by a core reset and in MBIST
   * - open (``mw_open``)
     - In step 2 after the strobe of the bank's own slot, if the bank is filled
     - When the bank is released, by a core reset and in MBIST

A bank is therefore opened to lane lookups only after its own slot's strobe,
while the expander can fill it during the slot before. During slot ``N`` both
banks are normally open, the bank of slot ``N`` for its IQ and the bank of
slot ``N - 1`` for IQ that the FFT still delivers, until that bank is
released in step 3 above. A lane reads the bank given by ``iq_slot``. IQ for a
bank that is not open is dropped, and its beats are counted in lane counter 1.
A lane takes the open flag of a stream-symbol's bank at its first beat. A
stream-symbol whose first beat is taken while its bank is not open is dropped
whole, even if the bank opens during it.

A lane reports bank ``b`` idle (``mw_idle``) once it has taken the last beat of
symbol 13 of all 32 of its streams with ``iq_slot`` ``b`` since the bank was
last opened, or since a core reset if it has not been opened since. A core
reset clears the flag and so does the bank's opening. The expander waits for
the flag only on an open bank, so a bank that was never opened is released
without it.

At the pins, with every edge of ``clk_core`` counted, the flags move as
follows:

- ``mw_open`` of the bank of slot ``N`` rises at the sixth edge after the
  edge that samples the slot strobe at the earliest, later if step 1 takes
  longer.
- ``mw_idle`` changes at the second edge after the edge that takes the last
  beat of symbol 13, or that first samples ``mw_open`` of the bank at 1.
- ``mw_open`` of the released bank falls in all four lanes at the same edge,
  the earlier of two. The idle reports give the edge after the later of the
  opening edge of step 2 and the first edge that samples ``mw_idle`` of the
  bank at 1 in all four lanes. The time-out gives the fourth edge after the
  edge that samples ``tim_strobe`` of the second counted strobe, where a
  strobe counts if that edge is at most two edges before the opening edge or
  after it.

The expander writes a field by read, merge under the 16-bit mask and write.
The map write port takes one word update every two cycles. In the open bank
the lane's own lookups come first and map writes use the idle cycles.

IQ input
--------

A stream-symbol is 273 PRBs of 3 beats, 819 beats in PRB order. Beat ``b`` of
PRB ``p`` carries subcarriers ``12p + 4b`` to ``12p + 4b + 3``, RE ``k`` of the
beat on ``iq_data[32k+31:32k]``. ``iq_first`` marks beat 0 of PRB 0.
``iq_stream``, ``iq_symbol`` and ``iq_slot`` are constant over a
stream-symbol. Stream-symbols do not interleave on one lane. A beat is taken
in a cycle with ``iq_valid`` and ``iq_ready`` both 1.

A lane samples ``CTRL`` (``enable``, ``width9`` and ``max_prb``) at the first
beat of every stream-symbol and keeps those values for it. While ``enable``
is 0 the lanes take beats and discard them without counting, and the parser
takes and discards C-plane messages without counting. Software can therefore
change ``CTRL`` at any time, and the change applies from the next
stream-symbol or message.

At its first beat a stream-symbol is stamped with a slot ID. If ``iq_slot``
equals the parity of the current slot, the stamp is the current slot ID,
otherwise it is the previous slot ID. IQ of slot ``N - 1`` that arrives
during slot ``N`` is stamped correctly in this way, and the stamp travels with
every section of the stream-symbol to the framer.

A stream-symbol ends with its 819th beat, the last beat of PRB 272. A beat
taken after it without ``iq_first``, and every beat taken after a core reset
before the first ``iq_first``, is dropped and counted in lane counter 1. A beat
with ``iq_first`` always starts a new stream-symbol. If it comes early, the
open section of the unfinished stream-symbol is closed at its last staged PRB,
and the beats of an unfinished PRB are dropped and counted in lane counter 1.

U-plane sections
----------------

The lane looks up the field of every PRB in the bank given by ``iq_slot``.

- If the bank is not open, or has stopped being open since the
  stream-symbol's first beat, the PRB is dropped and its three beats are
  counted in lane counter 1.
- If the field is not valid, the PRB is discarded and counted in lane
  counter 2.
- Otherwise the PRB is compressed and staged, and counted in lane counter 0.

A section is a run of consecutive staged PRBs of one stream-symbol with one
field, so with one slice and one class. The lane closes the open section, and
counts it in lane counter 3:

- when it holds ``max_prb`` PRBs,
- before a staged PRB with another field,
- before a discarded or dropped PRB,
- after PRB 272, at the end of the stream-symbol,
- when the stream-symbol is cut short by an early ``iq_first``,
- when the bank stops being open while the section is open. It is closed at
  its last staged PRB with its true PRB count.

The last two closes come after the section's last staged PRB. If the lane port
has already sent that PRB without ``lp_last``, it ends the section with one
more beat of ``lp_bytes`` 0 and ``lp_last`` 1. Every other section ends with
``lp_last`` on its last PRB, because the lane knows the field of the next PRB
and the section's count when it stages a PRB.

For example, with ``max_prb`` 52 and a stream-symbol whose PRBs 0 to 15 map
slice 3, 16 to 31 nothing and 32 to 272 slice 5, the lane makes one section of
16 PRBs from PRB 0, then sections of 52, 52, 52, 52 and 33 PRBs from PRB 32,
and discards 16 PRBs.

A lane keeps its sections in the order in which they were opened, and each is
sent as one U-plane packet unless the framer drops it as stale.

Block floating point
--------------------

For each PRB the 24 samples (I and Q of 12 REs) are compressed to ``W`` bits
(``W`` = 9 or 8 by ``CTRL.width9``) with one shared exponent.

- The magnitude of a sample ``x`` is ``x`` if ``x >= 0`` and ``~x`` (that is
  ``-x - 1``) otherwise. ``M`` is the largest magnitude of the PRB.
- The exponent ``e`` is the smallest value in ``0 .. 16 - W`` with
  ``M < 2^(W - 1 + e)``, and ``16 - W`` if none is.
- Each mantissa is ``(x + 2^(e-1)) >>> e`` for ``e > 0`` and ``x`` for
  ``e = 0``, saturated to ``-2^(W-1) .. 2^(W-1) - 1``.

A compressed PRB is one byte ``{4'b0, e[3:0]}`` (udCompParam) followed by the
24 mantissas in the order I0, Q0, I1, Q1 to I11, Q11, each ``W`` bits, most
significant bit first, as one bit string. That is 28 bytes at 9 bits and 25 at
8.

U-plane packets
---------------

Each U-plane packet carries one section: consecutive PRBs of one stream and
symbol with one slice, at most ``max_prb`` of them. A packet of ``n`` PRBs of
``B`` bytes is ``36 + nB`` bytes.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0 to 5
     - Destination MAC
     - ``MAC_DA``
   * - 6 to 11
     - Source MAC
     - ``MAC_SA``
   * - 12 to 13
     - TPID
     - ``0x8100``
   * - 14 to 15
     - TCI
     - ``{PCP, 0, VID}`` of the slice
   * - 16 to 17
     - EtherType
     - ``0xAEFE``
   * - 18
     - eCPRI revision and flags
     - ``0x10``
   * - 19
     - eCPRI message type
     - 0 (IQ data)
   * - 20 to 21
     - eCPRI payload size
     - ``14 + nB``
   * - 22 to 23
     - ecpriPcid (eAxC)
     - ``{slice eAxC[15:7], carrier, antenna[5:0]}``
   * - 24
     - ecpriSeqid sequence number
     - see below
   * - 25
     - E bit and subsequence
     - ``0x80``
   * - 26
     - dataDirection, payloadVersion, filterIndex
     - ``0x10``
   * - 27
     - frameId
     - of the section's slot
   * - 28 to 29
     - subframeId [15:12], slotId [11:6], symbolId [5:0]
     - of the section
   * - 30 to 33
     - sectionId [31:20], rb [19], symInc [18], startPrbu [17:8], numPrbu [7:0]
     - slice's sectionId, 0, 0, first PRB, ``n``
   * - 34
     - udCompHdr
     - ``0x91`` at 9 bits, ``0x81`` at 8 bits
   * - 35
     - reserved
     - 0
   * - 36 onward
     - ``n`` compressed PRBs
     -

The carrier of lane ``L`` is ``L / 2`` and the antenna of its stream ``s`` is
``32 (L mod 2) + s``.

Sequence numbers
~~~~~~~~~~~~~~~~

Byte 24, ``ecpriSeqid``, counts packets separately for each slice entry,
carrier and antenna, which is each eAxC while software keeps the rules in
`Rules for software and the FFT`_. Byte 25 stays ``0x80``: the E bit is 1
and the subsequence 0.

- A section takes its number when the framer takes its descriptor for
  sending. The first packet of a slice entry, carrier and antenna after a
  core reset or after MBIST carries 0, and each later packet of that slice
  entry, carrier and antenna carries the number before it plus one, modulo
  256.
- A core reset and the end of MBIST (``BIST_CTRL.bist_mode`` written to 0)
  set every count to 0. The framer starts no packet until the clear has
  ended, 256 ``clk_core`` cycles after the release or after leaving MBIST.
- A section that a high-class section takes the place of before its header
  starts has not taken a number yet. It takes one when it is sent.
- A packet dropped as stale at the port (see `Egress order`_) has taken its
  number, so the receiver sees one missing number for it. Sections dropped
  earlier (at the lanes, by the pending queue, as empty sections or by
  overload) take no number and leave no gap. For each eAxC, the numbers
  missing at the receiver equal that eAxC's packets counted in
  ``CNT_DROP_STALE``.
- Counts belong to the slice entry (``SLICE_WRITE`` index), not to the value
  of ``eAxC[15:7]`` in it. A change of a slice entry keeps that entry's
  counts, so its packets go on from where they were. If software moves an
  ``eAxC[15:7]`` value to another slice entry, the receiver sees one jump in
  that eAxC's sequence, from the last number of the old entry to the count
  of the new one. If two valid slice entries hold the same ``eAxC[15:7]``,
  the receiver sees two counts interleaved on each of those eAxCs and
  reports packets lost or repeated.

The counts are kept in two 256x128 macros of their own, the sequence memory:
word ``8 slice + 4 carrier + antenna[5:4]`` holds the counts of antennas
``16 antenna[5:4]`` to ``16 antenna[5:4] + 15`` on bits
``[8 antenna[3:0] + 7 : 8 antenna[3:0]]``, and words 0 to 255 lie in
sequence memory 0, 256 to 511 in sequence memory 1. Both have an MBIST engine
like every other macro (``BIST_FAIL`` bits 30 and 31).

Egress order
------------

Every section leaves as one packet, whole, with its PRBs in order.

- Each lane offers its sections in the order in which they were opened. The
  egress takes them from the lane in that order, whatever their class.
- There is one mover per class. Each mover takes, by round robin across the
  lanes, a lane whose head section has its class, and moves that section into
  its class queue. A lane serves one mover at a time.
- The framer starts a packet from the high-class queue whenever that queue
  holds a section with its descriptor, and otherwise from the low-class
  queue. It never pre-empts a packet once started.
- At the start of each packet the framer compares the section's slot stamp
  with the current slot. A section stamped neither with the current nor with
  the previous slot ID is dropped whole and counted in ``CNT_DROP_STALE``.

So, for each class and each lane, packets leave in the order in which the lane
opened the sections. The interleaving across lanes and between the classes
depends on timing, and a testbench compares the sequence of each class and
lane with the model. A low-class section that is still being compressed never
holds back a complete high-class section of another lane, because it holds
only the low-class mover and the framer waits for its descriptor before
starting it.

``up_*`` follows AXI4-Stream. ``up_tvalid`` is held with the beat until
``up_tready`` is 1. Within a packet ``up_tvalid`` stays high from the first to
the last beat unless a core reset cuts the packet. ``up_tkeep`` is all ones
except on the last beat, where it marks the ``(36 + nB) mod 32`` valid bytes
(all 32 if that is 0). ``CNT_UP_PACKETS`` counts packets whose last beat has
been taken.

When the egress is idle (queues empty, ``up_tready`` high), the first beat of
a single-PRB section's packet is offered on ``up_*`` exactly 12 cycles after
the cycle in which the section's only beat (``lp_valid`` with ``lp_last``) is
at the lane's ``lp_*`` pins. The testbench takes these 12 cycles off its
port-to-port figure to measure the lane latency.

Register port
-------------

The register port is a request and acknowledge port on ``clk_reg``.

1. The master raises ``reg_req`` with ``reg_addr``, ``reg_we`` and, for a
   write, ``reg_wdata``, and holds all of them until ``reg_ack``.
2. The block pulses ``reg_ack`` for one cycle. For a read, ``reg_rdata`` is
   valid in that cycle and is 0 at other times.
3. The master lowers ``reg_req`` in the cycle after ``reg_ack`` and keeps it
   low for at least one cycle before the next request.

Counting the cycle in which ``reg_req`` rises as the first, ``reg_ack`` is 1
by the fourth cycle for a register-domain address (``0x0000`` to ``0x00FF``)
and by the sixteenth for a core address. A write has taken effect when it is acknowledged, so accesses are ordered as the
master issues them. A read of ``SLICE_WRITE`` or of an unmapped address
returns 0.

Register map
------------

``reg_addr`` is a word address. Registers at ``0x0000`` to ``0x00FF`` live in
the register domain. All others live in the core domain and are reached
through the handshake bridge. An unmapped address acknowledges with read
data 0 and ignores writes. Bits outside the listed fields read 0 and ignore
writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x554C4648``
     -
   * - ``0x0001``
     - ``REG_STATUS``
     - RO, W1C
     - 0
     - [0] ``core_reset_hit``: a core register was accessed during a core reset (write 1 to clear). [1] ``core_in_reset`` (live)
   * - ``0x0002``
     - ``CAPS``
     - RO
     - ``0x0000_0004``
     - [3:0] compressor columns of the lanes (REs a cycle)
   * - ``0x0010``
     - ``SLICE_DATA0``
     - RW
     - 0
     - Slice entry bits [31:0]
   * - ``0x0011``
     - ``SLICE_DATA1``
     - RW
     - 0
     - Slice entry bits [63:32]
   * - ``0x0012``
     - ``SLICE_WRITE``
     - WO
     -
     - Writing ``i`` (bits [5:0]) stores ``{SLICE_DATA1, SLICE_DATA0}`` as slice ``i``
   * - ``0x0100``
     - ``CTRL``
     - RW
     - ``0x0000_3402``
     - [0] ``enable``. [1] ``width9`` (1: 9-bit, 0: 8-bit mantissas). [16:8] ``max_prb``; a write above 64 stores 64 (273 reads back as 64) and a write of 0 stores 1
   * - ``0x0101``
     - ``MAC_DA_HI``
     - RW
     - 0
     - Destination MAC bits [47:32] on [15:0]
   * - ``0x0102``
     - ``MAC_DA_LO``
     - RW
     - 0
     - Destination MAC bits [31:0]
   * - ``0x0103``
     - ``MAC_SA_HI``
     - RW
     - 0
     - Source MAC bits [47:32] on [15:0]
   * - ``0x0104``
     - ``MAC_SA_LO``
     - RW
     - 0
     - Source MAC bits [31:0]
   * - ``0x0108``
     - ``BIST_CTRL``
     - RW
     - 0
     - [0] ``bist_mode``: every macro is driven by its engine. [1] ``start``: write 1 to start all engines; reads 0
   * - ``0x0109``
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] busy. [1] done. [2] fail (any macro)
   * - ``0x010A``
     - ``BIST_FAIL``
     - RO
     - 0
     - Fail per macro: [0] pending queue, [8:1] class queues (high 0 to 3, low 0 to 3), [9] slice table, [14+5L:10+5L] lane ``L`` in the order of ``bist_fail``, [30] sequence memory 0, [31] sequence memory 1
   * - ``0x0180``
     - ``CNT_CP_MSGS``
     - RO
     - 0
     - C-plane messages accepted
   * - ``0x0181``
     - ``CNT_CP_SECTIONS``
     - RO
     - 0
     - Sections accepted
   * - ``0x0182``
     - ``CNT_DROP_LATE``
     - RO
     - 0
     - Sections dropped as late
   * - ``0x0183``
     - ``CNT_DROP_FULL``
     - RO
     - 0
     - Sections dropped because the pending queue was full
   * - ``0x0184``
     - ``CNT_DROP_BAD``
     - RO
     - 0
     - Messages dropped by the parser's filters
   * - ``0x0185``
     - ``CNT_DROP_SLICE``
     - RO
     - 0
     - Sections of a slice whose entry is not valid
   * - ``0x0186``
     - ``CNT_UP_PACKETS``
     - RO
     - 0
     - U-plane packets sent
   * - ``0x0187``
     - ``CNT_DROP_STALE``
     - RO
     - 0
     - Sections dropped by the framer as more than one slot old
   * - ``0x0188``
     - ``CNT_MAP_TIMEOUT``
     - RO
     - 0
     - Carriers whose lanes had not both reported idle when their bank was released by time-out
   * - ``0x0190 + 8L + k``
     - ``CNT_LANE``
     - RO
     - 0
     - Lane ``L`` counter ``k``: 0 PRBs staged, 1 beats dropped (bank not open), 2 PRBs discarded (field not valid), 3 sections closed, 4 cycles with ``iq_valid`` and not ``iq_ready``
   * - ``0x0200 + 2i``, ``0x0201 + 2i``
     - ``SLICE_READ``
     - RO
     -
     - Slice ``i`` bits [31:0] and [63:32], read from the table's core port

Counters are 32 bits, wrap, and are cleared only by a core reset. A counter shows an event within 16 ``clk_core`` cycles of it, so software and the
testbench read counters at least 16 cycles after the last event they expect.

Slice entry: [0] valid, [1] class (1 is high), [4:2] VLAN PCP, [16:5] VLAN
VID, [25:17] eAxC bits [15:7] (DU port and band sector), [37:26] U-plane
sectionId, [63:38] reserved.

eAxC: [15:13] DU port, [12:7] band sector, [6] CC_ID (carrier), [5:0]
RU_Port_ID (antenna within the carrier). A C-plane message's slice is its band
sector and its carrier its CC_ID.

Back-pressure, drops and counters
---------------------------------

The block holds a port back only where the logic behind it is full or busy,
in reset or in MBIST. Everything else that cannot be handled is dropped and counted.

.. list-table::
   :header-rows: 1

   * - Cause
     - Effect at the ports
     - Counter
   * - An immediate message moving into its list, that list full, or a pending message waiting for the scan
     - ``cp_tready`` low after at most five beats of the next message
     -
   * - A message of one beat directly behind another message's last beat
     - ``cp_tready`` low for one cycle
     -
   * - Message fails a check or ends early
     - Message dropped
     - ``CNT_DROP_BAD``
   * - Section late, or for a bank neither open nor filled
     - Section dropped
     - ``CNT_DROP_LATE``
   * - Pending queue full
     - Section dropped
     - ``CNT_DROP_FULL``
   * - Slice entry not valid when the message is parsed
     - Section dropped
     - ``CNT_DROP_SLICE``
   * - A carrier's lanes not idle at the time-out
     - Bank released at symbol 2
     - ``CNT_MAP_TIMEOUT``
   * - Staging holds 255 PRBs, or 63 sections are held in a lane
     - ``iqN_ready`` low
     - Lane counter 4
   * - IQ for a bank that is not open, stray beats
     - Beats taken and dropped
     - Lane counter 1
   * - PRB field not valid
     - PRB taken and discarded
     - Lane counter 2
   * - ``up_tready`` low
     - Class queues, then staging fill, then ``iqN_ready`` low
     - Lane counter 4
   * - Section more than one slot old at the framer
     - Section dropped
     - ``CNT_DROP_STALE``

``CNT_CP_MSGS`` counts messages that pass the checks, and
``CNT_CP_SECTIONS`` counts every section of them, including those that are
dropped later. A message's counts are events of the cycle in which its last
beat is classified, except that a section dropped for a full queue is counted
when it reaches the queue in the move.

Back-pressure on ``up_*`` spreads back to the FFT, which must keep the slot
rules below. If it cannot, slot data is lost where its bank is released, in
lane counter 1. The overload case, single-PRB sections with a new slice on
every PRB, needs 1.59 times the U-plane port and always ends this way.

A single class at full load puts every section on one mover, which must read
all four lanes from single-port staging while the packers' writes come first.
Full load is guaranteed with both classes in use, as in the peak workload.
With one class only the margin is small: the peak workload's shape with every
slice in one class takes 95.4% of what full load allows. A heavier load is
dropped and counted in the same way.

Resets and modes
----------------

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain. Each can be applied alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - At the ports
     - Cleared
     - Kept
   * - ``rst_core_n`` alone
     - From the asynchronous assertion until the release, ``cp_tready``,
       every ``iqN_ready`` and ``up_tvalid`` are 0. A U-plane packet in flight
       is cut without ``up_tlast``.
     - Datapath (parser, immediate lists, pending queue, expander, lanes,
       staging, class queues, framer, sequence counts), configuration (``CTRL``, MAC
       addresses, ``BIST_CTRL``, ``BIST_STATUS``, ``BIST_FAIL``), counters,
       the filled and open flags of every bank, the current slot
     - Slice table contents, register-domain registers, register port,
       pass-through
   * - ``rst_reg_n`` alone
     - ``reg_ack`` is 0 and ``reg_rdata`` is 0
     - Register port, bridge, ``REG_STATUS.core_reset_hit``,
       ``SLICE_DATA0``, ``SLICE_DATA1``
     - Everything in the core domain, which keeps running with its
       configuration, and the slice table contents

The internal core reset lasts at least four ``clk_reg`` periods however short
the pulse on ``rst_core_n`` is, so the register domain always sees it. The
pass-through has no reset, and ``dl_east`` follows ``dl_west`` four cycles
later through either reset.

A core reset and the register port meet as follows.

- The register domain treats the core as in reset from the asynchronous
  assertion of ``rst_core_n`` until the internal release has passed a
  ``clk_reg`` synchronizer. ``REG_STATUS.core_in_reset`` shows this live.
- An access to a core address (``0x0100`` and above) that is in flight or
  starts in that time completes with read data 0, its write is dropped, and
  ``REG_STATUS.core_reset_hit`` is set. Whether a write that was already in
  the core took effect cannot be seen, because the reset clears the register.
  An access that starts in the first ``clk_reg`` cycle after ``rst_core_n``
  rises is still treated in this way.
- An access that starts after ``core_in_reset`` reads 0 completes normally.
- Accesses to register-domain addresses are not affected. ``SLICE_WRITE``
  stores its entry during a core reset, because the table's write port is on
  ``clk_reg``.

A register reset abandons an access in flight without ``reg_ack``. If it was
a write to a core address, whether it took effect is free. From the first
cycle after the release the port takes a request as new, including one that
the master held high through the reset, and completes it normally.

After a core reset the first ``iq_first`` starts the first stream-symbol of
each lane, and the first slot strobe makes a slot current. The bank of that
slot is not filled, so its IQ is dropped. The first slot that can carry
U-plane data is the next one, for sections accepted after that strobe.

The block has three modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Set by
     - Behaviour
   * - functional
     - ``test_mode`` 0, ``BIST_CTRL.bist_mode`` 0
     - As specified here
   * - scan shift
     - ``scan_en`` 1, ``test_mode`` 1
     - Both clocks at 10 ns. The chains shift from ``scan_in`` to
       ``scan_out``, each chain within one clock domain, and clock gates are
       open
   * - MBIST
     - ``BIST_CTRL.bist_mode`` 1
     - Every macro is driven by its engine. ``cp_tready`` and every
       ``iqN_ready`` are 0, and ``up_tvalid`` is 0. Leaving the mode clears
       the filled and open flags of every bank and sets every sequence count
       to 0

Requests that meet
------------------

Where two requests can reach one address or resource together, the outcome is
as below. "Free" means that either order can happen and the testbench must
accept both.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Map write and lane lookup on the open bank
     - The lookup goes first and the write takes an idle cycle. A PRB looked
       up before the write sees the old field. A section accepted for a
       symbol at least two symbols ahead is in place before that symbol's IQ,
       since the FFT delivers a symbol only after it ends. It waits only for
       the section or clear under way (at most 252 word updates) and for the
       current slot's sections accepted before it, at one word update every
       two cycles
   * - Map clear and lane lookup
     - Cannot meet. A bank is cleared only after its release
   * - Two map writes to one word
     - Done in order, each read, merge and write completes before the next
       read
   * - Two sections on one PRB-symbol of one slot
     - The section accepted last is kept
   * - Parser append and pending scan
     - The parser waits until the scan ends
   * - Bank release and IQ for that bank
     - PRBs looked up before the release are staged, later ones are dropped.
       Which PRB is the first dropped is free
   * - Slice-table write and a read of the same entry (framer, expander or
       ``SLICE_READ``)
     - Read data undefined. Software avoids it by the rule for changing
       slices. A ``SLICE_READ`` issued after the ``SLICE_WRITE`` is
       acknowledged returns the new entry
   * - Framer and ``SLICE_READ`` on the slice table's read port
     - The framer goes first, the register read waits within its 16-cycle
       bound
   * - Staging write and lane-port read
     - The packer's write goes first and the read follows in the next free
       cycle, leaving a gap on ``lp_valid``. Not visible at ``up_*``
   * - Two movers and one lane
     - A lane serves one mover at a time. The other mover takes another
       lane or waits, and the lane's order is kept
   * - Both class queues ready at the framer
     - High class first, without pre-emption
   * - ``cp_tlast`` and a strobe in one cycle
     - The message is classified against the slot and symbol before the
       strobe
   * - ``iq_first`` of slot ``N - 1`` and slot strobe ``N``
     - Stamped ``N - 1`` either way, by the parity rule
   * - Counter read and counted event
     - The value before or after the event, free
   * - ``CTRL`` write and traffic
     - Applies from the next stream-symbol in each lane and the next message
       at the parser
   * - Register access and core reset
     - As in `Resets and modes`_
   * - Register access and register reset
     - Abandoned without ``reg_ack``, a core write in it may or may not take
       effect

Rules for software and the FFT
------------------------------

The outcomes above hold when software, the MAC and the FFT keep these rules.

- The FFT delivers a symbol's IQ only after the symbol has ended, from the
  next symbol's strobe on (for symbol 13, the next slot strobe), and the IQ of
  slot ``N`` only with ``iq_slot`` equal to the parity of ``N``. Symbol 13 is
  the last IQ of a slot that it delivers for each stream, so a lane that
  reports a bank idle takes no more IQ of that slot. It must not
  deliver IQ of slot ``N - 1`` after strobe ``N + 1``, because the lane would
  take it with slot ``N + 1``'s map. IQ of slot ``N - 1`` that ends after the
  strobe of symbol 2 of slot ``N`` can be lost to the time-out.
- Each stream-symbol is 819 beats starting with ``iq_first``, as in `IQ
  input`_. A stream-symbol of slot ``N - 1`` that is not finished by strobe
  ``N + 1`` is abandoned, and the next one starts with ``iq_first``, which
  closes it as in `IQ input`_.
- C-plane sections for slot ``N`` are accepted before strobe ``N``, or during
  slot ``N`` at least two symbols ahead of their start symbol.
- After power-up and after MBIST, software writes all 64 slice entries, those
  not used with valid 0, before it sets ``CTRL.enable``.
- Software changes a slice entry only from the strobe of slot ``N + 2`` on,
  where ``N`` is the last slot that maps the slice. By then its IQ has ended
  or been dropped and staging and queues have drained. C-plane sections that
  rely on the new entry are sent after its ``SLICE_WRITE`` is acknowledged.
- Each valid slice entry has an ``eAxC[15:7]`` value of its own, and a value
  stays on one slice entry while it is in use, because sequence numbers are
  counted per slice entry (see `Sequence numbers`_).
- MAC addresses are changed only while ``CTRL.enable`` is 0 and the U-plane is
  idle, because the framer reads the four registers at each packet start.
- The MAC drops a U-plane frame cut by a core reset, and after the reset
  starts the C-plane at a frame boundary.

MBIST is run with the block idle, directly after a core reset.

1. Keep ``CTRL.enable`` 0 (its reset value) and the C-plane and IQ inputs
   quiet.
2. Write ``BIST_CTRL`` = 1 to select MBIST mode.
3. Write ``BIST_CTRL`` = 3 to start every engine.
4. Read ``BIST_STATUS`` until done (bit 1) is 1 (the integration notes,
   section "MBIST", give how long the engines take).
5. Read ``BIST_FAIL``. A macro passed if its bit is 0.
6. Write ``BIST_CTRL`` = 0. This clears the filled and open flags of every
   bank and sets every sequence count to 0.
7. Write all 64 slice entries, the MAC addresses and ``CTRL``.

Peak workload
-------------

The peak workload sets the power and IR figures and the full-load figure.

- All 128 streams are fully allocated in single-PRB, single-symbol C-plane
  sections on every PRB of all 14 symbols of both carriers, 7,644 sections a
  slot.
- Slices change every 16 PRBs and rotate through all 64 slices and both
  classes. PRB ``p`` of symbol ``s`` of carrier ``c`` maps slice ``(18 s + p
  div 16 + 32 c) mod 64``, and slice ``i`` has class ``i mod 2``.
- Mantissas are 9 bits, and ``max_prb`` is 52.
- IQ is full-scale random and offered back-to-back on every lane.
- ``dl_west`` toggles every bit every cycle.
- ``up_tready`` is always 1.

Every map word then holds one slice, and each stream-symbol makes 17 sections
of 16 PRBs and one of 1 PRB.

Lane ports (``ulfh_lane``)
--------------------------

Every lane port except ``dl_in`` and ``dl_out`` is registered inside the lane
next to its pin. The top registers the lane's outputs once more before use and
drives the lane's inputs from registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - The top's synchronized core reset (synchronous use)
   * - ``rst_async_n``
     - in
     - 1
     - The same reset, asserted asynchronously; forces ``iq_ready`` low
   * - ``iq_data``, ``iq_valid``, ``iq_first``, ``iq_stream``, ``iq_symbol``, ``iq_slot``
     - in
     - 128, 1, 1, 5, 4, 1
     - IQ input, as ``iqN_*``
   * - ``iq_ready``
     - out
     - 1
     - As ``iqN_ready``
   * - ``dl_in``
     - in
     - 272
     - Pass-through input (west)
   * - ``dl_out``
     - out
     - 272
     - Pass-through output (east), one register stage, no reset
   * - ``tm_slot_id``
     - in
     - 18
     - Current slot ``{frame[7:0], subframe[3:0], slot[5:0]}``
   * - ``tm_prev_slot_id``
     - in
     - 18
     - The slot before it
   * - ``mw_valid``
     - in
     - 1
     - Map write request
   * - ``mw_bank``
     - in
     - 1
     - Map bank
   * - ``mw_addr``
     - in
     - 8
     - Map word (``symbol * 18 + PRB[8:4]``)
   * - ``mw_mask``
     - in
     - 16
     - Fields to write (bit ``f`` is PRB ``16 * (addr mod 18) + f``)
   * - ``mw_field``
     - in
     - 8
     - Field value ``{valid, class, slice[5:0]}``
   * - ``mw_clear``
     - in
     - 1
     - Write the whole word to zero; mask and field are ignored
   * - ``mw_credit``
     - out
     - 1
     - Pulse when a request has been written into its bank
   * - ``mw_open``
     - in
     - 2
     - Bank ``b`` is open to lookups
   * - ``mw_idle``
     - out
     - 2
     - Bank ``b`` has seen symbol 13 end for all 32 streams since it was last opened or since a reset (`Map banks`_)
   * - ``lp_head_valid``
     - out
     - 1
     - An ungranted section is offered
   * - ``lp_head_class``
     - out
     - 1
     - Its class (1 is high)
   * - ``lp_head_done``
     - out
     - 1
     - Its last PRB is staged and its length is final
   * - ``lp_head_len``
     - out
     - 7
     - Its PRB count, valid with ``lp_head_done``
   * - ``lp_grant``
     - in
     - 1
     - One-cycle grant of the offered section
   * - ``lp_valid``
     - out
     - 1
     - A beat of the granted section
   * - ``lp_data``
     - out
     - 224
     - One compressed PRB, byte 0 (the exponent byte) on ``[7:0]``
   * - ``lp_bytes``
     - out
     - 5
     - Bytes in the beat: 28 (9-bit) or 25 (8-bit), 0 for an end without data
   * - ``lp_last``
     - out
     - 1
     - Last beat of the section
   * - ``lp_start_prb``, ``lp_stream``, ``lp_symbol``, ``lp_slot_id``, ``lp_slice``, ``lp_width9``
     - out
     - 9, 5, 4, 18, 6, 1
     - Section fields, valid on every beat of the section
   * - ``cfg_enable``, ``cfg_width9``, ``cfg_max_prb``
     - in
     - 1, 1, 7
     - Configuration (``cfg_max_prb`` 1 to 64)
   * - ``st_sel``
     - in
     - 3
     - Status counter select: 0 to 4 select lane counters 0 to 4, and 5 to 7 read 0
   * - ``st_data``
     - out
     - 32
     - Selected counter, two cycles after ``st_sel``
   * - ``bist_mode``, ``bist_start``
     - in
     - 1
     - MBIST mode, start pulse
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 5
     - MBIST done, fail per macro (map bank 0, map bank 1, staging low, staging high, descriptors)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in/out
     - 1, 1, 4, 4
     - Scan

Lane port protocol
------------------

The lane offers its oldest ungranted section on ``lp_head_*``. The top grants
it with a one-cycle ``lp_grant``. After a grant the top does not grant the same
lane again for 4 cycles, which covers the lane's pin registers and its head
update. After a grant in cycle ``c``, ``lp_head_*`` shows the next ungranted
section from cycle ``c + 4``, so the next grant of that lane can come in cycle
``c + 5``. The lane sends the PRBs of granted sections in grant order, one PRB a
beat on ``lp_valid``, as they are read from staging. Gaps are allowed. There is
no back-pressure: the top grants a complete section only when its class queue
has ``lp_head_len`` free words, and a section that is not yet done only when it
has 64. The last beat of a section has ``lp_last``. A section that loses its map
bank, or that an early ``iq_first`` closes, after its last PRB has been sent
ends with a beat of ``lp_bytes`` 0 and ``lp_last`` 1.

The egress grants a lane's head to the mover of its class only when the lane
has no cut-through section of the other class still to send, so that a
cut-through section holds only its own class's mover. A cut-through section
is one granted before ``lp_head_done``. A section granted complete may be
followed at once by a grant of the other class, because its beats leave
without waiting for IQ. A mover may grant the next section of its own class on
the same lane before the current one has ended, once the 4-cycle hold-off has
passed.

The expander drives ``mw_*`` with at most four requests outstanding in each
lane, and counts ``mw_credit`` pulses to know when it may send more. A request
with ``mw_clear`` is sent only to a bank that is not open. Requests to one
lane are written in the order they are sent.
