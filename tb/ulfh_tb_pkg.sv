package ulfh_tb_pkg;

  // SIZES
  localparam int LANES = 4;
  localparam int PRBS = 273;
  localparam int BEATS = 3 * PRBS;
  localparam int SYMBOLS = 14;
  localparam int SLOTS_PER_FRAME = 20;
  localparam int SLOTS_PER_WRAP = 256 * SLOTS_PER_FRAME;
  localparam int HEADER_BYTES = 36;
  localparam int PENDING_DEPTH = 128;

  // REGISTER ADDRESSES
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_STATUS      = 16'h0001;
  localparam logic [15:0] REG_CAPS        = 16'h0002;
  localparam logic [15:0] REG_SLICE_DATA0 = 16'h0010;
  localparam logic [15:0] REG_SLICE_DATA1 = 16'h0011;
  localparam logic [15:0] REG_SLICE_WRITE = 16'h0012;
  localparam logic [15:0] REG_CTRL        = 16'h0100;
  localparam logic [15:0] REG_MAC_DA_HI   = 16'h0101;
  localparam logic [15:0] REG_MAC_DA_LO   = 16'h0102;
  localparam logic [15:0] REG_MAC_SA_HI   = 16'h0103;
  localparam logic [15:0] REG_MAC_SA_LO   = 16'h0104;
  localparam logic [15:0] REG_BIST_CTRL   = 16'h0108;
  localparam logic [15:0] REG_BIST_STATUS = 16'h0109;
  localparam logic [15:0] REG_BIST_FAIL   = 16'h010A;
  localparam logic [15:0] REG_CNT_BASE    = 16'h0180;
  localparam logic [15:0] REG_LANE_BASE   = 16'h0190;
  localparam logic [15:0] REG_SLICE_READ  = 16'h0200;

  // Counter indices, offsets from REG_CNT_BASE
  localparam int CNT_CP_MSGS     = 0;
  localparam int CNT_CP_SECTIONS = 1;
  localparam int CNT_DROP_LATE   = 2;
  localparam int CNT_DROP_FULL   = 3;
  localparam int CNT_DROP_BAD    = 4;
  localparam int CNT_DROP_SLICE  = 5;
  localparam int CNT_UP_PACKETS  = 6;
  localparam int CNT_DROP_STALE  = 7;
  localparam int CNT_MAP_TIMEOUT = 8;

  // Lane counter indices, offsets from REG_LANE_BASE + 8L
  localparam int LANE_STAGED    = 0;
  localparam int LANE_DROPPED   = 1;
  localparam int LANE_DISCARDED = 2;
  localparam int LANE_CLOSED    = 3;
  localparam int LANE_STALLED   = 4;

  // SLICE ENTRY
  typedef struct packed {
    logic [25:0] reserved;
    logic [11:0] section_id;
    logic [8:0]  eaxc_high;   // eAxC bits [15:7]
    logic [11:0] vid;
    logic [2:0]  pcp;
    logic        high;
    logic        valid;
  } slice_t;

  typedef struct {
    int start_prb;
    int num_prb;       // 0 means up to PRB 272
    int num_symbol;
    int section_id;
  } cp_section_t;

  // RUN STATE
  int unsigned rng_state = 32'h2545_f491;
  int errors;
  int checks;
  longint unsigned cycle;   // clk_core edges since time 0, kept by the top

  // MODEL STATE
  slice_t     slices [64];
  logic [47:0] mac_da;
  logic [47:0] mac_sa;
  bit         width9 = 1'b1;
  int         max_prb = 52;

  // Map model per slot; the expander writes both lanes of a carrier alike
  class slot_map;
    logic [7:0] field [2][SYMBOLS][PRBS];
  endclass

  slot_map maps [int];

  // Timing as the block sees it: a strobe counts from the edge after it is sampled
  int  now_slot = -1;
  int  now_symbol = 0;
  int  first_slot = -1;      // first slot strobe after a core reset
  bit  enabled;              // CTRL.enable as the parser and lanes see it
  bit  bank_filled [2];
  bit  bank_opened [2];
  bit  timeout_armed;
  int  pending_slots [$];    // target slot of each pending-queue entry
  bit  symbol13_ended [LANES][2][32];   // stream ended symbol 13 in the bank since it opened

  // Counts the bench expects in the core counters
  longint     expect_count [16];

  // SCOREBOARD RECORDS
  class up_packet;
    byte unsigned data[$];
    int  lane;
    int  high;
    int  slot;             // linear slot number
    int  symbol;
    int  stream;
    int  start_prb;
    int  prbs;
    int  slice;
    int  epoch;            // core resets and MBIST exits before it was expected
    bit  may_drop;         // may be missing, as stale or after its bank's release
    bit  stale_only;       // may be missing only as stale, so it has taken its number
    bit  may_cut;          // may end early, at its bank's release
    bit  may_release;      // its bank may be released while it is open at the lane
    bit  timed;            // single-PRB section whose port latency is taken
    longint unsigned ready_cycle = 0;  // edge that took the last beat of its last PRB
    longint unsigned arrival_cycle = 0;   // edge at which its first beat was offered
    int  seqid = -1;       // ecpriSeqid as received
  endclass

  class iq_job;
    int  lane;
    int  stream;
    int  symbol;
    int  slot;
    logic [127:0] beats [BEATS];
    int  start_tick = 0;         // slot * 14 + symbol before which it waits
    bit  uncounted;              // sent while CTRL.enable is 0
    int  stray;                  // beats without iq_first after the last one
    int  pauses [PRBS];          // idle cycles after each PRB
    up_packet ends [PRBS];       // packet whose last PRB this is
    longint unsigned first_cycle;
    longint unsigned last_cycle;
    bit  done;
  endclass

  class cp_frame;
    byte unsigned data[$];
    int  gap = 0;                 // idle cycles before it
    int  pause_beat = -1;         // beat preceded by a stretch with cp_tvalid low
    int  pause = 0;
    bit  held;                    // the pause goes on until the bench clears this
    int  carrier;
    int  slice;
    int  slot;
    int  start_symbol;
    cp_section_t sections[$];
    bit  bad;                     // built to fail the parser's checks
    int  outcome = -1;            // counter that took its sections
    bit  sent;
    longint unsigned first_cycle;   // edge that took the first beat
    longint unsigned sent_cycle;
  endclass

  up_packet expected [LANES][2][$];
  up_packet built [$];      // every packet expected, in the order built

  // LANE PORTS
  // Each lane's sections in the order it opens them. The lane-port checker, when it is bound
  // into the lanes, takes them off as they leave on lp_*; the bench alone only fills them.
  up_packet lane_sections [LANES][$];
  bit       lane_watched [LANES];
  int       lane_grants_open [LANES];
  int       lane_map_outstanding [LANES];
  longint   lane_beats_checked;
  longint   lane_sections_checked;
  longint   lane_empty_ends;
  longint   lane_grants_beside;    // grants while a complete section of the other class is leaving
  int       lane_port_errors;

  iq_job    iq_jobs [LANES][$];
  cp_frame  cp_frames [$];

  // Lane counters the bench expects, and whether a test can know them exactly
  longint lane_expect [LANES][5];
  bit     lane_known [LANES] = '{1'b1, 1'b1, 1'b1, 1'b1};
  bit     count_known [16];
  longint lane_received_prbs [LANES];

  // DRIVER CONTROL AND COUNTS
  bit iq_hold [LANES];
  bit iq_abort [LANES];
  longint iq_stall_runs [LANES];
  longint iq_stalls [LANES];
  longint iq_beats [LANES];
  bit cp_hold;
  int cp_done;
  longint cp_stalls;
  longint unsigned last_tlast_cycle;
  longint unsigned last_event_cycle;   // last cycle with anything a counter may count
  int up_ready_mode;
  bit up_checking;

  int packets_seen;
  int packets_at [int];          // packets taken per lane, slot and symbol (packet_key)
  int unexpected_at [int];       // of which the model did not expect
  int packets_skipped;
  int packets_cut;
  int skipped_by_slot [int];
  int latency_max = -1;
  longint unsigned last_packet_cycle;
  int latency_count;
  int timed_count;

  // SEQUENCE NUMBERS
  // Kept per slice entry, carrier and antenna (sequence_key). A skipped packet that can only
  // have been dropped as stale must leave a gap; one that may have been lost at its lane
  // may leave one.
  int sequence_epoch;
  int sequence_next [int];
  int sequence_certain [int];
  int sequence_possible [int];
  int sequence_gaps [int];
  int sequence_gap_total;
  int sequence_checked;
  int sequence_resets;

  int reported [string];
  bit verbose;
  localparam int JOB_NORMAL = 0;
  localparam int JOB_DROPPED = 1;    // bank not open, every beat dropped
  localparam int JOB_OPTIONAL = 2;   // packets may go missing
  localparam int JOB_CUT = 3;        // packets may go missing or end early
  localparam int JOB_STALE = 4;      // packets may go missing at the framer only
  localparam int JOB_IGNORED = 5;    // sent while CTRL.enable is 0
  int expected_by_slot [int];

  // BENCH LIBRARY
  // Static methods stay out of line, which keeps the compiled bench small.
  class model;

    // REPORTING
    // Each kind of failure is printed a few times; the run goes on to show the others.

    static function automatic void fail(string text);
      string kind;
      kind = text.substr(0, text.len() > 16 ? 15 : text.len() - 1);
      errors++;
      if (!reported.exists(kind))
        reported[kind] = 0;
      reported[kind]++;
      if (reported[kind] <= 3)
        $display("BENCH FAIL cycle %0d: %s", cycle, text);
    endfunction

    static function automatic void check(bit ok, string text);
      checks++;
      if (!ok)
        fail(text);
    endfunction

    static function automatic void note(string text);
      $display("[%0d] %s", cycle, text);
    endfunction

    // RANDOM NUMBERS
    // A bench-owned generator keeps stimulus identical in every simulator and seed.
    static function automatic int unsigned rand32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 17;
      rng_state ^= rng_state << 5;
      return rng_state;
    endfunction

    static function automatic int unsigned rand_below(int unsigned limit);
      return rand32() % limit;
    endfunction

    // SLOT NUMBERING
    // Linear slot n is frame (n / 20) mod 256, subframe (n / 2) mod 10, slot n mod 2.
    static function automatic logic [7:0] frame_of(int n);
      return 8'((n / SLOTS_PER_FRAME) % 256);
    endfunction

    static function automatic logic [3:0] subframe_of(int n);
      return 4'((n / 2) % 10);
    endfunction

    static function automatic logic [5:0] slot_of(int n);
      return 6'(n % 2);
    endfunction

    // BLOCK FLOATING POINT
    static function automatic int magnitude(logic signed [15:0] x);
      return x >= 0 ? int'(x) : int'(~x);
    endfunction

    static function automatic void compress_prb(input logic [31:0] res [12], input bit nine,
                                         output byte unsigned out [$]);
      int width;
      int largest;
      int exponent;
      logic signed [15:0] samples [24];
      logic [215:0] bits;
      int position;
      int bytes;

      width = nine ? 9 : 8;
      for (int k = 0; k < 12; k++) begin
        samples[2 * k] = res[k][31:16];
        samples[2 * k + 1] = res[k][15:0];
      end

      largest = 0;
      for (int i = 0; i < 24; i++)
        if (magnitude(samples[i]) > largest)
          largest = magnitude(samples[i]);

      exponent = 16 - width;
      for (int e = 16 - width; e >= 0; e--)
        if (largest < (1 << (width - 1 + e)))
          exponent = e;

      bits = '0;
      position = 215;
      for (int i = 0; i < 24; i++) begin
        int value;
        value = int'(samples[i]);
        if (exponent > 0)
          value = (value + (1 << (exponent - 1))) >>> exponent;
        if (value > (1 << (width - 1)) - 1)
          value = (1 << (width - 1)) - 1;
        if (value < -(1 << (width - 1)))
          value = -(1 << (width - 1));
        for (int b = width - 1; b >= 0; b--) begin
          bits[position] = value[b];
          position--;
        end
      end

      out.delete();
      out.push_back(byte'(exponent));
      bytes = nine ? 27 : 24;
      for (int i = 0; i < bytes; i++)
        out.push_back(bits[215 - 8 * i -: 8]);
    endfunction

    static function automatic int prb_bytes();
      return width9 ? 28 : 25;
    endfunction

    // SLICE TABLE MODEL
    static function automatic slice_t make_slice(int index, bit high, bit valid = 1'b1);
      slice_t entry;
      entry = '0;
      entry.valid = valid;
      entry.high = high;
      entry.pcp = 3'(index % 8);
      entry.vid = 12'(12'h100 + index * 37);
      entry.eaxc_high = 9'({3'(index % 5), 6'(63 - index)});
      entry.section_id = 12'(12'h800 + index * 29);
      return entry;
    endfunction

    // MAP MODEL
    static function automatic slot_map map_of(int slot);
      if (!maps.exists(slot)) begin
        slot_map fresh;
        fresh = new();
        for (int c = 0; c < 2; c++)
          for (int s = 0; s < SYMBOLS; s++)
            for (int p = 0; p < PRBS; p++)
              fresh.field[c][s][p] = 8'h00;
        maps[slot] = fresh;
      end
      return maps[slot];
    endfunction

    static function automatic void map_section(int carrier, int slot, int slice, int start_symbol,
                                        cp_section_t section);
      slot_map map;
      int last_prb;
      int last_symbol;
      map = map_of(slot);
      last_prb = section.num_prb == 0 ? PRBS - 1 : section.start_prb + section.num_prb - 1;
      if (last_prb > PRBS - 1)
        last_prb = PRBS - 1;
      last_symbol = start_symbol + section.num_symbol - 1;
      if (last_symbol > SYMBOLS - 1)
        last_symbol = SYMBOLS - 1;
      for (int s = start_symbol; s <= last_symbol; s++)
        for (int p = section.start_prb; p <= last_prb; p++)
          map.field[carrier][s][p] = {1'b1, slices[slice].high, 6'(slice)};
    endfunction

    static function automatic logic [7:0] map_lookup(int carrier, int slot, int symbol, int prb);
      if (!maps.exists(slot))
        return 8'h00;
      return maps[slot].field[carrier][symbol][prb];
    endfunction

    // Slot distance as the block takes it, modulo 5120
    static function automatic int slot_distance(int target, int current);
      int d;
      d = (target - current) % SLOTS_PER_WRAP;
      if (d < 0)
        d += SLOTS_PER_WRAP;
      return d;
    endfunction

    // C-PLANE MESSAGE
    static function automatic cp_frame build_cp(int carrier, int slice, int slot, int start_symbol,
                                         cp_section_t sections [$], int du_port = 0);
      cp_frame frame;
      logic [63:0] word;
      logic [15:0] eaxc;
      logic [15:0] timing;
      int size;

      frame = new();
      frame.carrier = carrier;
      frame.slice = slice;
      frame.slot = slot;
      frame.start_symbol = start_symbol;
      frame.sections = sections;
      for (int i = 0; i < 6; i++)
        frame.data.push_back(8'h02 + 8'(i));
      for (int i = 0; i < 6; i++)
        frame.data.push_back(8'h60 + 8'(i));
      frame.data.push_back(8'h81);
      frame.data.push_back(8'h00);
      frame.data.push_back(8'hA0);
      frame.data.push_back(8'h07);
      frame.data.push_back(8'hAE);
      frame.data.push_back(8'hFE);
      frame.data.push_back(8'h10);
      frame.data.push_back(8'h02);
      size = 12 + 8 * sections.size();
      frame.data.push_back(8'(size >> 8));
      frame.data.push_back(8'(size));
      eaxc = {3'(du_port), 6'(slice), carrier[0], 6'(du_port * 7 + 3)};
      frame.data.push_back(eaxc[15:8]);
      frame.data.push_back(eaxc[7:0]);
      frame.data.push_back(8'(slot));
      frame.data.push_back(8'h80);
      frame.data.push_back(8'h10);
      frame.data.push_back(frame_of(slot));
      timing = {subframe_of(slot), slot_of(slot), 6'(start_symbol)};
      frame.data.push_back(timing[15:8]);
      frame.data.push_back(timing[7:0]);
      frame.data.push_back(8'(sections.size()));
      frame.data.push_back(8'h01);
      frame.data.push_back(8'h91);
      frame.data.push_back(8'h00);
      foreach (sections[i]) begin
        word = '0;
        word[63:52] = 12'(sections[i].section_id);
        word[51] = 1'(i);
        word[49:40] = 10'(sections[i].start_prb);
        word[39:32] = 8'(sections[i].num_prb);
        word[31:20] = 12'hFFF;
        word[19:16] = 4'(sections[i].num_symbol);
        word[14:0] = 15'(i * 3 + 1);
        for (int b = 7; b >= 0; b--)
          frame.data.push_back(word[8 * b +: 8]);
      end
      return frame;
    endfunction

    // Spoils one field so that the parser must drop the whole message
    static function automatic void spoil_cp(cp_frame frame, int kind);
      frame.bad = 1'b1;
      case (kind % 11)
        0: frame.data[12] = 8'h88;
        1: frame.data[17] = 8'hFF;
        2: frame.data[18] = 8'h20;
        3: frame.data[19] = 8'h00;
        4: frame.data[26] = 8'h90;
        5: frame.data[31] = 8'h03;
        6: frame.data[30] = 8'h00;
        7: frame.data[28] = {4'd12, frame.data[28][3:0]};
        8: frame.data[29] = {frame.data[29][7:6], 6'd14};
        9: frame.data[28] = {frame.data[28][7:4], 4'b0001};
        default: repeat (3) void'(frame.data.pop_back());
      endcase
    endfunction

    // Classification at the edge that takes cp_tlast, against the timing before it
    static function automatic void cp_accept(cp_frame frame);
      int d;
      int kept;
      bit immediate;
      bit pending;
      if (!enabled) begin
        frame.outcome = -2;
        return;
      end
      if (frame.bad) begin
        expect_count[CNT_DROP_BAD]++;
        frame.outcome = CNT_DROP_BAD;
        return;
      end
      expect_count[CNT_CP_MSGS]++;
      expect_count[CNT_CP_SECTIONS] += frame.sections.size();
      immediate = 1'b0;
      pending = 1'b0;
      if (now_slot >= 0) begin
        d = slot_distance(frame.slot, now_slot);
        if (d == 1)
          immediate = frame.slot != first_slot;
        else if (d == 0)
          immediate = frame.start_symbol >= now_symbol + 2 && frame.slot != first_slot;
        else if (d < SLOTS_PER_WRAP / 2)
          pending = 1'b1;
      end
      if (verbose)
        note($sformatf("message slot %0d symbol %0d carrier %0d slice %0d, %0d sections: %s",
                       frame.slot, frame.start_symbol, frame.carrier, frame.slice,
                       frame.sections.size(), immediate ? "immediate" : pending ? "pending" : "late"));
      if (verbose)
        foreach (frame.sections[i])
          note($sformatf("  section PRB %0d count %0d symbols %0d", frame.sections[i].start_prb,
                         frame.sections[i].num_prb, frame.sections[i].num_symbol));
      if (!immediate && !pending) begin
        expect_count[CNT_DROP_LATE] += frame.sections.size();
        frame.outcome = CNT_DROP_LATE;
        return;
      end

      // Pending queue, section by section in arrival order
      kept = frame.sections.size();
      if (pending) begin
        pending_scanned();
        kept = 0;
        foreach (frame.sections[i])
          if (pending_slots.size() < PENDING_DEPTH) begin
            pending_slots.push_back(frame.slot);
            kept++;
          end else
            expect_count[CNT_DROP_FULL]++;
        if (kept < frame.sections.size())
          frame.outcome = CNT_DROP_FULL;
      end

      if (!slices[frame.slice].valid) begin
        expect_count[CNT_DROP_SLICE] += kept;
        frame.outcome = CNT_DROP_SLICE;
        return;
      end
      if (kept == frame.sections.size())
        frame.outcome = CNT_CP_SECTIONS;
      for (int i = 0; i < kept; i++)
        if (frame.sections[i].start_prb < PRBS && frame.sections[i].num_symbol > 0)
          map_section(frame.carrier, frame.slot, frame.slice, frame.start_symbol,
                      frame.sections[i]);
    endfunction

    // Entries for the coming slot leave at the scan after each slot strobe. The bench
    // fills the queue only once the scan has ended, so it drops them at the next message.
    static function automatic void pending_scanned();
      int left [$];
      foreach (pending_slots[i])
        if (slot_distance(pending_slots[i], now_slot) >= 2
            && slot_distance(pending_slots[i], now_slot) < SLOTS_PER_WRAP / 2)
          left.push_back(pending_slots[i]);
      pending_slots = left;
    endfunction

    // IDLE REPORT
    static function automatic void symbol13_taken(int lane, int bank, int stream);
      symbol13_ended[lane][bank][stream] = 1'b1;
    endfunction

    static function automatic bit carrier_idle(int carrier, int bank);
      for (int l = 2 * carrier; l < 2 * carrier + 2; l++)
        for (int s = 0; s < 32; s++)
          if (!symbol13_ended[l][bank][s])
            return 1'b0;
      return 1'b1;
    endfunction

    // Timing events as the block sees them, from the edge after the strobe
    static function automatic void strobe_taken(int slot, int symbol);
      if (now_slot < 0 && symbol != 0)
        return;
      if (symbol == 0) begin
        if (now_slot < 0)
          first_slot = slot;
        bank_opened[slot % 2] = bank_filled[slot % 2];
        if (bank_opened[slot % 2])
          for (int l = 0; l < LANES; l++)
            symbol13_ended[l][slot % 2] = '{default: 1'b0};
        timeout_armed = bank_opened[(slot + 1) % 2];

        // A bank that both carriers report idle at the strobe is released at once.
        if (timeout_armed && carrier_idle(0, (slot + 1) % 2) && carrier_idle(1, (slot + 1) % 2)) begin
          timeout_armed = 1'b0;
          bank_opened[(slot + 1) % 2] = 1'b0;
        end
        if (!timeout_armed)
          bank_filled[(slot + 1) % 2] = 1'b1;
      end
      if (symbol == 2 && timeout_armed && now_slot == slot) begin
        for (int c = 0; c < 2; c++)
          if (!carrier_idle(c, (slot + 1) % 2))
            expect_count[CNT_MAP_TIMEOUT]++;
        timeout_armed = 1'b0;
        bank_opened[(slot + 1) % 2] = 1'b0;
        bank_filled[(slot + 1) % 2] = 1'b1;
      end
      now_slot = slot;
      now_symbol = symbol;
    endfunction

    static function automatic void core_reset_model();
      clear_sequence();
      now_slot = -1;
      now_symbol = 0;
      first_slot = -1;
      enabled = 1'b0;
      bank_filled = '{1'b0, 1'b0};
      bank_opened = '{1'b0, 1'b0};
      timeout_armed = 1'b0;
      symbol13_ended = '{default: '{default: '{default: 1'b0}}};
      pending_slots.delete();
      foreach (expect_count[i])
        expect_count[i] = 0;
      width9 = 1'b1;
      max_prb = 52;
      mac_da = '0;
      mac_sa = '0;
    endfunction

    // SEQUENCE CHECKS
    static function automatic int sequence_key(int slice, int lane, int stream);
      return 128 * slice + 64 * (lane / 2) + 32 * (lane % 2) + stream;
    endfunction

    static function automatic string key_name(int key);
      return $sformatf("slice %0d carrier %0d antenna %0d", key / 128, (key / 64) % 2, key % 64);
    endfunction

    // A core reset and the end of MBIST set every count to 0.
    static function automatic void clear_sequence();
      sequence_epoch++;
      sequence_resets++;
      sequence_next.delete();
      sequence_certain.delete();
      sequence_possible.delete();
      sequence_gaps.delete();
      sequence_gap_total = 0;
    endfunction

    static function automatic void leave_mbist();
      clear_sequence();
      bank_filled = '{1'b0, 1'b0};
      bank_opened = '{1'b0, 1'b0};
    endfunction

    static function automatic void sequence_skipped(up_packet packet);
      int key;
      if (packet.epoch != sequence_epoch)
        return;
      key = sequence_key(packet.slice, packet.lane, packet.stream);
      if (packet.stale_only)
        sequence_certain[key] = sequence_certain.exists(key) ? sequence_certain[key] + 1 : 1;
      else
        sequence_possible[key] = sequence_possible.exists(key) ? sequence_possible[key] + 1 : 1;
    endfunction

    static function automatic void sequence_taken(up_packet packet, int value);
      int key;
      int expected;
      int certain;
      int possible;
      int gap;
      key = sequence_key(packet.slice, packet.lane, packet.stream);
      expected = sequence_next.exists(key) ? sequence_next[key] : 0;
      certain = sequence_certain.exists(key) ? sequence_certain[key] : 0;
      possible = sequence_possible.exists(key) ? sequence_possible[key] : 0;
      gap = (value - expected) & 255;
      sequence_checked++;
      if (gap >= certain && gap <= certain + possible) begin
        sequence_gaps[key] = sequence_gaps.exists(key) ? sequence_gaps[key] + gap : gap;
        sequence_gap_total += gap;
      end else
        fail($sformatf("ecpriSeqid %0d on %s, expected %0d with %0d to %0d numbers missing",
                       value, key_name(key), expected, certain, certain + possible));
      sequence_next[key] = (value + 1) & 255;
      sequence_certain[key] = 0;
      sequence_possible[key] = 0;
    endfunction

    // Skipped packets with no later packet of their key leave no gap, so the stale counter
    // must lie between the gaps plus those that were surely stale and the gaps plus all.
    static function automatic void sequence_trailing(output int certain, output int possible);
      certain = 0;
      possible = 0;
      foreach (sequence_certain[key])
        certain += sequence_certain[key];
      foreach (sequence_possible[key])
        possible += sequence_possible[key];
      for (int l = 0; l < LANES; l++)
        for (int c = 0; c < 2; c++)
          foreach (expected[l][c][i])
            if (expected[l][c][i].epoch == sequence_epoch && expected[l][c][i].may_drop) begin
              if (expected[l][c][i].stale_only)
                certain++;
              else
                possible++;
            end
    endfunction

    static function automatic void check_sequence_stale(longint stale);
      int certain;
      int possible;
      sequence_trailing(certain, possible);
      check(stale >= sequence_gap_total + certain && stale <= sequence_gap_total + certain + possible,
            $sformatf("CNT_DROP_STALE %0d against %0d ecpriSeqid numbers missing and %0d to %0d trailing drops",
                      stale, sequence_gap_total, certain, certain + possible));
    endfunction

    // U-PLANE PACKET
    static function automatic up_packet build_up(int lane, int stream, int symbol, int slot,
                                          logic [7:0] field, int start_prb, int prbs,
                                          byte unsigned payload [$]);
      up_packet packet;
      slice_t entry;
      int size;
      int carrier;
      logic [15:0] tci;
      logic [15:0] eaxc;
      logic [15:0] timing;
      logic [31:0] section;

      packet = new();
      entry = slices[field[5:0]];
      carrier = lane / 2;
      packet.lane = lane;
      packet.high = field[6];
      packet.slot = slot;
      packet.symbol = symbol;
      packet.stream = stream;
      packet.start_prb = start_prb;
      packet.prbs = prbs;
      packet.slice = int'(field[5:0]);
      packet.epoch = sequence_epoch;

      for (int i = 5; i >= 0; i--)
        packet.data.push_back(mac_da[8 * i +: 8]);
      for (int i = 5; i >= 0; i--)
        packet.data.push_back(mac_sa[8 * i +: 8]);
      packet.data.push_back(8'h81);
      packet.data.push_back(8'h00);
      tci = {entry.pcp, 1'b0, entry.vid};
      packet.data.push_back(tci[15:8]);
      packet.data.push_back(tci[7:0]);
      packet.data.push_back(8'hAE);
      packet.data.push_back(8'hFE);
      packet.data.push_back(8'h10);
      packet.data.push_back(8'h00);
      size = 14 + prbs * prb_bytes();
      packet.data.push_back(8'(size >> 8));
      packet.data.push_back(8'(size));
      eaxc = {entry.eaxc_high, carrier[0], 6'(32 * (lane % 2) + stream)};
      packet.data.push_back(eaxc[15:8]);
      packet.data.push_back(eaxc[7:0]);
      packet.data.push_back(8'h00);
      packet.data.push_back(8'h80);
      packet.data.push_back(8'h10);
      packet.data.push_back(frame_of(slot));
      timing = {subframe_of(slot), slot_of(slot), 6'(symbol)};
      packet.data.push_back(timing[15:8]);
      packet.data.push_back(timing[7:0]);
      section = {entry.section_id, 1'b0, 1'b0, 10'(start_prb), 8'(prbs)};
      for (int b = 3; b >= 0; b--)
        packet.data.push_back(section[8 * b +: 8]);
      packet.data.push_back(width9 ? 8'h91 : 8'h81);
      packet.data.push_back(8'h00);
      foreach (payload[i])
        packet.data.push_back(payload[i]);
      return packet;
    endfunction

    // STREAM-SYMBOL EXPECTATION
    // Walks the PRBs as the lane does: a section runs while the field stays the same and
    // valid, and closes at max_prb and at the end of the stream-symbol.


    static function automatic void expect_job(iq_job job, int kind);
      int carrier;
      logic [7:0] field;
      logic [7:0] open_field;
      int open_start;
      int open_count;
      byte unsigned payload [$];
      byte unsigned prb [$];
      logic [31:0] res [12];

      if (kind == JOB_IGNORED) begin
        job.uncounted = 1'b1;
        return;
      end
      lane_expect[job.lane][LANE_DROPPED] += job.stray;
      if (kind == JOB_DROPPED) begin
        lane_expect[job.lane][LANE_DROPPED] += BEATS;
        return;
      end
      if (kind == JOB_OPTIONAL || kind == JOB_CUT)
        lane_known[job.lane] = 1'b0;

      carrier = job.lane / 2;
      open_count = 0;
      open_field = 8'h00;
      open_start = 0;
      for (int p = 0; p <= PRBS; p++) begin
        field = p < PRBS ? map_lookup(carrier, job.slot, job.symbol, p) : 8'h00;
        if (open_count > 0 && (field != open_field || open_count == max_prb)) begin
          up_packet packet;
          packet = build_up(job.lane, job.stream, job.symbol, job.slot, open_field,
                            open_start, open_count, payload);
          packet.may_drop = kind != JOB_NORMAL;
          packet.may_cut = kind == JOB_CUT;
          packet.stale_only = kind == JOB_STALE;
          packet.may_release = kind == JOB_OPTIONAL || kind == JOB_CUT;
          expected[job.lane][packet.high].push_back(packet);
          built.push_back(packet);
          lane_sections[job.lane].push_back(packet);
          job.ends[p - 1] = packet;
          if (expected_by_slot.exists(job.slot))
            expected_by_slot[job.slot]++;
          else
            expected_by_slot[job.slot] = 1;
          lane_expect[job.lane][LANE_CLOSED]++;
          open_count = 0;
          payload.delete();
        end
        if (p < PRBS && !field[7])
          lane_expect[job.lane][LANE_DISCARDED]++;
        if (p < PRBS && field[7]) begin
          if (open_count == 0) begin
            open_field = field;
            open_start = p;
          end
          open_count++;
          lane_expect[job.lane][LANE_STAGED]++;
          for (int b = 0; b < 3; b++)
            for (int k = 0; k < 4; k++)
              res[4 * b + k] = job.beats[3 * p + b][32 * k +: 32];
          compress_prb(res, width9, prb);
          foreach (prb[i])
            payload.push_back(prb[i]);
        end
      end
    endfunction

    // IQ DATA
    // Each PRB gets its own scale so that every exponent turns up.
    static function automatic iq_job make_job(int lane, int stream, int symbol, int slot, bit full_scale);
      iq_job job;
      job = new();
      job.lane = lane;
      job.stream = stream;
      job.symbol = symbol;
      job.slot = slot;
      for (int p = 0; p < PRBS; p++) begin
        int shift;
        shift = full_scale ? 0 : int'(rand_below(16));
        for (int b = 0; b < 3; b++)
          for (int k = 0; k < 8; k++) begin
            logic [15:0] sample;
            sample = 16'(rand32());
            if (shift > 0)
              sample = 16'($signed(sample) >>> shift);
            job.beats[3 * p + b][16 * k +: 16] = sample;
          end
        if (!full_scale && rand_below(12) == 0)
          job.beats[3 * p + rand_below(3)][16 * rand_below(8) +: 16] =
            rand_below(2) == 0 ? 16'h8000 : 16'h7FFF;
      end
      return job;
    endfunction

    static function automatic void queue_job(iq_job job, int kind = JOB_NORMAL);
      expect_job(job, kind);
      iq_jobs[job.lane].push_back(job);
    endfunction

    // PACKET MATCHING
    static function automatic bit header_same(up_packet packet, byte unsigned got [$], bit cut);
      for (int i = 0; i < HEADER_BYTES; i++) begin
        // Byte 24 depends on stale drops, so it is checked per key on arrival.
        if (i == 24)
          continue;
        if (cut && (i == 20 || i == 21 || i == 33))
          continue;
        if (got[i] !== packet.data[i])
          return 1'b0;
      end
      return 1'b1;
    endfunction

    static function automatic int match_packet(up_packet packet, byte unsigned got [$]);
      int bytes;
      int prbs;
      int size;
      if (got.size() < HEADER_BYTES)
        return 0;
      if (got.size() == packet.data.size() && header_same(packet, got, 1'b0)) begin
        for (int i = HEADER_BYTES; i < got.size(); i++)
          if (got[i] !== packet.data[i])
            return 0;
        return 1;
      end
      if (!packet.may_cut || !header_same(packet, got, 1'b1))
        return 0;
      bytes = prb_bytes();
      prbs = int'(got[33]);
      size = {got[20], got[21]};
      if (prbs < 1 || prbs >= packet.prbs || got.size() != HEADER_BYTES + prbs * bytes)
        return 0;
      if (size != 14 + prbs * bytes)
        return 0;
      for (int i = HEADER_BYTES; i < got.size(); i++)
        if (got[i] !== packet.data[i])
          return 0;
      return 2;
    endfunction

    static function automatic string describe(byte unsigned got [$]);
      if (got.size() < HEADER_BYTES)
        return $sformatf("runt of %0d bytes", got.size());
      return $sformatf("%0d bytes eAxC %02x%02x tci %02x%02x frame %0d sf/slot/sym %02x%02x section %02x%02x%02x%02x comp %02x",
                       got.size(), got[22], got[23], got[14], got[15], got[27], got[28], got[29],
                       got[30], got[31], got[32], got[33], got[34]);
    endfunction

    // PACKETS BY SYMBOL
    static function automatic int packet_key(int lane, int slot, int symbol);
      return (slot % SLOTS_PER_WRAP * SYMBOLS + symbol) * LANES + lane;
    endfunction

    static function automatic int header_key(byte unsigned got [$]);
      int slot;
      slot = SLOTS_PER_FRAME * int'(got[27]) + 2 * int'(got[28][7:4]) + int'(got[29][6]);
      return packet_key(2 * int'(got[23][6]) + int'(got[23][5]), slot, int'(got[29][5:0]));
    endfunction

    static function automatic int built_at(int lane, int slot, int symbol);
      int count;
      count = 0;
      foreach (built[i])
        if (built[i].lane == lane && built[i].slot == slot && built[i].symbol == symbol)
          count++;
      return count;
    endfunction

    // The packets of one stream-symbol's lane, slot and symbol against the model's
    static function automatic bit check_symbol(int lane, int slot, int symbol, string what);
      int key;
      int got;
      int wrong;
      bit ok;
      key = packet_key(lane, slot, symbol);
      got = packets_at.exists(key) ? packets_at[key] : 0;
      wrong = unexpected_at.exists(key) ? unexpected_at[key] : 0;
      ok = got == built_at(lane, slot, symbol) && wrong == 0;
      check(ok, $sformatf("%s: lane %0d slot %0d symbol %0d sent %0d packets, %0d of them wrong, expected %0d",
                          what, lane, slot, symbol, got, wrong, built_at(lane, slot, symbol)));
      return ok;
    endfunction

    // Packets of a checked stream-symbol that never came would hold up every later packet of
    // their class and lane, so they go once they have failed.
    static function automatic void forget_symbol(int lane, int slot, int symbol);
      for (int c = 0; c < 2; c++)
        for (int i = expected[lane][c].size() - 1; i >= 0; i--)
          if (expected[lane][c][i].slot == slot && expected[lane][c][i].symbol == symbol)
            expected[lane][c].delete(i);
      for (int i = lane_sections[lane].size() - 1; i >= 0; i--)
        if (lane_sections[lane][i].slot == slot && lane_sections[lane][i].symbol == symbol)
          lane_sections[lane].delete(i);
    endfunction

    static function automatic void take_packet(byte unsigned got [$], longint unsigned start_cycle);
      int lane;
      int found_class;
      int found_index;
      int kind;
      int key;
      up_packet packet;

      packets_seen++;
      if (got.size() < HEADER_BYTES) begin
        fail($sformatf("U-plane packet too short: %s", describe(got)));
        return;
      end
      key = header_key(got);
      packets_at[key] = packets_at.exists(key) ? packets_at[key] + 1 : 1;
      lane = 2 * int'(got[23][6]) + int'(got[23][5]);
      found_class = -1;
      found_index = -1;
      kind = 0;
      for (int c = 1; c >= 0 && found_class < 0; c--)
        for (int i = 0; i < expected[lane][c].size(); i++) begin
          kind = match_packet(expected[lane][c][i], got);
          if (kind != 0) begin
            found_class = c;
            found_index = i;
            break;
          end
          if (!expected[lane][c][i].may_drop)
            break;
        end

      if (found_class < 0) begin
        string heads;
        heads = "";
        for (int c = 1; c >= 0; c--)
          if (expected[lane][c].size() > 0)
            heads = {heads, $sformatf(" / head %s: %s", c ? "high" : "low",
                                      describe(expected[lane][c][0].data))};
        unexpected_at[key] = unexpected_at.exists(key) ? unexpected_at[key] + 1 : 1;
        fail($sformatf("unexpected U-plane packet on lane %0d: %s%s", lane, describe(got), heads));
        if (verbose)
          for (int c = 1; c >= 0; c--)
            if (expected[lane][c].size() > 0) begin
              string fields;
              up_packet head;
              int start;
              head = expected[lane][c][0];
              start = {got[31][1:0], got[32]};
              fields = "";
              for (int p = start; p < start + int'(got[33]) + 2 && p < PRBS; p++)
                fields = {fields, $sformatf(" %02x", map_lookup(lane / 2, head.slot, int'(got[29][5:0]), p))};
              note($sformatf("model fields of slot %0d from PRB %0d:%s", head.slot, start, fields));
            end
        return;
      end

      for (int i = 0; i < found_index; i++) begin
        packet = expected[lane][found_class].pop_front();
        sequence_skipped(packet);
        packets_skipped++;
        if (skipped_by_slot.exists(packet.slot))
          skipped_by_slot[packet.slot]++;
        else
          skipped_by_slot[packet.slot] = 1;
      end
      packet = expected[lane][found_class].pop_front();
      packet.arrival_cycle = start_cycle;
      packet.seqid = int'(got[24]);
      sequence_taken(packet, int'(got[24]));
      lane_received_prbs[lane] += int'(got[33]);
      last_packet_cycle = cycle;
      if (kind == 2)
        packets_cut++;
      checks++;
      if (packet.timed) begin
        int latency;
        latency = int'(start_cycle) - int'(packet.ready_cycle);
        check(packet.ready_cycle != 0 && latency > 0,
              $sformatf("packet from PRB %0d of lane %0d offered %0d cycles after its last beat",
                        packet.start_prb, lane, latency));
        latency_count++;
        if (latency > latency_max)
          latency_max = latency;
        if (verbose)
          note($sformatf("lane %0d PRB %0d: %0d cycles port to port", lane, packet.start_prb, latency));
      end
    endfunction

    // Packets still owed; droppable ones count only with everything
    static function automatic int outstanding(bit include_optional);
      int total;
      total = 0;
      for (int l = 0; l < LANES; l++)
        for (int c = 0; c < 2; c++)
          for (int i = 0; i < expected[l][c].size(); i++)
            if (include_optional || !expected[l][c][i].may_drop)
              total++;
      return total;
    endfunction

    static function automatic void drop_optional();
      for (int l = 0; l < LANES; l++)
        for (int c = 0; c < 2; c++)
          while (expected[l][c].size() > 0 && expected[l][c][0].may_drop) begin
            up_packet packet;
            packet = expected[l][c].pop_front();
            sequence_skipped(packet);
            packets_skipped++;
            if (skipped_by_slot.exists(packet.slot))
              skipped_by_slot[packet.slot]++;
            else
              skipped_by_slot[packet.slot] = 1;
          end
    endfunction

    // A failure of the lane-port checker counts in the run's errors and in its own verdict.
    static function automatic void lane_fail(string text);
      lane_port_errors++;
      fail(text);
    endfunction

    static function automatic void lane_check(bit ok, string text);
      checks++;
      if (!ok)
        lane_fail(text);
    endfunction

    // Every section that cannot lose its bank has left its lane, and every map request has
    // been credited. Every lane must be watched, so a bind that missed one fails here.
    static function automatic void finish_lanes();
      int watched;
      watched = 0;
      for (int l = 0; l < LANES; l++)
        if (lane_watched[l]) begin
          int owed;
          watched++;
          owed = 0;
          for (int i = 0; i < lane_sections[l].size(); i++)
            if (!lane_sections[l][i].may_release)
              owed++;
          lane_check(owed == 0, $sformatf("lane %0d: %0d sections never left lp_*", l, owed));
          lane_check(lane_grants_open[l] == 0,
                     $sformatf("lane %0d: %0d granted sections without lp_last", l, lane_grants_open[l]));
          lane_check(lane_map_outstanding[l] == 0,
                     $sformatf("lane %0d: %0d map requests never credited", l, lane_map_outstanding[l]));
        end
      lane_check(watched == LANES, $sformatf("lane ports watched on %0d of %0d lanes", watched, LANES));
    endfunction

    static function automatic bit jobs_done();
      for (int l = 0; l < LANES; l++)
        if (iq_jobs[l].size() > 0)
          return 1'b0;
      return 1'b1;
    endfunction


  endclass

endpackage
