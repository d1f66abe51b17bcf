module ulfh_lane_check
  import ulfh_tb_pkg::*;
(
  input logic         clk_core,
  input logic         rst_n,
  input logic         iq_valid,
  input logic         iq_first,
  input logic [4:0]   iq_stream,
  input logic [3:0]   iq_symbol,
  input logic         iq_slot,
  input logic         iq_ready,
  input logic         mw_valid,
  input logic         mw_bank,
  input logic         mw_clear,
  input logic         mw_credit,
  input logic [1:0]   mw_open,
  input logic [1:0]   mw_idle,
  input logic         lp_head_valid,
  input logic         lp_head_class,
  input logic         lp_head_done,
  input logic [6:0]   lp_head_len,
  input logic         lp_grant,
  input logic         lp_valid,
  input logic [223:0] lp_data,
  input logic [4:0]   lp_bytes,
  input logic         lp_last,
  input logic [8:0]   lp_start_prb,
  input logic [4:0]   lp_stream,
  input logic [3:0]   lp_symbol,
  input logic [17:0]  lp_slot_id,
  input logic [5:0]   lp_slice,
  input logic         lp_width9,
  input logic         cfg_enable,
  input logic         bist_start,
  input logic         bist_done,
  input logic [4:0]   bist_fail
);

  // MBIST RUN LENGTH
  // March C- takes 20 operations a word, and the 256-word macros end last. The engine adds 3
  // cycles and the lane its pin registers on bist_start and bist_done.
  localparam int MARCH_OPERATIONS = 20;
  localparam int LARGEST_WORDS = 256;
  localparam int ENGINE_CYCLES = 3;
  localparam int PIN_REGISTERS = 2;
  localparam int BIST_CYCLES = MARCH_OPERATIONS * LARGEST_WORDS + ENGINE_CYCLES + PIN_REGISTERS;

  localparam int RESET_SETTLE = 3;     // cycles from rst_n low to the outputs' reset values
  localparam int GRANT_SPACING = 4;
  localparam int MAP_CREDITS = 4;
  localparam int OPEN_SETTLE = 4;      // cycles from mw_open rising to a cleared idle flag
  localparam int IDLE_LAG = 8;         // cycles from the last beat of symbol 13 to mw_idle

  // LANE NUMBER
  // The lanes keep their instance names in every netlist, so the number comes from the path.
  int    lane = -1;
  string name;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_lane" && path.getc(i + 6) inside {["0" : "3"]})
        lane = int'(path.getc(i + 6)) - int'("0");
    name = $sformatf("lane %0d", lane);
    if (lane < 0)
      model::lane_fail($sformatf("lane port checker in %s, which is no lane", path));
    else
      lane_watched[lane] = 1'b1;
  end

  // STATE
  longint unsigned tick = 0;
  bit     seen_reset = 1'b0;
  longint unsigned reset_tick = 0;
  logic   reset_before = 1'b1;
  logic [1:0] open_before = 2'b00;

  typedef struct {
    bit       high;
    bit       done;
    int       length;
    up_packet section;
    int       sent;            // data beats so far
  } grant_t;

  grant_t granted [$];
  longint unsigned last_grant = 0;
  int     beside_count = 0;
  bit     granted_once = 1'b0;

  longint unsigned bist_rise = 0;       // tick from which bist_done must be 1, 0 with no run
  longint unsigned bist_free = 0;       // bist_done not judged up to this tick after a start

  bit     bank_opened [2];
  longint unsigned open_tick [2];
  bit     ended_surely [2][32];
  bit     ended_possibly [2][32];
  int     surely_count [2];
  int     possibly_count [2];
  longint unsigned surely_tick [2];

  bit     in_symbol = 1'b0;
  int     in_beats;
  int     in_stream;
  int     in_symbol_number;
  bit     in_bank;
  bit     in_counted;

  function automatic void forget();
    lane_sections[lane].delete();
    granted.delete();
    lane_grants_open[lane] = 0;
    lane_map_outstanding[lane] = 0;
    granted_once = 1'b0;
    bist_rise = 0;
    bist_free = 0;
    bank_opened = '{1'b0, 1'b0};
    in_symbol = 1'b0;
  endfunction

  // BEATS WITHOUT DATA
  // A section that its bank's release (or an early iq_first) closes after its last PRB has
  // already left without lp_last ends with a beat of lp_bytes 0 and lp_last. No other
  // section may send one.
  function automatic bit empty_end_allowed(up_packet section, int sent);
    return section.may_release && sent >= 1 && sent <= section.prbs;
  endfunction

  // IDLE REPORT
  // A bank is judged only once it has been opened after the reset. Its flag must stay 0 until
  // symbol 13 of all 32 streams may have ended in it, and rise within IDLE_LAG cycles once
  // they surely have: whole, with the lane enabled and the bank open.
  function automatic void open_bank(int b);
    bank_opened[b] = 1'b1;
    open_tick[b] = tick;
    ended_surely[b] = '{default: 1'b0};
    ended_possibly[b] = '{default: 1'b0};
    surely_count[b] = 0;
    possibly_count[b] = 0;
  endfunction

  function automatic void check_idle();
    for (int b = 0; b < 2; b++) begin
      if (!bank_opened[b] || tick < open_tick[b] + OPEN_SETTLE)
        continue;
      if (possibly_count[b] < 32 && mw_idle[b] !== 1'b0)
        model::lane_fail($sformatf("%s mw_idle[%0d] %b with symbol 13 ended on %0d streams", name, b,
                              mw_idle[b], possibly_count[b]));
      if (surely_count[b] == 32 && tick > surely_tick[b] + IDLE_LAG && mw_idle[b] !== 1'b1)
        model::lane_fail($sformatf("%s mw_idle[%0d] low %0d cycles after symbol 13 ended on every stream",
                              name, b, tick - surely_tick[b]));
    end
  endfunction

  function automatic void symbol13_ended();
    if (!ended_possibly[in_bank][in_stream])
      possibly_count[in_bank]++;
    ended_possibly[in_bank][in_stream] = 1'b1;
    if (in_counted && cfg_enable === 1'b1 && mw_open[in_bank] === 1'b1) begin
      if (!ended_surely[in_bank][in_stream])
        surely_count[in_bank]++;
      ended_surely[in_bank][in_stream] = 1'b1;
      surely_tick[in_bank] = tick;
    end
  endfunction

  // Stream-symbols taken on iq_*
  function automatic void take_iq();
    if (iq_first === 1'b1) begin
      in_symbol = 1'b1;
      in_beats = 0;
      in_stream = int'(iq_stream);
      in_symbol_number = int'(iq_symbol);
      in_bank = iq_slot;
      in_counted = cfg_enable === 1'b1 && mw_open[iq_slot] === 1'b1;
    end
    if (!in_symbol)
      return;
    in_beats++;
    if (in_beats == BEATS) begin
      in_symbol = 1'b0;
      if (in_symbol_number == 13)
        symbol13_ended();
    end
  endfunction

  // MAP WRITE PORT
  // Every credit answers a request, at most MAP_CREDITS are outstanding, and a clear goes only
  // to a bank that is not open.
  function automatic void check_map();
    if (mw_credit === 1'b1) begin
      if (lane_map_outstanding[lane] == 0)
        model::lane_fail($sformatf("%s mw_credit with no request outstanding", name));
      else
        lane_map_outstanding[lane]--;
    end
    if (mw_valid === 1'b1) begin
      lane_map_outstanding[lane]++;
      if (lane_map_outstanding[lane] > MAP_CREDITS)
        model::lane_fail($sformatf("%s %0d map requests outstanding", name, lane_map_outstanding[lane]));
      if (mw_clear === 1'b1 && mw_open[mw_bank] !== 1'b0)
        model::lane_fail($sformatf("%s clear of open bank %0d", name, mw_bank));
    end
  endfunction

  // SECTIONS
  // The first beat names its section. Sections that may have lost their bank before any PRB
  // was staged are passed over, and any other must be the next in the lane's order.
  function automatic up_packet next_section();
    up_packet section;
    while (lane_sections[lane].size() > 0) begin
      section = lane_sections[lane].pop_front();
      if (section.stream == int'(lp_stream) && section.symbol == int'(lp_symbol)
          && section.start_prb == int'(lp_start_prb))
        return section;
      if (!section.may_release)
        return section;
    end
    return null;
  endfunction

  function automatic logic [17:0] slot_id(int slot);
    return {model::frame_of(slot), model::subframe_of(slot), model::slot_of(slot)};
  endfunction

  function automatic void name_section();
    up_packet section;
    bit length_ok;
    section = next_section();
    granted[0].section = section;
    if (section == null)
      return;
    if (granted[0].high != section.high)
      model::lane_fail($sformatf("%s granted lp_head_class %b for a section of class %b", name,
                            granted[0].high, section.high));
    length_ok = section.may_release ? granted[0].length >= 1 && granted[0].length <= section.prbs
                                    : granted[0].length == section.prbs;
    if (granted[0].done && !length_ok)
      model::lane_fail($sformatf("%s granted lp_head_len %0d for a section of %0d PRBs", name,
                            granted[0].length, section.prbs));
  endfunction

  function automatic void check_beat();
    up_packet section;
    logic [17:0] stamp;
    bit nine;
    int bytes;
    int sent;
    int offset;

    if (granted.size() == 0) begin
      model::lane_fail($sformatf("%s lp_valid without a granted section (lp_bytes %0d, lp_last %b)",
                            name, lp_bytes, lp_last));
      return;
    end
    if (granted[0].section == null && granted[0].sent == 0)
      name_section();
    section = granted[0].section;
    if (section == null) begin
      model::lane_fail($sformatf("%s beat of stream %0d symbol %0d PRB %0d, no section expected", name,
                            lp_stream, lp_symbol, lp_start_prb));
      void'(granted.pop_front());
      lane_grants_open[lane]--;
      return;
    end
    sent = granted[0].sent;
    nine = section.data[34] == 8'h91;
    bytes = nine ? 28 : 25;

    // Stamps
    stamp = slot_id(section.slot);
    if (lp_stream !== 5'(section.stream) || lp_symbol !== 4'(section.symbol)
        || lp_start_prb !== 9'(section.start_prb) || lp_slice !== 6'(section.slice) || lp_width9 !== nine)
      model::lane_fail($sformatf("%s stream/symbol/PRB/slice/width9 %0d/%0d/%0d/%0d/%b, expected %0d/%0d/%0d/%0d/%b",
                            name, lp_stream, lp_symbol, lp_start_prb, lp_slice, lp_width9,
                            section.stream, section.symbol, section.start_prb, section.slice, nine));
    if (lp_slot_id !== stamp)
      model::lane_fail($sformatf("%s lp_slot_id %05h, expected %05h", name, lp_slot_id, stamp));

    // Beat without data
    if (lp_bytes === 5'd0) begin
      if (lp_last !== 1'b1 || !empty_end_allowed(section, sent))
        model::lane_fail($sformatf("%s beat without data after %0d of %0d PRBs (lp_last %b)", name, sent,
                              section.prbs, lp_last));
      lane_empty_ends++;
    end else begin

      // PRB
      if (lp_bytes !== 5'(bytes))
        model::lane_fail($sformatf("%s lp_bytes %0d, expected %0d", name, lp_bytes, bytes));
      offset = HEADER_BYTES + sent * bytes;
      if (sent >= section.prbs)
        model::lane_fail($sformatf("%s PRB %0d of a %0d-PRB section", name, sent + 1, section.prbs));
      else
        for (int i = 0; i < bytes; i++)
          if (lp_data[8 * i +: 8] !== section.data[offset + i]) begin
            model::lane_fail($sformatf("%s PRB %0d byte %0d is %02h, expected %02h", name,
                                  section.start_prb + sent, i, lp_data[8 * i +: 8], section.data[offset + i]));
            break;
          end
      if (lp_last === 1'b1 && !(sent == section.prbs - 1 || (section.may_release && sent < section.prbs)))
        model::lane_fail($sformatf("%s lp_last on PRB %0d of a %0d-PRB section", name, sent + 1, section.prbs));
      if (lp_last === 1'b0 && sent == section.prbs - 1 && !section.may_release)
        model::lane_fail($sformatf("%s no lp_last on the last PRB of a %0d-PRB section", name, section.prbs));
      granted[0].sent++;
    end

    lane_beats_checked++;
    if (lp_last === 1'b1) begin
      void'(granted.pop_front());
      lane_grants_open[lane]--;
      lane_sections_checked++;
    end
  endfunction

  // GRANTS
  // A grant takes the offered section, and the top grants a lane at most every GRANT_SPACING
  // cycles. Only a section of the other class in cut-through (granted without lp_head_done)
  // holds a grant back until its lp_last. A section granted complete does not, as its beats
  // leave without waiting for IQ.
  function automatic void take_grant();
    grant_t entry;
    bit beside;
    if (lp_head_valid !== 1'b1)
      model::lane_fail($sformatf("%s lp_grant with no section offered", name));
    if (granted_once && tick < last_grant + GRANT_SPACING)
      model::lane_fail($sformatf("%s grants %0d cycles apart", name, tick - last_grant));
    beside = 1'b0;
    foreach (granted[i])
      if (granted[i].high != lp_head_class && !granted[i].done)
        model::lane_fail($sformatf("%s class %b granted while a class %b section in cut-through is owed", name,
                              lp_head_class, granted[i].high));
      else if (granted[i].high != lp_head_class)
        beside = 1'b1;
    if (beside) begin
      if (beside_count == 0)
        model::note($sformatf("%s grants class %b while a complete section of the other class is leaving", name,
                              lp_head_class));
      beside_count++;
      lane_grants_beside++;
    end
    entry.high = lp_head_class;
    entry.done = lp_head_done === 1'b1;
    entry.length = int'(lp_head_len);
    entry.section = null;
    entry.sent = 0;
    granted.push_back(entry);
    lane_grants_open[lane]++;
    last_grant = tick;
    granted_once = 1'b1;
  endfunction

  // MBIST
  // bist_done is 0 from a reset until a run ends, rises exactly BIST_CYCLES after the edge
  // that takes bist_start and stays up until the next start. bist_fail is cleared by reset
  // and is 0 at done, as the memory models have no faults.
  function automatic void check_bist();
    if (bist_start === 1'b1) begin
      if (bist_done !== 1'b0)
        bist_free = tick + RESET_SETTLE + 1;
      bist_rise = tick + BIST_CYCLES + 1;
    end
    if (tick > bist_free) begin
      if (bist_rise == 0 && bist_done !== 1'b0)
        model::lane_fail($sformatf("%s bist_done %b with no MBIST run since the reset", name, bist_done));
      if (bist_rise != 0 && tick < bist_rise && bist_done !== 1'b0)
        model::lane_fail($sformatf("%s bist_done %b %0d cycles before the run ends", name, bist_done,
                              bist_rise - tick));
      if (bist_rise != 0 && tick >= bist_rise && bist_done !== 1'b1)
        model::lane_fail($sformatf("%s bist_done low %0d cycles after the start", name,
                              tick - bist_rise + BIST_CYCLES + 1));
    end
    if ((bist_rise == 0 || bist_done === 1'b1) && bist_fail !== 5'd0)
      model::lane_fail($sformatf("%s bist_fail %05b", name, bist_fail));
  endfunction

  // CHECKS
  // Outputs are judged on the falling edge, half a cycle after the lane's pin registers move,
  // and the inputs are those that the next rising edge takes.
  always @(negedge clk_core) begin
    tick++;
    if (lane >= 0) begin
      if (rst_n === 1'b0) begin
        if (reset_before !== 1'b0)
          reset_tick = tick;
        seen_reset = 1'b1;
        forget();
      end
      reset_before = rst_n;

      if (seen_reset) begin
        for (int b = 0; b < 2; b++)
          if (mw_open[b] === 1'b1 && open_before[b] !== 1'b1)
            open_bank(b);
        open_before = mw_open;
      end

      if (seen_reset && tick >= reset_tick + RESET_SETTLE) begin
        check_map();
        if (lp_valid !== 1'b0)
          check_beat();
        if (lp_grant === 1'b1)
          take_grant();
        check_bist();
        check_idle();
      end
      if (seen_reset && rst_n === 1'b1 && iq_valid === 1'b1 && iq_ready === 1'b1)
        take_iq();
    end
  end

  // VERDICT
  // The bench prints its own verdict before $finish, so the end checks and this checker's
  // verdict follow it, once for all four lanes.
  final
    if (lane == 0) begin
      model::finish_lanes();
      if (lane_port_errors == 0)
        $display("LANE PORTS PASS %0d sections, %0d beats, %0d ends without data, %0d grants beside a complete section of the other class",
                 lane_sections_checked, lane_beats_checked, lane_empty_ends, lane_grants_beside);
      else
        $display("LANE PORTS FAIL %0d errors", lane_port_errors);
    end

endmodule
