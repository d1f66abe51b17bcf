Interface
=========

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
     - The symbol that begins with the strobe. Numerology 1: two slots a subframe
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
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - Scan shift enable, test mode (clock gates open)
   * - ``scan_in``
     - in
     - 20
     - shift
     - Chains 0 to 15 are lane ``L`` chains ``4L`` to ``4L+3``, 16 to 18 the top's core chains, 19 its register chain
   * - ``scan_out``
     - out
     - 20
     - shift
     - In the RTL these are tied to 0; the chains are stitched in the layout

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
     - Bank ``b`` has seen symbol 13 end for all 32 streams since it was last opened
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
     - Status counter select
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
update. The lane sends the PRBs of granted sections in grant order, one PRB a
beat on ``lp_valid``, as they are read from staging. Gaps are allowed. There is
no back-pressure: the top grants a complete section only when its class queue
has ``lp_head_len`` free words, and a section that is not yet done only when it
has 64. The last beat of a section has ``lp_last``. A section that loses its map
bank while open ends with a beat of ``lp_bytes`` 0 and ``lp_last`` 1.

Register map
------------

``reg_addr`` is a word address. Registers at ``0x0000`` to ``0x00FF`` live in
the register domain. All others live in the core domain and are reached
through the handshake bridge. An unmapped address acknowledges with read
data 0 and ignores writes.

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
     - [0] ``enable``. [1] ``width9`` (1: 9-bit, 0: 8-bit mantissas). [14:8] ``max_prb``; a write above 64 stores 64 and a write of 0 stores 1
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
     - Fail per macro: [0] pending queue, [8:1] class queues (high 0 to 3, low 0 to 3), [9] slice table, [14+5L:10+5L] lane ``L`` in the order of ``bist_fail``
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
     - Banks released by time-out instead of by the lanes' idle report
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

Counters are 32 bits, wrap, and are cleared only by a core reset.

Slice entry: [0] valid, [1] class (1 is high), [4:2] VLAN PCP, [16:5] VLAN
VID, [25:17] eAxC bits [15:7] (DU port and band sector), [37:26] U-plane
sectionId, [63:38] reserved.

eAxC: [15:13] DU port, [12:7] band sector, [6] CC_ID (carrier), [5:0]
RU_Port_ID (antenna within the carrier). A C-plane message's slice is its band
sector and its carrier its CC_ID.

IQ input
--------

A stream-symbol is 273 PRBs of 3 beats, 819 beats in PRB order. Beat ``b`` of
PRB ``p`` carries subcarriers ``12p + 4b`` to ``12p + 4b + 3``, RE ``k`` of the
beat on ``iq_data[32k+31:32k]``. ``iq_first`` marks beat 0 of PRB 0.
``iq_stream``, ``iq_symbol`` and ``iq_slot`` are constant over a
stream-symbol. Stream-symbols do not interleave on one lane. A beat is taken
in a cycle with ``iq_valid`` and ``iq_ready`` both 1.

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
