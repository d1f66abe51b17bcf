`timescale 1ns / 1ps

module ulfh_lane_tb;

  import ulfh_tb_pkg::*;

  // CLOCK AND RESET
  real  period_ns = 0.8138;
  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic rst_async_n = 1'b1;

  // LANE PORTS
  logic [127:0] iq_data = '0;
  logic         iq_valid = 1'b0;
  logic         iq_first = 1'b0;
  logic [4:0]   iq_stream = '0;
  logic [3:0]   iq_symbol = '0;
  logic         iq_slot = 1'b0;
  logic         iq_ready;
  logic [271:0] dl_in = '0;
  logic [271:0] dl_out;
  logic [17:0]  tm_slot_id = '0;
  logic [17:0]  tm_prev_slot_id = '0;
  logic         mw_valid = 1'b0;
  logic         mw_bank = 1'b0;
  logic [7:0]   mw_addr = '0;
  logic [15:0]  mw_mask = '0;
  logic [7:0]   mw_field = '0;
  logic         mw_clear = 1'b0;
  logic         mw_credit;
  logic [1:0]   mw_open = '0;
  logic [1:0]   mw_idle;
  logic         lp_head_valid;
  logic         lp_head_class;
  logic         lp_head_done;
  logic [6:0]   lp_head_len;
  logic         lp_grant = 1'b0;
  logic         lp_valid;
  logic [223:0] lp_data;
  logic [4:0]   lp_bytes;
  logic         lp_last;
  logic [8:0]   lp_start_prb;
  logic [4:0]   lp_stream;
  logic [3:0]   lp_symbol;
  logic [17:0]  lp_slot_id;
  logic [5:0]   lp_slice;
  logic         lp_width9;
  logic         cfg_enable = 1'b0;
  logic         cfg_width9 = 1'b1;
  logic [6:0]   cfg_max_prb = 7'd1;
  logic [2:0]   st_sel = '0;
  logic [31:0]  st_data;
  logic         bist_mode = 1'b0;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic [4:0]   bist_fail;
  logic [3:0]   scan_out;

  string test_name;

  // DESIGN
  ulfh_lane dut (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .rst_async_n     (rst_async_n),
    .iq_data         (iq_data),
    .iq_valid        (iq_valid),
    .iq_first        (iq_first),
    .iq_stream       (iq_stream),
    .iq_symbol       (iq_symbol),
    .iq_slot         (iq_slot),
    .iq_ready        (iq_ready),
    .dl_in           (dl_in),
    .dl_out          (dl_out),
    .tm_slot_id      (tm_slot_id),
    .tm_prev_slot_id (tm_prev_slot_id),
    .mw_valid        (mw_valid),
    .mw_bank         (mw_bank),
    .mw_addr         (mw_addr),
    .mw_mask         (mw_mask),
    .mw_field        (mw_field),
    .mw_clear        (mw_clear),
    .mw_credit       (mw_credit),
    .mw_open         (mw_open),
    .mw_idle         (mw_idle),
    .lp_head_valid   (lp_head_valid),
    .lp_head_class   (lp_head_class),
    .lp_head_done    (lp_head_done),
    .lp_head_len     (lp_head_len),
    .lp_grant        (lp_grant),
    .lp_valid        (lp_valid),
    .lp_data         (lp_data),
    .lp_bytes        (lp_bytes),
    .lp_last         (lp_last),
    .lp_start_prb    (lp_start_prb),
    .lp_stream       (lp_stream),
    .lp_symbol       (lp_symbol),
    .lp_slot_id      (lp_slot_id),
    .lp_slice        (lp_slice),
    .lp_width9       (lp_width9),
    .cfg_enable      (cfg_enable),
    .cfg_width9      (cfg_width9),
    .cfg_max_prb     (cfg_max_prb),
    .st_sel          (st_sel),
    .st_data         (st_data),
    .bist_mode       (bist_mode),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out)
  );

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8138;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core)
    cycle++;

  // IDLE REPORT
  // mw_idle shows, two edges later, what the pins took at an edge: a core reset and the
  // opening of a bank clear the bank's report, and the last beat of symbol 13 adds its stream.
  always @(posedge clk_core) begin
    logic [1:0] idle_now;
    if (rst_n !== 1'b1) begin
      idle_ended = '{default: '0};
      idle_position = -1;
    end else begin
      if (iq_valid === 1'b1 && iq_ready === 1'b1) begin
        if (iq_first)
          idle_position = 0;
        else if (idle_position >= 0)
          idle_position++;
      end
      for (int b = 0; b < 2; b++) begin
        if (mw_open[b] && !idle_open_before[b])
          idle_ended[b] = '0;
        else if (iq_valid === 1'b1 && iq_ready === 1'b1 && idle_position == BEATS - 1
                 && iq_symbol == 4'd13 && iq_slot == b[0])
          idle_ended[b][iq_stream] = 1'b1;
      end
      if (iq_valid === 1'b1 && iq_ready === 1'b1 && idle_position == BEATS - 1)
        idle_position = -1;
    end
    for (int b = 0; b < 2; b++)
      idle_now[b] = &idle_ended[b];
    idle_open_before = mw_open;
    idle_expect = {idle_expect[1:0], idle_now};
  end

  // MBIST RUN LENGTH
  // From the edge that takes bist_start at the lane's pin, the 256-word macros set the run.
  localparam int MARCH_OPERATIONS = 10;
  localparam int MARCH_BACKGROUNDS = 2;
  localparam int LARGEST_WORDS = 256;
  localparam int BIST_PIPELINE = 5;
  localparam int BIST_CYCLES = MARCH_OPERATIONS * MARCH_BACKGROUNDS * LARGEST_WORDS + BIST_PIPELINE;

  // EXPECTED SECTIONS
  class lane_section;
    int           start_prb;
    int           length;
    int           slice;
    bit           high;
    int           stream;
    int           symbol;
    logic [17:0]  slot_id;
    bit           width9;
    bit           cut;               // still open when an early iq_first closes it
    longint unsigned ready_edge;     // edge that took the last beat of its first PRB, 0 if untimed
    byte unsigned payload [$];
  endclass

  lane_section sections [$];
  int          granted [$];         // indices into sections, in grant order
  int          next_offer;
  int          beat_count;          // beats seen of the oldest granted section
  int          received;
  int          sections_checked;
  int          empty_ends;          // sections ended by a beat without data

  // Lane counters the bench expects: staged, dropped, discarded, closed, stalled
  longint      lane_expect [5];

  // Map banks as written through mw_*
  logic [7:0]  bank_field [2][SYMBOLS][PRBS];
  int          map_outstanding;

  // Idle report as the lane's pins take it
  logic [31:0] idle_ended [2];      // streams that ended symbol 13 since the bank opened or the reset
  logic [1:0]  idle_open_before;
  logic [2:0][1:0] idle_expect;     // expected mw_idle after each of the last three edges, newest in 0
  int          idle_position;       // beats taken of the stream-symbol, -1 before its iq_first

  // SCOREBOARD STATE
  int          settle;              // cycles left before outputs are judged again
  bit          granting;
  bit          iq_abort;
  int          mode_age;            // cycles since bist_mode rose
  int          grant_gap;
  bit          cut_through = 1'b1;
  bit          refusals = 1'b1;     // a busy egress turns down some offers
  int          head_lag = 0;        // falling edges an offer must already have been seen
  int          head_age = 0;
  bit          dl_toggle = 1'b0;
  bit          bist_free;           // done may be either while a start is taken
  longint unsigned bist_rise;       // cycle in which done must rise, all ones with no run

  // PORT TIMING
  int          latency_max = -1;
  int          latency_count = 0;
  longint unsigned last_beat_cycle = 0;
  realtime     last_beat_ns = 0.0;
  realtime     beat_driven_ns = 0.0;

  function automatic void forget_traffic();
    sections.delete();
    granted.delete();
    next_offer = 0;
    beat_count = 0;
    received = 0;
    map_outstanding = 0;
    for (int k = 0; k < 5; k++)
      lane_expect[k] = 0;
  endfunction

  // OUTPUT CHECKS
  // Every output is judged on the falling edge, half a cycle after the lane's registers move.
  function automatic void check_beat();
    lane_section section;
    int bytes;

    if (granted.size() == 0) begin
      model::fail($sformatf("lp_valid with no section granted (lp_bytes %0d, lp_last %0b)",
                            lp_bytes, lp_last));
      return;
    end

    section = sections[granted[0]];
    bytes = section.width9 ? 28 : 25;
    model::check(lp_start_prb == 9'(section.start_prb) && lp_stream == 5'(section.stream)
                 && lp_symbol == 4'(section.symbol) && lp_slice == 6'(section.slice)
                 && lp_width9 == section.width9,
                 $sformatf("section fields %0d/%0d/%0d/%0d/%0b, expected %0d/%0d/%0d/%0d/%0b",
                           lp_start_prb, lp_stream, lp_symbol, lp_slice, lp_width9,
                           section.start_prb, section.stream, section.symbol, section.slice,
                           section.width9));
    model::check(lp_slot_id == section.slot_id,
                 $sformatf("lp_slot_id %05h, expected %05h", lp_slot_id, section.slot_id));

    // Only a section that an early iq_first closes after its last PRB has left may end with a
    // beat without data. The lane testbench never closes a bank under an open section.
    if (beat_count == section.length) begin
      model::check(section.cut, $sformatf("beat without data after a %0d-PRB section that closed on its own",
                                          section.length));
      model::check(lp_bytes == 5'd0 && lp_last,
                   $sformatf("beat after the last PRB of a %0d-PRB section has lp_bytes %0d, lp_last %0b",
                             section.length, lp_bytes, lp_last));
      empty_ends++;
    end else begin
      if (beat_count == 0 && section.ready_edge != 0) begin
        int latency;
        latency = int'(cycle - section.ready_edge);
        latency_count++;
        if (latency > latency_max)
          latency_max = latency;
      end
      model::check(lp_bytes == 5'(bytes), $sformatf("lp_bytes %0d, expected %0d", lp_bytes, bytes));
      model::check(!lp_last || beat_count == section.length - 1,
                   $sformatf("lp_last on PRB %0d of a %0d-PRB section", beat_count, section.length));
      model::check(lp_last || section.cut || beat_count != section.length - 1,
                   $sformatf("last PRB of a %0d-PRB section without lp_last", section.length));
      for (int i = 0; i < bytes; i++)
        model::check(lp_data[8 * i +: 8] == section.payload[beat_count * bytes + i],
                     $sformatf("PRB %0d byte %0d is %02h, expected %02h",
                               section.start_prb + beat_count, i, lp_data[8 * i +: 8],
                               section.payload[beat_count * bytes + i]));
    end

    beat_count++;
    last_beat_cycle = cycle;
    last_beat_ns = $realtime;
    if (lp_last) begin
      void'(granted.pop_front());
      beat_count = 0;
      received++;
      sections_checked++;
    end
  endfunction

  function automatic bit other_class_granted(bit high);
    foreach (granted[i])
      if (sections[granted[i]].high != high)
        return 1'b1;
    return 1'b0;
  endfunction

  // The grant follows the top's rules: four cycles apart, and not while the lane still owes
  // a section of the other class. With head_lag 2 an offer is granted no earlier than the
  // top can, which sees lp_head_* through its own register and drives lp_grant from another.
  function automatic void offer_grant();
    lane_section section;

    lp_grant = 1'b0;
    grant_gap++;
    head_age = lp_head_valid === 1'b1 ? head_age + 1 : 0;
    if (!granting || grant_gap < 4 || head_age <= head_lag)
      return;

    if (next_offer >= sections.size()) begin
      model::fail("a section is offered that the lane should not have");
      return;
    end
    section = sections[next_offer];
    model::check(lp_head_class == section.high,
                 $sformatf("lp_head_class %0b, expected %0b", lp_head_class, section.high));
    if (lp_head_done)
      model::check(lp_head_len == 7'(section.length),
                   $sformatf("lp_head_len %0d, expected %0d", lp_head_len, section.length));
    if (other_class_granted(lp_head_class) || (!cut_through && !lp_head_done)
        || (refusals && model::rand_below(4) == 0))
      return;

    lp_grant = 1'b1;
    granted.push_back(next_offer);
    next_offer++;
    grant_gap = 0;
  endfunction

  always @(negedge clk_core) begin
    if (settle > 0) begin
      settle--;
      lp_grant = 1'b0;
    end else begin
      model::check(dl_out === dl_in, "dl_out is not dl_in of the cycle before");
      model::check(bist_fail == 5'd0, $sformatf("bist_fail %05b with fault-free macros", bist_fail));
      if (rst_async_n === 1'b0 || mode_age >= 3)
        model::check(iq_ready === 1'b0, "iq_ready high in reset or in MBIST");
      if (!bist_free && cycle < bist_rise)
        model::check(bist_done === 1'b0, "bist_done high before the run has ended");
      if (!bist_free && cycle >= bist_rise)
        model::check(bist_done === 1'b1, $sformatf("bist_done low %0d cycles after the start",
                                                    cycle - bist_rise + BIST_CYCLES));
      model::check(mw_idle === idle_expect[2],
                   $sformatf("mw_idle %02b, expected %02b", mw_idle, idle_expect[2]));
      if (mw_credit === 1'b1) begin
        model::check(map_outstanding > 0, "mw_credit with no map request outstanding");
        map_outstanding--;
      end
      if (lp_valid === 1'b1)
        check_beat();
      offer_grant();
    end
    mode_age = bist_mode === 1'b1 ? mode_age + 1 : 0;
    if (dl_toggle)
      dl_in = ~dl_in;
    else
      dl_in = {model::rand32(), model::rand32(), model::rand32(), model::rand32(), model::rand32(),
               model::rand32(), model::rand32(), model::rand32(), 16'(model::rand32())};
  end

  // RESET
  // The reset acts at the lane's flops two edges after the pin, so outputs are left alone
  // until then. The asynchronous form is released two cycles after the other, as the top does.
  task automatic lane_reset(int length);
    @(negedge clk_core);
    rst_n = 1'b0;
    rst_async_n = 1'b0;
    iq_abort = 1'b1;
    settle = 3;
    granting = 1'b0;
    bist_free = 1'b0;
    bist_rise = '1;
    cfg_enable = 1'b0;
    bist_mode = 1'b0;
    mw_open = '0;
    forget_traffic();
    #0.01;
    model::check(iq_ready === 1'b0, "iq_ready high in the cycle the reset starts");
    repeat (length)
      @(negedge clk_core);
    rst_n = 1'b1;
    repeat (2)
      @(negedge clk_core);
    rst_async_n = 1'b1;
    iq_abort = 1'b0;
  endtask

  // SLOT TIMING
  function automatic logic [17:0] slot_id_of(int n);
    return {model::frame_of(n), model::subframe_of(n), model::slot_of(n)};
  endfunction

  task automatic set_slot(int n);
    @(negedge clk_core);
    tm_slot_id = slot_id_of(n);
    tm_prev_slot_id = slot_id_of(n - 1);
  endtask

  // MAP WRITE PORT
  task automatic map_request(bit bank, int address, logic [15:0] mask, logic [7:0] field, bit clear);
    @(negedge clk_core);
    while (map_outstanding >= 4)
      @(negedge clk_core);
    mw_valid = 1'b1;
    mw_bank = bank;
    mw_addr = 8'(address);
    mw_mask = mask;
    mw_field = field;
    mw_clear = clear;
    map_outstanding++;
    for (int f = 0; f < 16; f++) begin
      int prb;
      prb = 16 * (address % 18) + f;
      if (prb < PRBS && (clear || mask[f]))
        bank_field[bank][address / 18][prb] = clear ? 8'h00 : field;
    end
    @(negedge clk_core);
    mw_valid = 1'b0;
    mw_mask = '0;
    mw_clear = 1'b0;
  endtask

  task automatic map_drain();
    int limit;
    limit = 200;
    while (map_outstanding > 0 && limit > 0) begin
      @(negedge clk_core);
      limit--;
    end
    model::check(map_outstanding == 0, $sformatf("%0d map requests never credited", map_outstanding));
  endtask

  task automatic clear_bank(bit bank);
    for (int word = 0; word < SYMBOLS * 18; word++)
      map_request(bank, word, 16'h0000, 8'h00, 1'b1);
    map_drain();
  endtask

  // Runs of 1 to 80 PRBs, a quarter of them not valid, the rest with a random slice and class.
  task automatic map_symbol(bit bank, int symbol);
    logic [7:0] fields [PRBS];
    int prb;

    prb = 0;
    while (prb < PRBS) begin
      int run;
      logic [7:0] field;
      run = 1 + model::rand_below(model::rand_below(3) == 0 ? 80 : 12);
      field = model::rand_below(4) == 0 ? 8'h00 : {1'b1, 7'(model::rand32())};
      for (int i = 0; i < run && prb < PRBS; i++) begin
        fields[prb] = field;
        prb++;
      end
    end
    map_fields(bank, symbol, fields);
  endtask

  // One request for each run of equal valid fields within a word
  task automatic map_fields(bit bank, int symbol, logic [7:0] fields [PRBS]);
    for (int word = 0; word < 18; word++) begin
      logic [15:0] done_mask;
      done_mask = '0;
      for (int f = 0; f < 16; f++) begin
        logic [15:0] mask;
        int first;
        first = 16 * word + f;
        if (first >= PRBS || done_mask[f] || !fields[first][7])
          continue;
        mask = '0;
        for (int g = f; g < 16; g++)
          if (16 * word + g < PRBS && fields[16 * word + g] == fields[first])
            mask[g] = 1'b1;
        done_mask |= mask;
        map_request(bank, 18 * symbol + word, mask, fields[first], 1'b0);
      end
    end
    map_drain();
  endtask

  task automatic open_banks(logic [1:0] open);
    @(negedge clk_core);
    mw_open = open;
    repeat (4)
      @(negedge clk_core);
  endtask

  // CONFIGURATION
  task automatic configure(bit enable, bit width9, int max_prb);
    @(negedge clk_core);
    cfg_enable = enable;
    cfg_width9 = width9;
    cfg_max_prb = 7'(max_prb);
    repeat (2)
      @(negedge clk_core);
  endtask

  // IQ STIMULUS
  // Each PRB gets its own scale so that every exponent turns up, with a full-scale sample now
  // and then.
  function automatic void make_beats(output logic [127:0] beats [BEATS], input bit full_scale = 1'b0);
    for (int p = 0; p < PRBS; p++) begin
      int shift;
      if (full_scale) begin
        for (int b = 0; b < 3; b++)
          beats[3 * p + b] = {model::rand32(), model::rand32(), model::rand32(), model::rand32()};
        continue;
      end
      shift = int'(model::rand_below(16));
      for (int b = 0; b < 3; b++)
        for (int k = 0; k < 8; k++) begin
          logic [15:0] sample;
          sample = 16'(model::rand32());
          beats[3 * p + b][16 * k +: 16] = 16'($signed(sample) >>> shift);
        end
      if (model::rand_below(10) == 0)
        beats[3 * p + model::rand_below(3)][16 * model::rand_below(8) +: 16] =
          model::rand_below(2) == 0 ? 16'h8000 : 16'h7FFF;
    end
  endfunction

  // Sections and counts that the interface specification gives for one stream-symbol of
  // `taken` beats, taken while the pins hold the present configuration, slot and banks.
  function automatic void expect_symbol(int stream, int symbol, bit parity, int taken, int stray,
                                        logic [127:0] beats [BEATS]);
    lane_section opened [PRBS];
    expect_sections(stream, symbol, parity, taken, stray, beats, opened);
  endfunction

  // As expect_symbol, and opened[p] is the section that PRB p opens
  function automatic void expect_sections(int stream, int symbol, bit parity, int taken, int stray,
                                          logic [127:0] beats [BEATS],
                                          output lane_section opened [PRBS]);
    lane_section open;
    logic [31:0] res [12];
    byte unsigned prb [$];
    int whole;
    int limit;

    foreach (opened[p])
      opened[p] = null;
    if (!cfg_enable)
      return;
    if (!mw_open[parity]) begin
      lane_expect[LANE_DROPPED] += taken + stray;
      return;
    end

    whole = taken / 3;
    limit = int'(cfg_max_prb);
    lane_expect[LANE_DROPPED] += (taken % 3) + stray;
    open = null;
    for (int p = 0; p < whole; p++) begin
      logic [7:0] field;
      field = bank_field[parity][symbol][p];
      if (!field[7]) begin
        lane_expect[LANE_DISCARDED]++;
        open = null;
        continue;
      end
      if (open == null || open.slice != int'(field[5:0]) || open.high != field[6]
          || open.length == limit) begin
        open = new();
        open.start_prb = p;
        open.length = 0;
        open.slice = int'(field[5:0]);
        open.high = field[6];
        open.stream = stream;
        open.symbol = symbol;
        open.slot_id = parity == tm_slot_id[0] ? tm_slot_id : tm_prev_slot_id;
        open.width9 = cfg_width9;
        sections.push_back(open);
        opened[p] = open;
        lane_expect[LANE_CLOSED]++;
      end
      open.length++;
      lane_expect[LANE_STAGED]++;
      for (int b = 0; b < 3; b++)
        for (int k = 0; k < 4; k++)
          res[4 * b + k] = beats[3 * p + b][32 * k +: 32];
      model::compress_prb(res, open.width9, prb);
      foreach (prb[i])
        open.payload.push_back(prb[i]);
    end

    // The lane closes a section at its last PRB when the next PRB's field differs or the
    // section is full. Otherwise a cut leaves it open until the next iq_first.
    if (whole < PRBS && open != null && open.length < limit
        && bank_field[parity][symbol][whole] == {1'b1, open.high, 6'(open.slice)})
      open.cut = 1'b1;
  endfunction

  // One beat on iq_*. The ready seen half a cycle ahead is the one the next edge samples.
  task automatic drive_beat(logic [127:0] data, bit first, int stream, int symbol, bit parity);
    @(negedge clk_core);
    iq_data = data;
    iq_valid = 1'b1;
    iq_first = first;
    iq_stream = 5'(stream);
    iq_symbol = 4'(symbol);
    iq_slot = parity;
    beat_driven_ns = $realtime;
    #0.01;
    while (iq_ready !== 1'b1 && !iq_abort) begin
      if (rst_async_n === 1'b1)
        lane_expect[LANE_STALLED]++;
      @(negedge clk_core);
      #0.01;
    end
  endtask

  task automatic send_symbol(int stream, int symbol, bit parity, int taken = BEATS, int stray = 0,
                             int pause_odds = 0);
    logic [127:0] beats [BEATS];

    make_beats(beats);
    expect_symbol(stream, symbol, parity, taken, stray, beats);
    @(negedge clk_core);
    iq_stream = 5'(stream);
    iq_symbol = 4'(symbol);
    iq_slot = parity;
    for (int i = 0; i < taken + stray && !iq_abort; i++) begin
      drive_beat(beats[i % BEATS], i == 0 && taken > 0, stream, symbol, parity);
      if (pause_odds > 0 && model::rand_below(pause_odds) == 0) begin
        @(negedge clk_core);
        iq_valid = 1'b0;
        iq_first = 1'b0;
        repeat (model::rand_below(6))
          @(negedge clk_core);
      end
    end
    @(negedge clk_core);
    iq_valid = 1'b0;
    iq_first = 1'b0;
  endtask

  // A whole stream-symbol that leaves iq_valid high after its last beat, so that the next one
  // follows at once. iq_pause[p] idle cycles follow PRB p, and the edge that takes the last
  // beat of a PRB marked in iq_timed is kept in the section that the PRB opens.
  int iq_pause [PRBS];
  bit iq_timed [PRBS];
  realtime symbol_start_ns = 0.0;

  task automatic offer_symbol(int stream, int symbol, bit parity, bit full_scale,
                              output longint unsigned first_edge);
    logic [127:0] beats [BEATS];
    lane_section opened [PRBS];

    make_beats(beats, full_scale);
    expect_sections(stream, symbol, parity, BEATS, 0, beats, opened);
    first_edge = 0;
    for (int i = 0; i < BEATS && !iq_abort; i++) begin
      int p;
      p = i / 3;
      drive_beat(beats[i], i == 0, stream, symbol, parity);
      if (i == 0) begin
        first_edge = cycle + 1;
        symbol_start_ns = beat_driven_ns;
      end
      if (i % 3 != 2)
        continue;
      if (iq_timed[p]) begin
        model::check(opened[p] != null, $sformatf("timed PRB %0d opens no section", p));
        if (opened[p] != null)
          opened[p].ready_edge = cycle + 1;
      end
      if (iq_pause[p] > 0) begin
        @(negedge clk_core);
        iq_valid = 1'b0;
        iq_first = 1'b0;
        repeat (iq_pause[p] - 1)
          @(negedge clk_core);
      end
    end
  endtask

  task automatic end_offers();
    @(negedge clk_core);
    iq_valid = 1'b0;
    iq_first = 1'b0;
    foreach (iq_pause[p]) begin
      iq_pause[p] = 0;
      iq_timed[p] = 1'b0;
    end
  endtask

  // DRAIN AND COUNTERS
  task automatic wait_drained(int limit);
    while ((received < sections.size() || granted.size() > 0) && limit > 0) begin
      @(negedge clk_core);
      limit--;
    end
    model::check(received == sections.size() && granted.size() == 0,
                 $sformatf("%0d of %0d sections received", received, sections.size()));
  endtask

  task automatic check_counters();
    string names [5] = '{"staged", "dropped", "discarded", "closed", "stalled"};
    repeat (16)
      @(negedge clk_core);
    for (int k = 0; k < 5; k++) begin
      st_sel = 3'(k);
      repeat (2)
        @(negedge clk_core);
      model::check(st_data == 32'(lane_expect[k]),
                   $sformatf("lane counter %0d (%s) is %0d, expected %0d", k, names[k], st_data,
                             lane_expect[k]));
    end
    model::note($sformatf("counters %0d staged, %0d dropped, %0d discarded, %0d closed, %0d stalled",
                          lane_expect[0], lane_expect[1], lane_expect[2], lane_expect[3],
                          lane_expect[4]));
  endtask

  // MBIST
  task automatic start_mbist();
    @(negedge clk_core);
    bist_mode = 1'b1;
    repeat (4)
      @(negedge clk_core);
    bist_free = 1'b1;
    bist_start = 1'b1;
    bist_rise = cycle + 1 + BIST_CYCLES;
    @(negedge clk_core);
    bist_start = 1'b0;
    repeat (4)
      @(negedge clk_core);
    bist_free = 1'b0;
  endtask

  task automatic run_mbist();
    start_mbist();
    while (cycle < bist_rise + 200)
      @(negedge clk_core);
  endtask

  task automatic leave_mbist();
    @(negedge clk_core);
    bist_mode = 1'b0;
    repeat (4)
      @(negedge clk_core);
  endtask

  // TRAFFIC
  // Whole banks are cleared first because nothing else puts the macros in a known state.
  task automatic prepare_slot(int slot, int symbol_count);
    set_slot(slot);
    clear_bank(1'(slot));
    for (int s = 0; s < symbol_count; s++)
      map_symbol(1'(slot), s);
  endtask

  task automatic traffic_burst(int slot, int first_stream);
    granting = 1'b1;
    configure(1'b1, 1'b1, 52);
    send_symbol(first_stream, 0, 1'(slot), BEATS, 0, 20);
    configure(1'b1, 1'b0, 7);
    send_symbol(first_stream + 1, 1, 1'(slot));
    configure(1'b1, 1'b1, 64);
    send_symbol(first_stream + 2, 2, 1'(slot), BEATS, 0, 8);
    wait_drained(4000);
  endtask

  // RUNS
  task automatic run_traffic();
    int slot;
    slot = 2 * int'(model::rand_below(2000)) + 1;

    lane_reset(8);
    repeat (40)
      @(negedge clk_core);

    // stray beats after reset, then a slot with bank 1 open
    configure(1'b1, 1'b1, 52);
    send_symbol(3, 0, 1'b1, 0, 5);
    prepare_slot(slot, 4);
    clear_bank(1'(slot + 1));
    open_banks(2'b10);
    traffic_burst(slot, 0);

    // single-PRB sections held back until staging pushes back
    configure(1'b1, 1'b0, 1);
    granting = 1'b0;
    fork
      send_symbol(9, 3, 1'b1);
      begin
        repeat (600)
          @(negedge clk_core);
        granting = 1'b1;
      end
    join
    wait_drained(4000);

    // enable low, a closed bank, a cut stream-symbol and stray beats
    configure(1'b0, 1'b1, 20);
    send_symbol(4, 1, 1'b1, BEATS, 3);
    configure(1'b1, 1'b1, 20);
    send_symbol(5, 2, 1'b0, 200);
    send_symbol(6, 0, 1'b1, 399);
    send_symbol(7, 1, 1'b1, BEATS, 4);
    wait_drained(4000);

    // next slot: bank 0 opens, late IQ of the slot before is stamped with the previous ID
    for (int s = 0; s < 3; s++)
      map_symbol(1'(slot + 1), s);
    set_slot(slot + 1);
    open_banks(2'b11);
    cut_through = 1'b0;
    configure(1'b1, 1'b1, 33);
    send_symbol(10, 2, 1'b1);
    send_symbol(11, 0, 1'b0, BEATS, 0, 10);
    cut_through = 1'b1;
    traffic_burst(slot + 1, 12);
    check_counters();

    // symbol 13 of all 32 streams reports bank 0 idle
    map_symbol(1'b0, 13);
    configure(1'b1, 1'b1, 64);
    for (int stream = 0; stream < 32; stream++) begin
      model::check(mw_idle[0] === 1'b0, $sformatf("mw_idle[0] high before stream %0d has ended", stream));
      send_symbol(stream, 13, 1'b0);
    end
    repeat (8)
      @(negedge clk_core);
    model::check(mw_idle == 2'b01, $sformatf("mw_idle %02b after symbol 13 of bank 0", mw_idle));
    wait_drained(20000);
    check_counters();
  endtask

  task automatic run_mbist_test();
    lane_reset(8);
    repeat (40)
      @(negedge clk_core);
    run_mbist();
    run_mbist();

    // A one-cycle reset in mid-run with a start in the cycle after it. The lane's pin takes
    // the start just before the reset reaches the flops, so the reset must clear it in every
    // engine. The mode is dropped so that an engine left running would fail.
    start_mbist();
    repeat (1500)
      @(negedge clk_core);
    rst_n = 1'b0;
    rst_async_n = 1'b0;
    settle = 3;
    bist_rise = '1;
    @(negedge clk_core);
    rst_n = 1'b1;
    bist_start = 1'b1;
    @(negedge clk_core);
    bist_start = 1'b0;
    bist_mode = 1'b0;
    @(negedge clk_core);
    rst_async_n = 1'b1;
    repeat (2000)
      @(negedge clk_core);

    // a two-cycle reset in mid-run, then a full run
    start_mbist();
    repeat (700)
      @(negedge clk_core);
    lane_reset(2);
    repeat (100)
      @(negedge clk_core);
    run_mbist();

    // back to mission mode with working banks
    leave_mbist();
    prepare_slot(6, 3);
    open_banks(2'b01);
    traffic_burst(6, 20);
    check_counters();
  endtask

  task automatic run_reset_test();
    lane_reset(8);
    repeat (20)
      @(negedge clk_core);

    // a two-cycle reset while beats are on iq_* and lp_*
    prepare_slot(41, 3);
    open_banks(2'b10);
    granting = 1'b1;
    configure(1'b1, 1'b1, 40);
    fork
      send_symbol(1, 0, 1'b1);
      begin
        repeat (500)
          @(negedge clk_core);
        lane_reset(2);
      end
    join
    repeat (30)
      @(negedge clk_core);

    prepare_slot(42, 3);
    open_banks(2'b01);
    traffic_burst(42, 8);
    check_counters();

    // a one-cycle reset after a quiet spell
    lane_reset(1);
    repeat (30)
      @(negedge clk_core);
    prepare_slot(43, 3);
    open_banks(2'b10);
    traffic_burst(43, 16);
    check_counters();
  endtask

  // An early iq_first two beats into PRB 90, whose two beats are dropped
  task automatic run_cut_prb();
    lane_reset(8);
    repeat (20)
      @(negedge clk_core);

    prepare_slot(7, 2);
    open_banks(2'b10);
    granting = 1'b1;
    configure(1'b1, 1'b1, 16);
    send_symbol(2, 0, 1'b1, 3 * 90 + 2);
    send_symbol(3, 1, 1'b1);
    wait_drained(4000);
    check_counters();
  endtask

  // PEAK WORKLOAD
  // Carrier 0's map: PRB p of symbol s takes slice (18 s + p div 16) mod 64, of class slice mod 2.
  localparam int PEAK_FIRST_SYMBOL = 6;
  localparam int PEAK_SYMBOLS = 8;

  task automatic map_peak(bit bank, int symbol);
    logic [7:0] fields [PRBS];
    foreach (fields[p]) begin
      int slice;
      slice = (18 * symbol + p / 16) % 64;
      fields[p] = {1'b1, 1'(slice % 2), 6'(slice)};
    end
    map_fields(bank, symbol, fields);
  endtask

  // All 32 streams of the last eight symbols back to back, so symbol 13 also reports bank 0
  // idle. The 69,888 staged PRBs carry lane counter 0 into its upper half. The figures bound
  // the window in which the lane carries the load.
  task automatic run_workload();
    int slot;
    longint unsigned first_taken;
    longint unsigned start_edge;
    realtime start_ns;

    slot = 2 * int'(model::rand_below(2000));
    lane_reset(8);
    repeat (20)
      @(negedge clk_core);
    dl_toggle = 1'b1;

    set_slot(slot);
    clear_bank(1'b0);
    for (int s = PEAK_FIRST_SYMBOL; s < PEAK_FIRST_SYMBOL + PEAK_SYMBOLS; s++)
      map_peak(1'b0, s);
    open_banks(2'b01);
    configure(1'b1, 1'b1, 52);
    granting = 1'b1;
    refusals = 1'b0;
    head_lag = 2;

    start_edge = 0;
    start_ns = 0.0;
    for (int s = PEAK_FIRST_SYMBOL; s < PEAK_FIRST_SYMBOL + PEAK_SYMBOLS; s++)
      for (int stream = 0; stream < 32; stream++) begin
        offer_symbol(stream, s, 1'b0, 1'b1, first_taken);
        if (start_edge == 0) begin
          start_edge = first_taken;
          start_ns = symbol_start_ns;
        end
      end
    end_offers();
    wait_drained(4000);

    model::check(sections.size() == 18 * 32 * PEAK_SYMBOLS,
                 $sformatf("%0d sections expected, where the peak workload makes %0d", sections.size(),
                           18 * 32 * PEAK_SYMBOLS));
    model::check(mw_idle == 2'b01, $sformatf("mw_idle %02b after symbol 13 of bank 0", mw_idle));
    model::note($sformatf("peak workload: %0d stream-symbols, %0d PRBs in %0d cycles, %0d stalls",
                          32 * PEAK_SYMBOLS, lane_expect[LANE_STAGED], last_beat_cycle - start_edge,
                          lane_expect[LANE_STALLED]));
    $display("FIGURE peak_start_ns %0.3f", start_ns);
    $display("FIGURE peak_end_ns %0.3f", last_beat_ns);
    $display("FIGURE peak_prbs %0d", lane_expect[LANE_STAGED]);
    $display("FIGURE peak_cycles %0d", last_beat_cycle - start_edge);
    check_counters();
  endtask

  // LATENCY
  // Cycles from the edge that takes a PRB's last beat to the edge that puts its beat on lp_*,
  // for single-PRB sections and for the first PRB of longer ones, each followed by a pause or
  // by unmapped PRBs so that it leaves before the next timed PRB comes in.
  localparam int LANE_LATENCY_LIMIT = 12;
  localparam int LATENCY_PAUSE = 30;

  function automatic logic [7:0] field_of(int slice);
    return {1'b1, 1'(slice % 2), 6'(slice)};
  endfunction

  task automatic latency_symbol(int stream, int symbol, bit width9, int max_prb,
                                logic [7:0] fields [PRBS], ref int timed);
    longint unsigned first_taken;
    map_fields(1'b1, symbol, fields);
    configure(1'b1, width9, max_prb);
    foreach (iq_timed[p])
      if (iq_timed[p]) begin
        bit unmapped_after;
        unmapped_after = p + 8 < PRBS;
        for (int q = p + 1; q <= p + 8 && q < PRBS; q++)
          unmapped_after &= !fields[q][7];
        if (!unmapped_after)
          iq_pause[p] = LATENCY_PAUSE;
        timed++;
      end
    iq_pause[PRBS - 1] = LATENCY_PAUSE;
    offer_symbol(stream, symbol, 1'b1, 1'b0, first_taken);
    end_offers();
    wait_drained(2000);
  endtask

  task automatic run_latency();
    logic [7:0] fields [PRBS];
    int timed;

    lane_reset(8);
    repeat (20)
      @(negedge clk_core);
    set_slot(2 * int'(model::rand_below(2000)) + 1);
    clear_bank(1'b1);
    open_banks(2'b10);
    granting = 1'b1;
    refusals = 1'b0;
    head_lag = 2;
    timed = 0;

    // single PRBs closed by an unmapped or another field, runs opened in cut-through, a run
    // split at max_prb, alternating fields and the stream-symbol's last PRB
    foreach (fields[p])
      fields[p] = 8'h00;
    fields[0] = field_of(1);
    fields[10] = field_of(2);
    fields[11] = field_of(3);
    for (int p = 21; p <= 31; p++)
      fields[p] = field_of(4);
    for (int p = 41; p <= 44; p++)
      fields[p] = field_of(5);
    for (int p = 45; p <= 47; p++)
      fields[p] = field_of(6);
    for (int p = 60; p <= 120; p++)
      fields[p] = field_of(7);
    for (int p = 150; p < 162; p++)
      fields[p] = field_of(8 + p % 4);
    fields[200] = field_of(12);
    fields[272] = field_of(13);
    foreach (iq_timed[p])
      iq_timed[p] = p inside {0, 10, 11, 21, 41, 60, 112, 200, 272} || (p >= 150 && p < 162);
    iq_pause[111] = LATENCY_PAUSE;
    latency_symbol(3, 2, 1'b1, 52, fields, timed);

    // max_prb 1 at 8 bits: every PRB a section of its own
    foreach (fields[p])
      fields[p] = 8'h00;
    for (int p = 0; p < 6; p++)
      fields[p] = field_of(14);
    for (int p = 100; p < 103; p++)
      fields[p] = field_of(15 + p % 2);
    foreach (iq_timed[p])
      iq_timed[p] = p < 6 || (p >= 100 && p < 103);
    latency_symbol(17, 3, 1'b0, 1, fields, timed);

    // max_prb 3: sections opened behind a full one
    foreach (fields[p])
      fields[p] = 8'h00;
    for (int p = 30; p < 39; p++)
      fields[p] = field_of(16);
    for (int p = 240; p < 272; p++)
      fields[p] = field_of(17 + (p / 4) % 2);
    foreach (iq_timed[p])
      iq_timed[p] = p inside {30, 33, 36};
    iq_pause[32] = LATENCY_PAUSE;
    iq_pause[35] = LATENCY_PAUSE;
    latency_symbol(30, 4, 1'b1, 3, fields, timed);

    model::check(latency_count == timed, $sformatf("%0d of %0d timed PRBs seen on lp_*", latency_count, timed));
    model::note($sformatf("largest lane latency %0d cycles over %0d PRBs", latency_max, latency_count));
    $display("FIGURE lane_latency %0d", latency_max);
    model::check(latency_max <= LANE_LATENCY_LIMIT,
                 $sformatf("lane latency %0d cycles, above %0d", latency_max, LANE_LATENCY_LIMIT));
    check_counters();
  endtask

  // SATURATION
  // Whole-band sections at max_prb 64 with IQ back to back across stream-symbols. The rate
  // is taken between the first beats of the first and the third.
  localparam int SATURATE_SYMBOLS = 4;

  task automatic run_saturate();
    logic [7:0] fields [PRBS];
    longint unsigned first_edge [SATURATE_SYMBOLS];
    real prb_cycles;

    lane_reset(8);
    repeat (20)
      @(negedge clk_core);
    model::check(ulfh_pkg::COLUMNS >= 3 && ulfh_pkg::COLUMNS <= 6,
                 $sformatf("COLUMNS %0d outside 3 to 6", ulfh_pkg::COLUMNS));
    $display("FIGURE columns %0d", ulfh_pkg::COLUMNS);

    set_slot(2 * int'(model::rand_below(2000)) + 1);
    clear_bank(1'b1);
    foreach (fields[p])
      fields[p] = field_of(1);
    for (int s = 1; s <= SATURATE_SYMBOLS; s++)
      map_fields(1'b1, s, fields);
    open_banks(2'b10);
    configure(1'b1, 1'b1, 64);
    granting = 1'b1;
    refusals = 1'b0;
    head_lag = 2;

    for (int i = 0; i < SATURATE_SYMBOLS; i++)
      offer_symbol(5, 1 + i, 1'b1, 1'b0, first_edge[i]);
    end_offers();
    wait_drained(4000);
    prb_cycles = real'(first_edge[2] - first_edge[0]) / real'(2 * PRBS);
    model::note($sformatf("%0d stream-symbols back to back, %0d stalls",
                          SATURATE_SYMBOLS, lane_expect[LANE_STALLED]));
    $display("FIGURE prb_cycles %0.2f", prb_cycles);
    model::check(prb_cycles * ulfh_pkg::COLUMNS <= 12.0,
                 $sformatf("%0.2f cycles a PRB at %0d columns, above 12", prb_cycles, ulfh_pkg::COLUMNS));
    check_counters();
  endtask

  // BACKLOG
  // Grants are held while the short sections of two stream-symbols pile up, so the lane port
  // fetches the older ones from the descriptor store and the side entries after sections of
  // the next stream-symbol, with another stream and slot stamp, have been allocated. Each
  // round moves the section indices on by about 40.
  localparam int BACKLOG_ROUNDS = 6;

  task automatic map_short(bit bank, int symbol, int first, int last);
    logic [7:0] fields [PRBS];
    int prb;
    foreach (fields[p])
      fields[p] = 8'h00;
    prb = first;
    while (prb <= last) begin
      int run;
      logic [7:0] field;
      run = 1 + model::rand_below(6);
      field = {1'b1, 7'(model::rand32())};
      for (int i = 0; i < run && prb <= last; i++) begin
        fields[prb] = field;
        prb++;
      end
    end
    map_fields(bank, symbol, fields);
  endtask

  task automatic run_backlog();
    logic [7:0] fields [PRBS];
    int slot;
    longint unsigned first_taken;

    slot = 2 * int'(model::rand_below(2000)) + 1;
    lane_reset(8);
    repeat (20)
      @(negedge clk_core);
    set_slot(slot);
    clear_bank(1'b0);
    clear_bank(1'b1);
    open_banks(2'b11);
    configure(1'b1, 1'b1, 64);
    head_lag = 2;

    for (int round = 0; round < BACKLOG_ROUNDS; round++) begin
      int symbol;
      symbol = round % SYMBOLS;
      map_short(1'b1, symbol, 200, PRBS - 1);
      map_short(1'b0, symbol, 0, 100);
      configure(1'b1, round % 2 == 0, 64);
      granting = 1'b0;
      fork
        begin
          offer_symbol(2 * round, symbol, 1'b1, 1'b0, first_taken);
          offer_symbol(2 * round + 1, symbol, 1'b0, 1'b0, first_taken);
          end_offers();
        end
        begin
          repeat (BEATS + 300)
            @(negedge clk_core);
          granting = 1'b1;
        end
      join
      wait_drained(4000);
    end

    // a 64-PRB section released late, so the two-PRB section of its class behind it is
    // granted while it still sends and closes while it waits
    foreach (fields[p])
      fields[p] = 8'h00;
    for (int p = 0; p < 64; p++)
      fields[p] = field_of(21);
    fields[64] = field_of(23);
    fields[65] = field_of(23);
    map_fields(1'b1, BACKLOG_ROUNDS, fields);
    granting = 1'b0;
    fork
      begin
        offer_symbol(30, BACKLOG_ROUNDS, 1'b1, 1'b0, first_taken);
        end_offers();
      end
      begin
        repeat (3 * 58)
          @(negedge clk_core);
        granting = 1'b1;
      end
    join
    wait_drained(4000);
    check_counters();
  endtask

  // ENDING A RUN
  task automatic finish_run();
    model::note($sformatf("%0d sections checked in all, %0d ended by a beat without data, %0d checks",
                          sections_checked, empty_ends, checks));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    rst_async_n = 1'b0;
    settle = 4;
    bist_free = 1'b1;
    forget_traffic();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "traffic";

    case (test_name)
      "traffic": run_traffic();
      "mbist":   run_mbist_test();
      "reset":   run_reset_test();
      "cut_prb": run_cut_prb();
      "workload": run_workload();
      "latency": run_latency();
      "saturate": run_saturate();
      "backlog": run_backlog();
      default:   model::fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // WATCHDOG
  initial begin
    longint limit;
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "traffic";
    if (!$value$plusargs("watchdog=%d", limit))
      limit = name == "workload" ? 300000 : 150000;
    while (cycle < limit)
      @(posedge clk_core);
    $display("BENCH FAIL watchdog after %0d cycles in %s", limit, test_name);
    $finish;
  end

endmodule
