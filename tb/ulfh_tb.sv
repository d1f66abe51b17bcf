`timescale 1ns / 1ps

module ulfh_tb;

  import ulfh_tb_pkg::*;

  // CLOCKS AND RESETS
  real period_ns = 0.8138;
  real reg_period_ns = 10.0;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n;
  logic rst_reg_n;

  // PORTS
  logic [127:0] iq_data [LANES];
  logic         iq_valid [LANES];
  logic         iq_first [LANES];
  logic [4:0]   iq_stream [LANES];
  logic [3:0]   iq_symbol [LANES];
  logic         iq_slot [LANES];
  logic         iq_ready [LANES];

  logic [63:0]  cp_tdata;
  logic [7:0]   cp_tkeep;
  logic         cp_tvalid;
  logic         cp_tlast;
  logic         cp_tready;

  logic [255:0] up_tdata;
  logic [31:0]  up_tkeep;
  logic         up_tvalid;
  logic         up_tlast;
  logic         up_tready;

  logic [271:0] dl_west = '0;
  logic [271:0] dl_east;

  logic         tim_strobe = 1'b0;
  logic [7:0]   tim_frame = '0;
  logic [3:0]   tim_subframe = '0;
  logic [5:0]   tim_slot = '0;
  logic [3:0]   tim_symbol = '0;

  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic [36:0]  scan_out;

  string test_name;

  // DESIGN
  ulfh_top dut (
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_reg_n    (rst_reg_n),
    .iq0_data     (iq_data[0]),
    .iq0_valid    (iq_valid[0]),
    .iq0_first    (iq_first[0]),
    .iq0_stream   (iq_stream[0]),
    .iq0_symbol   (iq_symbol[0]),
    .iq0_slot     (iq_slot[0]),
    .iq0_ready    (iq_ready[0]),
    .iq1_data     (iq_data[1]),
    .iq1_valid    (iq_valid[1]),
    .iq1_first    (iq_first[1]),
    .iq1_stream   (iq_stream[1]),
    .iq1_symbol   (iq_symbol[1]),
    .iq1_slot     (iq_slot[1]),
    .iq1_ready    (iq_ready[1]),
    .iq2_data     (iq_data[2]),
    .iq2_valid    (iq_valid[2]),
    .iq2_first    (iq_first[2]),
    .iq2_stream   (iq_stream[2]),
    .iq2_symbol   (iq_symbol[2]),
    .iq2_slot     (iq_slot[2]),
    .iq2_ready    (iq_ready[2]),
    .iq3_data     (iq_data[3]),
    .iq3_valid    (iq_valid[3]),
    .iq3_first    (iq_first[3]),
    .iq3_stream   (iq_stream[3]),
    .iq3_symbol   (iq_symbol[3]),
    .iq3_slot     (iq_slot[3]),
    .iq3_ready    (iq_ready[3]),
    .cp_tdata     (cp_tdata),
    .cp_tkeep     (cp_tkeep),
    .cp_tvalid    (cp_tvalid),
    .cp_tlast     (cp_tlast),
    .cp_tready    (cp_tready),
    .up_tdata     (up_tdata),
    .up_tkeep     (up_tkeep),
    .up_tvalid    (up_tvalid),
    .up_tlast     (up_tlast),
    .up_tready    (up_tready),
    .dl_west      (dl_west),
    .dl_east      (dl_east),
    .tim_strobe   (tim_strobe),
    .tim_frame    (tim_frame),
    .tim_subframe (tim_subframe),
    .tim_slot     (tim_slot),
    .tim_symbol   (tim_symbol),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (37'd0),
    .scan_out     (scan_out)
  );

  // DRIVERS AND MONITOR
  for (genvar lane = 0; lane < LANES; lane++) begin : g_iq
    ulfh_iq_driver #(
      .LANE (lane)
    ) u_driver (
      .clk    (clk_core),
      .rst_n  (rst_core_n),
      .data   (iq_data[lane]),
      .valid  (iq_valid[lane]),
      .first  (iq_first[lane]),
      .stream (iq_stream[lane]),
      .symbol (iq_symbol[lane]),
      .slot   (iq_slot[lane]),
      .ready  (iq_ready[lane])
    );
  end

  ulfh_cp_driver u_cp (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .tdata  (cp_tdata),
    .tkeep  (cp_tkeep),
    .tvalid (cp_tvalid),
    .tlast  (cp_tlast),
    .tready (cp_tready)
  );

  ulfh_up_monitor u_up (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .tdata  (up_tdata),
    .tkeep  (up_tkeep),
    .tvalid (up_tvalid),
    .tlast  (up_tlast),
    .tready (up_tready)
  );

  // CLOCK GENERATION
  // The register clock starts a third of a period late so its edges drift across the core's.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8138;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(reg_period_ns / 3.0);
    forever begin
      #(reg_period_ns / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  always @(negedge clk_core)
    cycle++;

  // Both resets fall just after time 0 rather than start low. A level held from time 0 gives
  // no edge, so flops with an asynchronous reset would stay unknown until their first clock.
  initial begin
    #0.1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
  end

  // SLOT TIMING
  int  symbol_cycles = 300;
  bit  timing_run;
  int  next_slot;
  int  next_symbol;
  int  strobe_count;
  bit  strobe_sent;
  int  sent_slot;
  int  sent_symbol;

  bit  strobe_landed;
  longint unsigned strobe_cycle;   // edge that sampled the last strobe

  // The block takes a strobe from the edge after the one that samples it, so the model
  // moves on at the falling edge in between.
  always @(negedge clk_core)
    if (strobe_landed) begin
      strobe_landed = 1'b0;
      if (rst_core_n === 1'b1)
        model::strobe_taken(sent_slot, sent_symbol);
    end

  always @(posedge clk_core) begin
    if (strobe_sent) begin
      strobe_sent = 1'b0;
      strobe_landed = 1'b1;
      strobe_cycle = cycle;
    end
    tim_strobe <= 1'b0;
    if (timing_run) begin
      strobe_count++;
      if (strobe_count >= symbol_cycles) begin
        strobe_count = 0;
        tim_strobe <= 1'b1;
        tim_frame <= model::frame_of(next_slot);
        tim_subframe <= model::subframe_of(next_slot);
        tim_slot <= model::slot_of(next_slot);
        tim_symbol <= 4'(next_symbol);
        strobe_sent = 1'b1;
        sent_slot = next_slot;
        sent_symbol = next_symbol;
        next_symbol++;
        if (next_symbol == SYMBOLS) begin
          next_symbol = 0;
          next_slot++;
        end
      end
    end
  end

  function automatic int tick_now();
    return now_slot * SYMBOLS + now_symbol;
  endfunction

  task automatic wait_tick(int slot, int symbol);
    while (now_slot < 0 || tick_now() < slot * SYMBOLS + symbol)
      @(posedge clk_core);
  endtask

  task automatic start_timing(int slot);
    next_slot = slot;
    next_symbol = 0;
    strobe_count = symbol_cycles - 4;
    timing_run = 1'b1;
  endtask

  // PASS-THROUGH
  // dl_east must equal dl_west four edges earlier through both resets.
  logic [271:0] dl_history [4];
  int dl_filled = 0;
  bit dl_toggle = 1'b0;
  logic [31:0] dl_seed = 32'h1357_9BDF;

  always @(posedge clk_core) begin
    if (dl_filled >= 4)
      model::check(dl_east === dl_history[3], "dl_east is not dl_west four cycles later");
    for (int i = 3; i > 0; i--)
      dl_history[i] = dl_history[i - 1];
    dl_history[0] = dl_west;
    if (dl_filled < 4)
      dl_filled++;
    if (dl_toggle)
      dl_west <= ~dl_west;
    else
      for (int w = 0; w < 9; w++) begin
        dl_seed = dl_seed ^ (dl_seed << 13);
        dl_seed = dl_seed ^ (dl_seed >> 17);
        dl_seed = dl_seed ^ (dl_seed << 5);
        dl_west[32 * w +: 32] <= dl_seed;
      end
  end

  // PORTS HELD IN RESET AND MBIST
  bit in_mbist;

  // The mode changes at some cycle inside the access that writes it, so the ports are checked
  // closed from the acknowledge of the write that sets it to the request of the write that
  // clears it. A core reset clears the mode.
  always @(posedge reg_ack)
    if (reg_req === 1'b1 && reg_we === 1'b1 && reg_addr === REG_BIST_CTRL && reg_wdata[0] === 1'b1)
      in_mbist = 1'b1;

  always @(posedge reg_req)
    if (reg_we === 1'b1 && reg_addr === REG_BIST_CTRL && reg_wdata[0] !== 1'b1)
      in_mbist = 1'b0;

  always @(negedge rst_core_n)
    in_mbist = 1'b0;

  // One failure is counted for each stretch of cycles in which a port stays open.
  bit port_open;

  always @(posedge clk_core) begin
    logic [3:0] readies;
    bit open;
    for (int l = 0; l < LANES; l++)
      readies[l] = iq_ready[l];
    open = up_checking && (rst_core_n === 1'b0 || in_mbist)
           && !(cp_tready === 1'b0 && up_tvalid === 1'b0 && readies === 4'b0000);
    if (open && !port_open)
      model::fail($sformatf("ports open in %s: cp_tready %b up_tvalid %b iq_ready %b",
                            in_mbist ? "MBIST" : "core reset", cp_tready, up_tvalid, readies));
    port_open = open;
  end

  // REGISTER PORT
  bit reg_checking;
  bit reg_reset_seen;

  bit rdata_stuck;

  always @(posedge clk_reg) begin
    if (reg_checking && rst_reg_n === 1'b1) begin
      if (reg_ack !== 1'b1 && reg_rdata !== '0 && !rdata_stuck)
        model::fail($sformatf("reg_rdata %h without reg_ack", reg_rdata));
      rdata_stuck = reg_ack !== 1'b1 && reg_rdata !== '0;
      if (reg_ack === 1'b1)
        model::check(reg_req === 1'b1, "reg_ack without a request");
    end
    if (reg_checking && rst_reg_n === 1'b0) begin
      if (reg_reset_seen)
        model::check(reg_ack === 1'b0 && reg_rdata === '0, "register port active in register reset");
      reg_reset_seen = 1'b1;
    end else
      reg_reset_seen = 1'b0;
  end

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit held = 1'b0);
    int waited;
    int limit;
    if (!held) begin
      @(negedge clk_reg);
      reg_we = write;
      reg_addr = addr;
      reg_wdata = wdata;
      reg_req = 1'b1;
    end
    limit = addr < 16'h0100 ? 4 : 16;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 64);
    model::check(reg_ack === 1'b1, $sformatf("no reg_ack for address %h", addr));
    model::check(waited <= limit, $sformatf("reg_ack for address %h after %0d cycles", addr, waited));
    rdata = reg_rdata;
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  // Leaving MBIST sets every sequence count to 0, and a core reset leaves the mode.
  bit bist_selected;

  always @(negedge rst_core_n)
    bist_selected = 1'b0;

  task automatic reg_write(logic [15:0] addr, logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, addr, value, unused);
    if (addr == REG_BIST_CTRL) begin
      if (bist_selected && !value[0])
        model::leave_mbist();
      bist_selected = value[0];
    end
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] value);
    reg_access(1'b0, addr, '0, value);
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] value, string what);
    logic [31:0] got;
    reg_read(addr, got);
    model::check(got === value, $sformatf("%s: register %h reads %h, expected %h", what, addr, got, value));
  endtask

  // CONFIGURATION
  task automatic write_slice(int index, slice_t entry);
    reg_write(REG_SLICE_DATA0, entry[31:0]);
    reg_write(REG_SLICE_DATA1, entry[63:32]);
    reg_write(REG_SLICE_WRITE, 32'(index));
    slices[index] = entry;
  endtask

  // Unused entries go in first, sharing one data pair.
  task automatic write_all_slices(bit used [64]);
    reg_write(REG_SLICE_DATA0, '0);
    reg_write(REG_SLICE_DATA1, '0);
    for (int i = 0; i < 64; i++)
      if (!used[i]) begin
        reg_write(REG_SLICE_WRITE, 32'(i));
        slices[i] = '0;
      end
    for (int i = 0; i < 64; i++)
      if (used[i])
        write_slice(i, slices[i]);
  endtask

  task automatic write_ctrl(bit enable, bit nine, int prbs);
    reg_write(REG_CTRL, {15'd0, 9'(prbs), 6'd0, nine, enable});
    enabled = enable;
    width9 = nine;
    max_prb = prbs > 64 ? 64 : (prbs < 1 ? 1 : prbs);
  endtask

  task automatic write_macs();
    mac_da = 48'h0200_5E10_2030;
    mac_sa = 48'h0A1B_2C3D_4E5F;
    reg_write(REG_MAC_DA_HI, {16'd0, mac_da[47:32]});
    reg_write(REG_MAC_DA_LO, mac_da[31:0]);
    reg_write(REG_MAC_SA_HI, {16'd0, mac_sa[47:32]});
    reg_write(REG_MAC_SA_LO, mac_sa[31:0]);
  endtask

  task automatic wait_core_out_of_reset();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      reg_read(REG_STATUS, status);
      tries++;
    end while (status[1] !== 1'b0 && tries < 50);
    model::check(status[1] === 1'b0, "REG_STATUS.core_in_reset stays set");
  endtask

  // Power-up: both resets from time 0, released together.
  task automatic power_up();
    model::core_reset_model();
    count_known = '{default: 1'b1};
    repeat (4) @(posedge clk_reg);
    @(negedge clk_core);
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    reg_checking = 1'b1;
    repeat (2) @(posedge clk_reg);
    wait_core_out_of_reset();
    up_checking = 1'b1;
    reg_expect(REG_ID, 32'h554C_4648, "ID");
  endtask

  // Slices 0 to count-1 in use, classes mixed.
  task automatic setup_slices(int count);
    bit used [64];
    for (int i = 0; i < 64; i++) begin
      used[i] = i < count;
      slices[i] = model::make_slice(i, (i % 3) != 1);
    end
    write_all_slices(used);
  endtask

  // TRAFFIC HELPERS
  int cp_pushed;

  task automatic send_cp(cp_frame frame);
    cp_frames.push_back(frame);
    cp_pushed++;
  endtask

  task automatic wait_cp_sent();
    while (cp_done < cp_pushed)
      @(posedge clk_core);
  endtask

  function automatic cp_section_t section(int start_prb, int num_prb, int num_symbol, int id = 7);
    cp_section_t value;
    value.start_prb = start_prb;
    value.num_prb = num_prb;
    value.num_symbol = num_symbol;
    value.section_id = id;
    return value;
  endfunction

  // Random message of 1 to 4 sections for one slot and carrier
  function automatic cp_frame random_message(int carrier, int slot, int first_symbol,
                                             int last_symbol, int slice_count);
    cp_section_t list [$];
    int sections;
    int slice;
    int start_symbol;
    slice = int'(model::rand_below(slice_count));
    start_symbol = first_symbol + int'(model::rand_below(last_symbol - first_symbol + 1));
    sections = 1 + int'(model::rand_below(4));
    for (int i = 0; i < sections; i++) begin
      int start;
      int count;
      start = int'(model::rand_below(PRBS));
      case (model::rand_below(6))
        0: count = 0;
        1: count = 1;
        2: count = 1 + int'(model::rand_below(8));
        default: count = 1 + int'(model::rand_below(90));
      endcase
      list.push_back(section(start, count, 1 + int'(model::rand_below(3)), int'(model::rand_below(4096))));
    end
    return model::build_cp(carrier, slice, slot, start_symbol, list, int'(model::rand_below(8)));
  endfunction

  // A jumbo frame whose trailer passes 512 beats. A copy of the message sits at byte 4096,
  // so a beat count that wrapped would parse it as a second header.
  function automatic cp_frame padded_message(int carrier, int slot, int slice_count);
    cp_frame frame;
    int length;
    frame = random_message(carrier, slot, 2, 10, slice_count);
    length = frame.data.size();
    while (frame.data.size() < 4096)
      frame.data.push_back(8'h00);
    for (int i = 0; i < length; i++)
      frame.data.push_back(frame.data[i]);
    while (frame.data.size() % 8 != 3)
      frame.data.push_back(8'hA5);
    return frame;
  endfunction

  task automatic queue_iq(int lane, int stream, int symbol, int slot, int start_tick,
                          int kind = JOB_NORMAL, bit full_scale = 1'b0, int stray = 0);
    iq_job job;
    job = model::make_job(lane, stream, symbol, slot, full_scale);
    job.start_tick = start_tick;
    job.stray = stray;
    model::queue_job(job, kind);
  endtask

  task automatic wait_jobs_done();
    while (!model::jobs_done())
      @(posedge clk_core);
  endtask

  // WATCHED STREAM-SYMBOLS
  // Stream-symbols whose packets are checked as a whole once they have drained, each with
  // the case it belongs to.
  typedef struct {
    int    lane;
    int    slot;
    int    symbol;
    string what;
  } watched_t;

  watched_t watched [$];

  task automatic watch_iq(int lane, int stream, int symbol, int slot, int start_tick, string what);
    watched_t entry;
    queue_iq(lane, stream, symbol, slot, start_tick);
    entry.lane = lane;
    entry.slot = slot;
    entry.symbol = symbol;
    entry.what = what;
    watched.push_back(entry);
  endtask

  function automatic void check_watched();
    foreach (watched[i])
      if (!model::check_symbol(watched[i].lane, watched[i].slot, watched[i].symbol, watched[i].what))
        model::forget_symbol(watched[i].lane, watched[i].slot, watched[i].symbol);
    watched.delete();
  endfunction

  // Waits until every owed packet has come, or the limit passes.
  task automatic drain(int limit);
    int quiet;
    quiet = 0;
    for (int i = 0; i < limit && quiet < 200; i++) begin
      @(posedge clk_core);
      if (model::outstanding(1'b0) == 0 && up_tvalid !== 1'b1 && model::jobs_done())
        quiet++;
      else
        quiet = 0;
    end
  endtask

  // COUNTER CHECKS
  localparam int COUNTER_LAG = 16;   // cycles a counter may take to show an event

  // Anything on the inputs or up_* may be counted, a strobe from the cycle after it.
  always @(posedge clk_core) begin
    bit busy;
    busy = tim_strobe === 1'b1 || cp_tvalid === 1'b1 || up_tvalid === 1'b1;
    for (int l = 0; l < LANES; l++)
      busy |= iq_valid[l] === 1'b1;
    if (busy)
      last_event_cycle = cycle + 1;
  end

  // Strobes stop first, since the strobe of symbol 2 of any slot can time a bank out in the
  // middle of the reads.
  task automatic settle_counters();
    timing_run = 1'b0;
    do
      @(posedge clk_core);
    while (strobe_sent || strobe_landed || cycle < last_event_cycle + COUNTER_LAG);
  endtask

  task automatic check_counters(string what = "");
    logic [31:0] value;
    string names [9] = '{"CNT_CP_MSGS", "CNT_CP_SECTIONS", "CNT_DROP_LATE", "CNT_DROP_FULL",
                         "CNT_DROP_BAD", "CNT_DROP_SLICE", "CNT_UP_PACKETS", "CNT_DROP_STALE",
                         "CNT_MAP_TIMEOUT"};
    settle_counters();
    expect_count[CNT_UP_PACKETS] = packets_seen;
    for (int i = 0; i <= CNT_MAP_TIMEOUT; i++) begin
      reg_read(REG_CNT_BASE + 16'(i), value);
      if (i == CNT_DROP_STALE)
        model::check_sequence_stale(longint'(value));
      // A wrong count is taken as read, so a later check judges only what followed.
      if (count_known[i]) begin
        model::check(value === 32'(expect_count[i]),
              $sformatf("counter %h reads %0d, expected %0d (%s%s)", REG_CNT_BASE + 16'(i), value,
                        expect_count[i], names[i], what == "" ? "" : {", ", what}));
        expect_count[i] = value;
      end
      else
        model::note($sformatf("counter %h reads %0d", REG_CNT_BASE + 16'(i), value));
    end
  endtask

  task automatic read_lane_counters(int lane, output longint values [5]);
    logic [31:0] value;
    settle_counters();
    for (int k = 0; k < 5; k++) begin
      reg_read(REG_LANE_BASE + 16'(8 * lane + k), value);
      values[k] = value;
    end
  endtask

  // Exact for lanes whose jobs all met an open bank; the stall count is taken at the
  // top port, so each stall run may differ by the lane's pin registers.
  task automatic check_lane_counters();
    longint values [5];
    for (int l = 0; l < LANES; l++) begin
      read_lane_counters(l, values);
      model::note($sformatf("lane %0d counters %0d %0d %0d %0d %0d, bench stalls %0d in %0d runs", l,
                     values[0], values[1], values[2], values[3], values[4], iq_stalls[l],
                     iq_stall_runs[l]));
      if (lane_known[l])
        for (int k = 0; k < 4; k++) begin
          model::check(values[k] == lane_expect[l][k],
                $sformatf("lane %0d counter %0d reads %0d, expected %0d", l, k, values[k],
                          lane_expect[l][k]));
          lane_expect[l][k] = values[k];
        end
      model::check(values[0] >= lane_received_prbs[l],
            $sformatf("lane %0d staged %0d PRBs but %0d left in packets", l, values[0],
                      lane_received_prbs[l]));
      model::check(3 * (values[LANE_STAGED] + values[LANE_DISCARDED]) + values[LANE_DROPPED]
              == iq_beats[l],
            $sformatf("lane %0d counters do not add up to the %0d beats taken", l, iq_beats[l]));
      model::check(values[LANE_STALLED] >= iq_stalls[l] - 2 * iq_stall_runs[l]
              && values[LANE_STALLED] <= iq_stalls[l] + 2 * iq_stall_runs[l],
            $sformatf("lane %0d stall counter %0d against %0d cycles seen", l,
                      values[LANE_STALLED], iq_stalls[l]));
    end
  endtask

  // Clears what a core reset clears in the bench's own tallies.
  function automatic void forget_counts();
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 5; k++)
        lane_expect[l][k] = 0;
      iq_stalls[l] = 0;
      iq_stall_runs[l] = 0;
      iq_beats[l] = 0;
      lane_received_prbs[l] = 0;
    end
    packets_seen = 0;
  endfunction

  // ENDING A RUN
  task automatic finish_run();
    int owed;
    model::drop_optional();
    owed = model::outstanding(1'b1);
    model::check(owed == 0, $sformatf("%0d U-plane packets never came", owed));
    if (owed != 0)
      for (int l = 0; l < LANES; l++)
        for (int c = 0; c < 2; c++)
          if (expected[l][c].size() > 0)
            model::note($sformatf("lane %0d %s first owed: %s", l, c ? "high" : "low",
                           model::describe(expected[l][c][0].data)));
    model::note($sformatf("%0d packets checked, %0d skipped as allowed, %0d cut, %0d checks",
                   packets_seen, packets_skipped, packets_cut, checks));
    model::note($sformatf("ecpriSeqid checked on %0d packets, %0d numbers missing since the last clear, %0d clears",
                   sequence_checked, sequence_gap_total, sequence_resets));
    model::note($sformatf("cp_tready held a beat back in %0d cycles", cp_stalls));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // WATCHDOG
  // The limit is about twice the longest run, so a design that deadlocks fails here well
  // inside the time a mutant run is given.
  initial begin
    longint limit;
    if (!$value$plusargs("watchdog=%d", limit))
      limit = 320000;
    while (cycle < limit)
      @(posedge clk_core);
    model::fail($sformatf("watchdog after %0d cycles in %s", limit, test_name));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // A run stops early once errors pile up.
  always @(posedge clk_core)
    if (errors >= 20000) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end

  // RUN SET-UP
  task automatic begin_run(int period, int slice_count, bit nine, int prbs);
    symbol_cycles = period;
    power_up();
    write_macs();
    setup_slices(slice_count);
    write_ctrl(1'b1, nine, prbs);
  endtask

  // SLOT PLAN
  // Each slot carries IQ for one early symbol (mapped from the slot before) and one late
  // symbol (also mapped by sections sent during the slot itself).
  int plan_early [int];
  int plan_late [int];

  function automatic int early_symbol(int slot);
    if (!plan_early.exists(slot))
      plan_early[slot] = 1 + int'(model::rand_below(2));
    return plan_early[slot];
  endfunction

  function automatic int late_symbol(int slot);
    if (!plan_late.exists(slot))
      plan_late[slot] = 8 + int'(model::rand_below(2));
    return plan_late[slot];
  endfunction

  // Messages for the coming slot, aimed mostly at the symbols that will carry IQ
  task automatic send_coming(int slot, int count, int slice_count);
    for (int c = 0; c < 2; c++)
      for (int i = 0; i < count; i++) begin
        int first;
        case (i % 3)
          0: first = early_symbol(slot) - int'(model::rand_below(2));
          1: first = late_symbol(slot) - int'(model::rand_below(3));
          default: first = int'(model::rand_below(12));
        endcase
        send_cp(random_message(c, slot, first, first, slice_count));
      end
  endtask

  typedef struct {
    int  coming;         // messages per carrier for the next slot
    bit  current;        // sections for this slot's late symbol, sent during it
    bit  pending;        // sections two slots ahead, and three on carrier 1
    bit  faults;         // a malformed message, a late one and one for an invalid slice
    int  kind;           // how this slot's IQ is judged
    int  lanes;          // lane mask
    bit  late_iq;        // IQ for the late symbol too
    int  slice_count;
  } slot_options_t;

  function automatic slot_options_t default_slot(int slice_count);
    slot_options_t options;
    options.coming = 4;
    options.current = 1'b1;
    options.pending = 1'b1;
    options.faults = 1'b1;
    options.kind = JOB_NORMAL;
    options.lanes = 4'hF;
    options.late_iq = 1'b1;
    options.slice_count = slice_count;
    return options;
  endfunction

  // One slot of traffic, from its strobe to the strobe of its late symbol's IQ.
  task automatic run_slot(int slot, slot_options_t options);
    wait_tick(slot, early_symbol(slot) + 1);
    for (int l = 0; l < LANES; l++)
      if (options.lanes[l])
        queue_iq(l, int'(model::rand_below(32)), early_symbol(slot), slot, tick_now(), options.kind);

    wait_tick(slot, 4);
    if (options.current)
      for (int c = 0; c < 2; c++)
        send_cp(random_message(c, slot, late_symbol(slot), late_symbol(slot) + 2,
                               options.slice_count));
    send_coming(slot + 1, options.coming, options.slice_count);
    if (options.pending)
      for (int c = 0; c < 2; c++)
        send_cp(random_message(c, slot + 2 + c, 0, 11, options.slice_count));
    if (options.faults) begin
      cp_frame frame;
      frame = random_message(int'(model::rand_below(2)), slot + 1, 2, 6, options.slice_count);
      model::spoil_cp(frame, slot);
      send_cp(frame);
      send_cp(random_message(1, slot, 3, 4, options.slice_count));
      frame = random_message(0, slot + 1, 2, 6, options.slice_count);
      frame.slice = options.slice_count + int'(model::rand_below(64 - options.slice_count));
      frame.data[22][4:0] = 5'(frame.slice >> 1);
      frame.data[23][7] = frame.slice[0];
      send_cp(frame);
    end
    wait_cp_sent();

    wait_tick(slot, late_symbol(slot) + 1);
    for (int l = 0; l < LANES; l++)
      if (options.lanes[l] && options.late_iq)
        queue_iq(l, int'(model::rand_below(32)), late_symbol(slot), slot, tick_now(), options.kind);
  endtask

  // TRAFFIC
  task automatic test_traffic();
    int first;
    slot_options_t options;
    first = 40;
    begin_run(300, 12, 1'b1, 20);
    up_ready_mode = 2;
    start_timing(first);

    // The first slot's bank is never filled, so its IQ is dropped.
    wait_tick(first, 2);
    for (int l = 0; l < LANES; l++)
      queue_iq(l, l, 1, first, tick_now(), JOB_DROPPED);
    wait_tick(first, 4);
    send_coming(first + 1, 4, 12);
    send_cp(random_message(0, first + 2, 0, 11, 12));
    send_cp(padded_message(1, first + 1, 12));
    wait_cp_sent();

    options = default_slot(12);
    for (int slot = first + 1; slot <= first + 4; slot++) begin
      if (slot == first + 3) begin
        wait_tick(slot, 0);
        wait_jobs_done();
        write_ctrl(1'b1, 1'b0, 64);
      end
      if (slot == first + 4)
        options.pending = 1'b0;
      run_slot(slot, options);
    end

    wait_jobs_done();
    drain(20000);
    check_counters();
    check_lane_counters();

    scan_order();
  endtask

  // PENDING SCAN ORDER
  // Two pending messages for one slot overlap on PRBs 255 to 272 of symbol 3. The later one's
  // cp_tlast moves by SCAN_STEP cycles a slot across the scan that follows the time-out at
  // symbol 2, and wherever it lands the later message must win.
  localparam int SCAN_FROM = 380;   // cycles from the strobe of symbol 2 to the first cp_tlast
  localparam int SCAN_STEP = 12;
  localparam int SCAN_TRIALS = 31;

  task automatic scan_order();
    int first;
    int offsets [$];
    iq_job jobs [$];
    string lost;
    cp_section_t list [$];
    symbol_cycles = 100;
    timing_run = 1'b1;
    first = now_slot + 2;
    lost = "";
    for (int k = 0; k < SCAN_TRIALS + 4; k++) begin
      int slot;
      longint unsigned timeout;
      cp_frame frame;
      slot = first + k;

      // Trial k - 4 has drained by now. Its missing packets are forgotten, or they would
      // hold up the next trial on its lane.
      wait_tick(slot - 1, 11);
      if (k >= 4) begin
        iq_job job;
        job = jobs[k - 4];
        if (!model::check_symbol(job.lane, job.slot, job.symbol,
                                 $sformatf("pending scan, later message's cp_tlast %0d cycles after the strobe of symbol 2",
                                           offsets[k - 4]))) begin
          model::forget_symbol(job.lane, job.slot, job.symbol);
          lost = {lost, $sformatf(" %0d", offsets[k - 4])};
        end
      end
      if (k >= SCAN_TRIALS)
        continue;

      list.delete();
      list.push_back(section(14, 0, 1, 1));
      list.push_back(section(29, 245, 1, 2));
      send_cp(model::build_cp(1, 9, slot + 2, 3, list));
      wait_cp_sent();

      wait_tick(slot, 2);
      timeout = strobe_cycle;
      list.delete();
      list.push_back(section(255, 21, 7, 3));
      list.push_back(section(229, 47, 1, 4));
      list.push_back(section(17, 235, 1, 5));
      list.push_back(section(150, 0, 1, 6));
      frame = model::build_cp(1, 11, slot + 2, 0, list);
      frame.gap = SCAN_FROM + SCAN_STEP * k - (frame.data.size() + 7) / 8 - 2;
      send_cp(frame);
      wait_cp_sent();
      offsets.push_back(int'(frame.sent_cycle - timeout));
      queue_iq(2 + k % 2, k % 32, 3, slot + 2, (slot + 2) * SYMBOLS + 4);
      jobs.push_back(iq_jobs[2 + k % 2][$]);
    end
    model::check(lost == "", $sformatf("pending scan order: the older message won after the later one's cp_tlast at%s cycles from the strobe of symbol 2",
                                       lost));
    model::note($sformatf("pending scan order: cp_tlast from %0d to %0d cycles after the strobe of symbol 2",
                          offsets[0], offsets[$]));
    wait_jobs_done();
    drain(20000);
    check_counters("pending scan order");
    check_lane_counters();
  endtask

  // PEAK WORKLOAD
  // Two symbols of two streams on every lane, offered back-to-back after both symbols end.
  task automatic test_workload();
    bit used [64];
    int first;
    longint unsigned start;
    real per_symbol;
    iq_job window [$];
    first = 10;
    symbol_cycles = 400;
    power_up();
    write_macs();
    for (int i = 0; i < 64; i++) begin
      used[i] = 1'b1;
      slices[i] = model::make_slice(i, i % 2);
    end
    write_all_slices(used);
    write_ctrl(1'b1, 1'b1, 52);
    dl_toggle = 1'b1;
    up_ready_mode = 0;
    start_timing(first);

    wait_tick(first, 0);
    for (int c = 0; c < 2; c++)
      for (int s = 0; s < 2; s++)
        for (int g = 0; g < 18; g++) begin
          cp_section_t list [$];
          for (int p = 16 * g; p < 16 * g + 16 && p < PRBS; p++)
            list.push_back(section(p, 1, 1, p));
          send_cp(model::build_cp(c, (18 * s + g + 32 * c) % 64, first + 1, s, list));
        end
    wait_cp_sent();

    for (int l = 0; l < LANES; l++)
      for (int s = 0; s < 2; s++)
        for (int stream = 0; stream < 2; stream++) begin
          iq_job job;
          job = model::make_job(l, stream, s, first + 1, 1'b1);
          job.start_tick = (first + 1) * SYMBOLS + 2;
          model::queue_job(job);
          window.push_back(job);
        end

    wait_jobs_done();
    drain(20000);
    start = 0;
    for (int l = 0; l < LANES; l++)
      foreach (window[i])
        if (window[i].lane == l && (start == 0 || window[i].first_cycle < start))
          start = window[i].first_cycle;
    per_symbol = real'(last_tlast_cycle - start) / 4.0;
    model::note($sformatf("peak workload: %0d cycles for 4 stream-symbols a lane",
                   last_tlast_cycle - start));
    $display("FIGURE full_load_pct %0.1f", 100.0 * per_symbol / (43886.0 / 32.0));
    check_counters();
    check_lane_counters();
  endtask

  // SATURATION
  task automatic test_saturate();
    int first;
    iq_job jobs [3];
    logic [31:0] caps;
    cp_section_t list [$];
    real prb_cycles;
    first = 10;
    begin_run(300, 4, 1'b1, 64);
    up_ready_mode = 0;
    reg_read(REG_CAPS, caps);
    model::check(caps[3:0] >= 3 && caps[3:0] <= 6, $sformatf("CAPS columns %0d outside 3 to 6", caps[3:0]));
    $display("FIGURE columns %0d", caps[3:0]);
    start_timing(first);

    wait_tick(first, 3);
    list.push_back(section(0, 0, 3));
    send_cp(model::build_cp(0, 1, first + 1, 1, list));
    wait_cp_sent();

    for (int i = 0; i < 3; i++) begin
      jobs[i] = model::make_job(0, 5, 1 + i, first + 1, 1'b0);
      jobs[i].start_tick = (first + 1) * SYMBOLS + 4;
      model::queue_job(jobs[i]);
    end
    wait_jobs_done();
    prb_cycles = real'(jobs[2].first_cycle - jobs[0].first_cycle) / real'(2 * PRBS);
    $display("FIGURE prb_cycles %0.2f", prb_cycles);
    drain(5000);

    // Idle report
    // Lanes 0 and 1 end symbol 13 of the next slot on all 32 streams, so only carrier 1
    // times out at symbol 2 after it. The strobes wait for the 64 stream-symbols, which do
    // not fit one symbol period. Stray beats on lane 0 then count as dropped.
    wait_tick(first + 2, 13);
    timing_run = 1'b0;
    for (int s = 0; s < 32; s++)
      for (int l = 0; l < 2; l++)
        queue_iq(l, s, 13, first + 2, tick_now(), JOB_NORMAL, 1'b0, (l == 0 && s == 31) ? 4 : 0);
    wait_jobs_done();
    model::check(model::carrier_idle(0, (first + 2) % 2) && !model::carrier_idle(1, (first + 2) % 2),
                 "idle report stimulus incomplete");
    timing_run = 1'b1;

    // Late idle report
    // In the next slot carrier 1 ends its last stream only after strobe first + 4, so all
    // four lanes report the bank idle after it has been armed and before its time-out.
    wait_tick(first + 3, 13);
    timing_run = 1'b0;
    for (int s = 0; s < 32; s++)
      for (int l = 0; l < LANES; l++)
        if (l < 2 || s < 31)
          queue_iq(l, s, 13, first + 3, tick_now());
    wait_jobs_done();
    timing_run = 1'b1;
    wait_tick(first + 4, 1);
    timing_run = 1'b0;
    for (int l = 2; l < LANES; l++)
      queue_iq(l, 31, 13, first + 3, tick_now());
    wait_jobs_done();
    model::check(model::carrier_idle(0, (first + 3) % 2) && model::carrier_idle(1, (first + 3) % 2),
                 "late idle report stimulus incomplete");
    timing_run = 1'b1;
    wait_tick(first + 4, 3);
    back_to_back(first + 5);
    check_counters();
    check_lane_counters();
  endtask

  // BACK-TO-BACK SEQUENCE NUMBERS
  // Single-PRB sections of one slice on every PRB of lane 0, so the framer numbers one eAxC
  // on every packet and wraps it. Streams 14, 15 and 16 follow each other, so the last packet
  // of antenna 14 and the first of 15 share a sequence memory word while 16 starts the next.
  // A longer symbol period keeps the bank open until the last beat.
  task automatic back_to_back(int slot);
    int streams [3] = '{14, 15, 16};
    int counts [3] = '{(2 * PRBS) % 256, PRBS % 256, PRBS % 256};
    iq_job jobs [$];
    cp_section_t list [$];
    write_ctrl(1'b1, 1'b1, 1);
    list.push_back(section(0, 0, 2));
    send_cp(model::build_cp(0, 2, slot, 1, list));
    wait_cp_sent();
    wait_tick(slot, 0);
    symbol_cycles = 600;
    wait_tick(slot, 3);
    foreach (streams[i]) begin
      queue_iq(0, streams[i], 1, slot, tick_now());
      jobs.push_back(iq_jobs[0][$]);
    end
    queue_iq(0, 14, 2, slot, tick_now());
    jobs.push_back(iq_jobs[0][$]);
    wait_jobs_done();
    drain(20000);

    model::note($sformatf("back-to-back: %0d single-PRB packets in %0d cycles", 4 * PRBS,
                          last_packet_cycle - jobs[0].first_cycle));
    foreach (streams[i]) begin
      int key;
      key = model::sequence_key(2, 0, streams[i]);
      model::check(sequence_next.exists(key) && sequence_next[key] == counts[i],
                   $sformatf("%s ends at %0d, expected %0d", model::key_name(key),
                             sequence_next.exists(key) ? sequence_next[key] : -1, counts[i]));
    end
  endtask

  // LATENCY
  // lp_* is inside the top, so the figure is taken from the ports. iqN_* are the lane's own
  // pins, and an idle egress offers a single-PRB section's packet on up_* EGRESS_CYCLES after
  // its one beat sits on lp_*. The lane latency of such a PRB is the cycle up_tvalid rises
  // with its packet, less the cycle its last IQ beat is taken and less EGRESS_CYCLES, so
  // every timed PRB is followed by a pause or unmapped PRBs that let its packet leave first.
  localparam int EGRESS_CYCLES = 12;
  localparam int LANE_LATENCY_LIMIT = 12;

  task automatic test_latency();
    int first;
    int owner [PRBS];     // slice of each mapped PRB, -1 where unmapped
    cp_section_t list [$];
    first = 10;
    begin_run(800, 4, 1'b1, 52);
    up_ready_mode = 0;
    start_timing(first);

    // Map
    foreach (owner[p])
      owner[p] = -1;
    owner[5] = 0;
    owner[6] = 2;
    for (int p = 20; p <= 30; p++)
      owner[p] = 1;
    owner[40] = 3;
    owner[41] = 1;
    owner[100] = 0;
    for (int p = 150; p < 162; p++)
      owner[p] = p % 4;
    owner[250] = 0;
    owner[272] = 2;

    wait_tick(first, 3);
    for (int c = 0; c < 2; c++)
      for (int k = 0; k < 4; k++) begin
        list.delete();
        for (int p = 0; p < PRBS; p++)
          if (owner[p] == k) begin
            if (p > 0 && owner[p - 1] == k)
              list[list.size() - 1].num_prb++;
            else
              list.push_back(section(p, 1, 1, p));
          end
        send_cp(model::build_cp(c, k, first + 1, 1, list));
      end
    wait_cp_sent();

    // IQ, one lane at a time
    // The pause after PRB 20 opens an 11-PRB section in cut-through; its packet is checked
    // but not timed, since the egress figure holds for single-PRB sections only. PRBs 40
    // and 41 are back-to-back sections, so the second is allocated while the first is still
    // offered; they share the port and are not timed, but the PRBs after them are.
    for (int l = 0; l < LANES; l++) begin
      iq_job job;
      job = model::make_job(l, 3 * l, 1, first + 1, 1'b0);
      job.start_tick = (first + 1) * SYMBOLS + 2;
      job.pauses[5] = 100;
      job.pauses[20] = 100;
      job.pauses[41] = 100;
      for (int p = 150; p < 162; p++)
        job.pauses[p] = 40;
      job.pauses[250] = 100;
      model::queue_job(job);
      foreach (job.ends[p])
        if (job.ends[p] != null && job.ends[p].prbs == 1 && !(p inside {40, 41})) begin
          job.ends[p].timed = 1'b1;
          timed_count++;
        end
      wait_jobs_done();
      drain(2000);
    end

    model::check(latency_count == timed_count,
                 $sformatf("%0d of %0d single-PRB packets timed", latency_count, timed_count));
    model::note($sformatf("largest port-to-port latency %0d cycles over %0d single-PRB packets",
                          latency_max, latency_count));
    $display("FIGURE lane_latency %0d", latency_max - EGRESS_CYCLES);
    model::check(latency_max - EGRESS_CYCLES <= LANE_LATENCY_LIMIT,
                 $sformatf("lane latency %0d cycles, above %0d", latency_max - EGRESS_CYCLES,
                           LANE_LATENCY_LIMIT));
    check_counters();
    check_lane_counters();
  endtask

  // OVERLOAD
  task automatic test_overload();
    int first;
    longint values [5];
    logic [31:0] value;
    first = 10;
    begin_run(200, 8, 1'b1, 52);
    up_ready_mode = 0;
    start_timing(first);

    wait_tick(first, 0);
    for (int c = 0; c < 2; c++)
      for (int k = 0; k < 8; k++) begin
        cp_section_t list [$];
        for (int p = k; p < PRBS; p += 8)
          list.push_back(section(p, 1, 1, p));
        send_cp(model::build_cp(c, k, first + 1, 1, list));
      end
    wait_cp_sent();

    for (int l = 0; l < LANES; l++)
      for (int stream = 0; stream < 3; stream++)
        queue_iq(l, stream, 1, first + 1, (first + 1) * SYMBOLS + 2, JOB_OPTIONAL);

    // The framer looks up a slice for nearly every packet now, so slice reads from the
    // register port and the parser meet it. Messages for slices with no entry are counted
    // and dropped.
    wait_tick(first + 1, 3);
    fork
      for (int k = 0; k < 8; k++) begin
        slice_t entry;
        entry = slices[k];
        reg_expect(REG_SLICE_READ + 16'(2 * k), entry[31:0], $sformatf("slice %0d under load", k));
        reg_expect(REG_SLICE_READ + 16'(2 * k + 1), entry[63:32], $sformatf("slice %0d under load", k));
      end
      begin
        for (int k = 0; k < 24; k++) begin
          cp_section_t list [$];
          list.push_back(section(10 * k, 4, 1, k));
          send_cp(model::build_cp(k % 2, 8 + k, first + 2, 4, list));
        end
        wait_cp_sent();
      end
    join
    wait_jobs_done();
    drain(20000);

    count_known[CNT_DROP_STALE] = 1'b0;
    check_counters();
    check_lane_counters();
    for (int l = 0; l < LANES; l++) begin
      read_lane_counters(l, values);
      model::check(iq_stalls[l] > 0, $sformatf("lane %0d never held iq_ready low", l));
      model::check(values[LANE_DROPPED] > 0, $sformatf("lane %0d dropped no beats at the bank release", l));
      model::check(values[LANE_CLOSED] == values[LANE_STAGED],
            $sformatf("lane %0d closed %0d sections for %0d single-PRB sections", l,
                      values[LANE_CLOSED], values[LANE_STAGED]));
      model::check(values[LANE_DISCARDED] == 0, $sformatf("lane %0d discarded mapped PRBs", l));
    end
    reg_read(REG_CNT_BASE + 16'(CNT_MAP_TIMEOUT), value);
    model::check(value > 0, "no bank released by time-out under overload");
  endtask

  // CORE RESET
  int counted_before [LANES];   // count of stream L of lane L in slice 2 at the reset

  task automatic test_core_reset();
    int first;
    int current;
    slice_t renewed;
    slice_t kept;
    logic [31:0] value;
    cp_section_t list [$];
    slot_options_t options;
    first = 20;
    begin_run(300, 12, 1'b1, 32);
    up_ready_mode = 0;
    start_timing(first);

    wait_tick(first, 4);
    send_coming(first + 1, 4, 12);
    send_counted(first + 1, 3);
    wait_cp_sent();
    options = default_slot(12);
    options.kind = JOB_CUT;
    options.pending = 1'b0;
    wait_tick(first + 1, 4);
    for (int l = 0; l < LANES; l++)
      queue_iq(l, l, 3, first + 1, tick_now());
    run_slot(first + 1, options);

    // Reset in mid-traffic: IQ, C-plane and U-plane all busy.
    wait_tick(first + 1, late_symbol(first + 1) + 2);
    while (up_tvalid !== 1'b1)
      @(posedge clk_core);
    list.delete();
    for (int i = 0; i < 30; i++)
      list.push_back(section(9 * i, 3, 1));
    send_cp(model::build_cp(1, 2, first + 3, 0, list));
    repeat (12)
      @(posedge clk_core);
    @(negedge clk_core);
    timing_run = 1'b0;
    rst_core_n = 1'b0;
    #(period_ns / 8.0);
    model::check(cp_tready === 1'b0 && up_tvalid === 1'b0, "C-plane or U-plane open at the core reset");
    for (int l = 0; l < LANES; l++)
      model::check(iq_ready[l] === 1'b0, $sformatf("iq%0d_ready open at the core reset", l));
    for (int l = 0; l < LANES; l++)
      iq_abort[l] = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      int key;
      key = model::sequence_key(2, l, l);
      counted_before[l] = sequence_next.exists(key) ? sequence_next[key] : 0;
    end
    cp_frames.delete();
    repeat (2)
      @(posedge clk_core);
    cp_done = cp_pushed;
    for (int l = 0; l < LANES; l++)
      for (int c = 0; c < 2; c++)
        for (int i = 0; i < expected[l][c].size(); i++)
          expected[l][c][i].may_drop = 1'b1;
    model::core_reset_model();
    forget_counts();

    reg_expect(REG_CTRL, 32'h0, "CTRL read in core reset");
    reg_expect(REG_STATUS, 32'h3, "REG_STATUS in core reset");
    reg_write(REG_CTRL, 32'h0000_2003);
    renewed = model::make_slice(9, 1'b1);
    renewed.vid = 12'hABC;
    write_slice(9, renewed);
    repeat (3) @(posedge clk_reg);

    @(negedge clk_reg);
    rst_core_n = 1'b1;
    reg_expect(REG_CTRL, 32'h0, "CTRL read in the first cycle after the core reset");
    for (int l = 0; l < LANES; l++)
      iq_abort[l] = 1'b0;
    model::drop_optional();
    wait_core_out_of_reset();
    reg_expect(REG_STATUS, 32'h1, "REG_STATUS after the core reset");
    reg_write(REG_STATUS, 32'h1);
    reg_expect(REG_STATUS, 32'h0, "REG_STATUS after clearing core_reset_hit");
    reg_expect(REG_CTRL, 32'h0000_3402, "CTRL after the core reset");
    reg_expect(REG_MAC_DA_LO, 32'h0, "MAC_DA_LO after the core reset");
    kept = slices[3];
    reg_expect(REG_SLICE_READ + 16'd6, kept[31:0], "slice 3 kept through the core reset");
    reg_expect(REG_SLICE_READ + 16'd18, renewed[31:0], "slice 9 written in the core reset");
    reg_expect(REG_SLICE_READ + 16'd19, renewed[63:32], "slice 9 written in the core reset");
    check_counters();

    // Before the first slot strobe nothing is current, so these sections are late.
    send_cp(random_message(0, next_slot, 3, 5, 12));
    write_macs();
    write_ctrl(1'b1, 1'b1, 32);
    send_cp(random_message(0, next_slot + 1, 3, 5, 12));
    wait_cp_sent();
    timing_run = 1'b1;

    // The first slot after the reset has a bank that still holds the old map.
    while (now_slot < 0)
      @(posedge clk_core);
    current = now_slot;
    model::note($sformatf("first slot after the core reset: %0d", current));
    wait_tick(current, 2);
    for (int l = 0; l < LANES; l++)
      queue_iq(l, l, 1, current, tick_now(), JOB_DROPPED);
    options = default_slot(12);
    options.pending = 1'b0;
    options.lanes = 0;
    run_slot(current, options);
    send_counted(current + 1, 11);
    wait_cp_sent();
    options = default_slot(12);
    options.pending = 1'b0;
    options.current = 1'b0;
    run_slot(current + 1, options);
    wait_tick(current + 1, 11);
    for (int l = 0; l < LANES; l++)
      queue_iq(l, l, 11, current + 1, tick_now());

    wait_jobs_done();
    drain(20000);
    for (int l = 0; l < LANES; l++) begin
      int key;
      key = model::sequence_key(2, l, l);
      model::check(counted_before[l] > 0 && sequence_next.exists(key),
                   $sformatf("%s: %0d packets before the core reset, %s after it", model::key_name(key),
                             counted_before[l], sequence_next.exists(key) ? "some" : "none"));
    end
    check_counters();
    check_lane_counters();
  endtask

  // Slice 2 on PRBs 0 to 9 of one symbol of both carriers, so that stream L of lane L
  // counts on both sides of the core reset
  task automatic send_counted(int slot, int symbol);
    cp_section_t list [$];
    list.push_back(section(0, 10, 1));
    for (int c = 0; c < 2; c++)
      send_cp(model::build_cp(c, 2, slot, symbol, list));
  endtask

  // REGISTER RESET
  task automatic test_reg_reset();
    int first;
    logic [31:0] value;
    slot_options_t options;
    first = 30;
    begin_run(300, 12, 1'b1, 40);
    up_ready_mode = 0;
    reg_write(REG_SLICE_DATA0, 32'h1234_5678);
    reg_write(REG_SLICE_DATA1, 32'h0000_9ABC);
    start_timing(first);
    wait_tick(first, 4);
    send_coming(first + 1, 4, 12);
    wait_cp_sent();
    options = default_slot(12);

    fork
      run_slot(first + 1, options);
      begin
        // A read held high through the reset is taken as new after it.
        wait_tick(first + 1, 3);
        @(negedge clk_reg);
        reg_req = 1'b1;
        reg_we = 1'b0;
        reg_addr = REG_CTRL;
        @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b0;
        repeat (5) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
        reg_access(1'b0, REG_CTRL, '0, value, 1'b1);
        model::check(value === {15'd0, 9'd40, 6'd0, 2'b11},
              $sformatf("CTRL held through the register reset reads %h", value));
        reg_expect(REG_SLICE_DATA0, 32'h0, "SLICE_DATA0 after the register reset");
        reg_expect(REG_SLICE_DATA1, 32'h0, "SLICE_DATA1 after the register reset");
        reg_expect(REG_STATUS, 32'h0, "REG_STATUS after the register reset");
      end
    join

    options.pending = 1'b0;
    fork
      run_slot(first + 2, options);
      begin
        // A fresh access in the first cycle after the release.
        wait_tick(first + 2, 3);
        @(negedge clk_reg);
        rst_reg_n = 1'b0;
        repeat (3) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
        reg_expect(REG_MAC_DA_LO, mac_da[31:0], "MAC_DA_LO in the first cycle after the register reset");
        reg_expect(REG_SLICE_READ + 16'd10, slices[5][31:0], "slice 5 kept through the register reset");
        reg_expect(REG_SLICE_READ + 16'd11, slices[5][63:32], "slice 5 kept through the register reset");
      end
    join

    wait_jobs_done();
    drain(20000);
    check_counters();
    check_lane_counters();
  endtask

  // REGISTERS AND MBIST
  task automatic test_regs();
    int first;
    logic [31:0] value;
    logic [31:0] status;
    int polls;
    bit used [64];
    slot_options_t options;
    first = 50;
    symbol_cycles = 300;
    power_up();

    reg_expect(REG_STATUS, 32'h0, "REG_STATUS after power-up");
    reg_read(REG_CAPS, value);
    model::check(value[3:0] >= 3 && value[3:0] <= 6, $sformatf("CAPS reads %h", value));
    reg_expect(REG_CTRL, 32'h0000_3402, "CTRL reset value");
    reg_expect(REG_BIST_CTRL, 32'h0, "BIST_CTRL reset value");
    reg_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS reset value");
    reg_expect(REG_BIST_FAIL, 32'h0, "BIST_FAIL reset value");
    for (int a = 16'h0101; a <= 16'h0104; a++)
      reg_expect(16'(a), 32'h0, "MAC reset value");
    check_counters();
    check_lane_counters();

    // MBIST, directly after the reset with the block idle
    reg_write(REG_BIST_CTRL, 32'h1);
    model::check(in_mbist, "BIST_CTRL write not seen on the register port");
    reg_expect(REG_BIST_CTRL, 32'h1, "BIST_CTRL mode");
    reg_write(REG_BIST_CTRL, 32'h3);
    reg_expect(REG_BIST_CTRL, 32'h1, "BIST_CTRL start reads 0");
    polls = 0;
    do begin
      reg_read(REG_BIST_STATUS, status);
      polls++;
    end while (status[1] !== 1'b1 && polls < 400);
    model::check(status[1] === 1'b1, "MBIST never done");
    model::check(status[2] === 1'b0 && status[0] === 1'b0, $sformatf("BIST_STATUS %h at done", status));
    reg_expect(REG_BIST_FAIL, 32'h0, "BIST_FAIL");
    model::note($sformatf("MBIST done after %0d polls", polls));
    reg_write(REG_BIST_CTRL, 32'h0);

    // Register map
    reg_expect(16'h0020, 32'h0, "unmapped register-domain address");
    reg_write(16'h00F0, 32'hFFFF_FFFF);
    reg_expect(16'h00F0, 32'h0, "unmapped register-domain address after a write");
    reg_write(16'h0105, 32'hFFFF_FFFF);
    reg_expect(16'h0105, 32'h0, "unmapped core address after a write");
    reg_expect(16'h0195, 32'h0, "unmapped lane counter");
    reg_expect(16'h0189, 32'h0, "unmapped counter");
    reg_expect(16'h0280, 32'h0, "address after the slice table");
    reg_expect(16'hFFFF, 32'h0, "top address");
    reg_expect(REG_SLICE_WRITE, 32'h0, "SLICE_WRITE reads 0");

    reg_write(REG_MAC_DA_HI, 32'h0000_ABCD);
    reg_write(REG_MAC_DA_LO, 32'h1234_5678);
    reg_write(REG_MAC_SA_HI, 32'h0000_1357);
    reg_write(REG_MAC_SA_LO, 32'h9ABC_DEF0);
    reg_expect(REG_MAC_DA_HI, 32'h0000_ABCD, "MAC_DA_HI");
    reg_expect(REG_MAC_DA_LO, 32'h1234_5678, "MAC_DA_LO");
    reg_expect(REG_MAC_SA_HI, 32'h0000_1357, "MAC_SA_HI");
    reg_expect(REG_MAC_SA_LO, 32'h9ABC_DEF0, "MAC_SA_LO");

    // CTRL.max_prb limits
    reg_write(REG_CTRL, 32'(273 << 8));
    reg_expect(REG_CTRL, 32'h0000_4000, "CTRL after writing max_prb 273");
    reg_write(REG_CTRL, 32'h0000_7F00);
    reg_expect(REG_CTRL, 32'h0000_4000, "CTRL after writing max_prb 127");
    reg_write(REG_CTRL, 32'h0000_4100);
    reg_expect(REG_CTRL, 32'h0000_4000, "CTRL after writing max_prb 65");
    reg_write(REG_CTRL, 32'h0000_4002);
    reg_expect(REG_CTRL, 32'h0000_4002, "CTRL after writing max_prb 64");
    reg_write(REG_CTRL, 32'h0000_0001);
    reg_expect(REG_CTRL, 32'h0000_0101, "CTRL after writing max_prb 0");
    reg_write(REG_CTRL, 32'h0000_1B02);
    reg_expect(REG_CTRL, 32'h0000_1B02, "CTRL after writing max_prb 27");
    reg_write(REG_CTRL, 32'h0000_0103);
    reg_expect(REG_CTRL, 32'h0000_0103, "CTRL after writing max_prb 1");
    reg_write(REG_CTRL, 32'h0000_3402);

    reg_write(REG_SLICE_DATA0, 32'hA5A5_0F0F);
    reg_write(REG_SLICE_DATA1, 32'h0000_3C3C);
    reg_expect(REG_SLICE_DATA0, 32'hA5A5_0F0F, "SLICE_DATA0");
    reg_expect(REG_SLICE_DATA1, 32'h0000_3C3C, "SLICE_DATA1");

    // Slice table after MBIST, with every entry written and read back through the core
    for (int i = 0; i < 64; i++) begin
      used[i] = i < 10 || i == 63;
      slices[i] = model::make_slice(i, i % 2);
    end
    write_all_slices(used);
    foreach (used[i])
      if (used[i] || i == 20) begin
        slice_t entry;
        entry = slices[i];
        reg_expect(REG_SLICE_READ + 16'(2 * i), entry[31:0], $sformatf("slice %0d low word", i));
        reg_expect(REG_SLICE_READ + 16'(2 * i + 1), entry[63:32], $sformatf("slice %0d high word", i));
      end

    // The MBIST result stands after the mode is left, through traffic
    check_bist_result("after MBIST mode");

    write_macs();
    write_ctrl(1'b1, 1'b1, 52);
    start_timing(first);

    // The banks hold March data until the expander clears them.
    wait_tick(first, 2);
    for (int l = 0; l < LANES; l++)
      queue_iq(l, l, 1, first, tick_now(), JOB_DROPPED);
    wait_tick(first + 1, 2);
    for (int l = 0; l < LANES; l++)
      queue_iq(l, l + 4, 1, first + 1, tick_now());
    wait_tick(first + 1, 4);
    send_coming(first + 2, 4, 10);
    wait_cp_sent();
    wait_jobs_done();
    options = default_slot(10);
    run_slot(first + 2, options);
    options.pending = 1'b0;
    run_slot(first + 3, options);

    // With enable 0 the block takes and ignores both inputs without counting, stray beats
    // on lane 0 included.
    wait_jobs_done();
    wait_tick(first + 4, 1);
    write_ctrl(1'b0, 1'b1, 52);
    send_coming(first + 5, 2, 10);
    for (int l = 0; l < LANES; l++)
      queue_iq(l, 7, 0, first + 4, tick_now(), JOB_IGNORED, 1'b0, l == 0 ? 5 : 0);
    wait_cp_sent();
    wait_jobs_done();
    drain(20000);
    check_bist_result("after traffic");
    check_counters();
    check_lane_counters();
  endtask

  task automatic check_bist_result(string when);
    logic [31:0] value;
    reg_read(REG_BIST_STATUS, value);
    model::check(value[2] === 1'b0, $sformatf("BIST_STATUS %h %s", value, when));
    reg_expect(REG_BIST_FAIL, 32'h0, $sformatf("BIST_FAIL %s", when));
  endtask

  // U-PLANE BACK-PRESSURE
  // Slots 5118 and 5119 end frame 255, so the age check also crosses the frame wrap.
  task automatic test_backpressure();
    int first;
    int stale;
    int seen;
    logic [31:0] value;
    slot_options_t options;
    first = 5116;
    begin_run(250, 12, 1'b1, 52);
    up_ready_mode = 0;
    start_timing(first);
    wait_tick(first, 4);
    send_coming(first + 1, 3, 12);
    wait_cp_sent();

    options = default_slot(12);
    options.coming = 2;
    options.faults = 1'b0;
    options.lanes = 0;
    run_slot(first + 1, options);
    options.lanes = 4'hF;
    options.late_iq = 1'b0;

    fork
      begin
        wait_tick(first + 2, 0);
        up_ready_mode = 1;
        wait_tick(first + 4, 3);
        up_ready_mode = 2;
      end
      begin
        options.kind = JOB_STALE;
        run_slot(first + 2, options);
        options.kind = JOB_NORMAL;
        run_slot(first + 3, options);
        run_slot(first + 4, options);
        options.pending = 1'b0;
        run_slot(first + 5, options);
      end
    join
    revisit_stale(first + 2, first + 7);

    wait_jobs_done();
    drain(20000);
    count_known[CNT_DROP_STALE] = 1'b0;
    check_counters();
    check_lane_counters();
    reg_read(REG_CNT_BASE + 16'(CNT_DROP_STALE), value);
    stale = skipped_by_slot.exists(first + 2) ? skipped_by_slot[first + 2] : 0;
    seen = expected_by_slot[first + 2] - stale;
    model::note($sformatf("slot %0d: %0d packets, %0d sent, %0d dropped as stale", first + 2,
                   expected_by_slot[first + 2], seen, value));
    model::check(value == stale, $sformatf("CNT_DROP_STALE %0d for %0d stale packets missing", value, stale));
    model::check(seen <= 1, $sformatf("%0d packets of a slot two behind were sent", seen));
    model::check(packets_skipped == stale, "packets other than the stale slot's went missing");
    model::check(sequence_gap_total == stale && stale > 0,
                 $sformatf("%0d ecpriSeqid numbers missing for %0d stale drops", sequence_gap_total, stale));
  endtask

  // Every stream and slice of the stale slot sends again in a later slot, so each stale drop
  // shows as a missing number of its own eAxC.
  task automatic revisit_stale(int stale_slot, int slot);
    bit slices_used [2][64];
    bit streams_used [LANES][32];
    cp_section_t list [$];
    foreach (built[i])
      if (built[i].slot == stale_slot) begin
        slices_used[built[i].lane / 2][built[i].slice] = 1'b1;
        streams_used[built[i].lane][built[i].stream] = 1'b1;
      end
    wait_tick(slot - 1, 4);
    for (int c = 0; c < 2; c++)
      for (int k = 0; k < 64; k++)
        if (slices_used[c][k]) begin
          list.delete();
          list.push_back(section(4 * k, 4, 1));
          send_cp(model::build_cp(c, k, slot, 1, list));
        end
    wait_cp_sent();
    wait_tick(slot, 2);
    for (int l = 0; l < LANES; l++)
      for (int s = 0; s < 32; s++)
        if (streams_used[l][s])
          queue_iq(l, s, 1, slot, tick_now());
  endtask

  // A message whose last beat waits with cp_tvalid low for the given cycles
  task automatic send_paused(cp_frame frame, int pause, output int header_slot,
                             output int header_symbol);
    wait_cp_sent();
    frame.pause_beat = (frame.data.size() - 1) / 8;
    frame.pause = pause;
    send_cp(frame);
    do
      @(posedge clk_core);
    while (!(cp_tvalid === 1'b1 && cp_tready === 1'b1));
    header_slot = now_slot;
    header_symbol = now_symbol;
    wait_cp_sent();
  endtask

  // SLOT STROBE
  task automatic test_strobe();
    int first;
    int s1;
    int s2;
    int s3;
    int s4;
    int header_slot;
    int header_symbol;
    longint stalls_before;
    cp_section_t list [$];
    slot_options_t options;
    first = 30;
    s1 = first + 1;
    s2 = first + 2;
    s3 = first + 3;
    s4 = first + 4;
    begin_run(480, 8, 1'b1, 52);
    up_ready_mode = 0;
    start_timing(first);

    // Slot s1 maps symbols 5, 7, 12 and 13 for the IQ that comes after its end.
    wait_tick(first, 4);
    for (int c = 0; c < 2; c++) begin
      list.delete();
      list.push_back(section(0, 90, 2));
      list.push_back(section(150, 60, 2));
      send_cp(model::build_cp(c, 3, s1, 12, list));
      list.delete();
      list.push_back(section(40, 200, 1));
      send_cp(model::build_cp(c, 4, s1, 5, list));
      send_cp(model::build_cp(c, 5, s1, 7, list));
    end
    send_coming(s1, 2, 8);
    wait_cp_sent();
    wait_tick(s1, 2);
    for (int l = 0; l < LANES; l++)
      queue_iq(l, l, 1, s1, tick_now());

    // Sections for s2 just before and after its strobe, one short message every few cycles.
    // Those whose cp_tlast is taken after the strobe target a symbol too close and are late.
    wait_tick(s1, 4);
    send_coming(s2, 2, 8);
    for (int c = 0; c < 2; c++) begin
      list.delete();
      list.push_back(section(10, 120, 1));
      send_cp(model::build_cp(c, 4, s2, 13, list));
    end
    wait_cp_sent();

    // Pending queue past its 128 entries: one message of 140 single-PRB sections for s3,
    // then one that finds the queue full. The sections that do not fit cover PRBs that
    // nothing else maps, so a wrong cut shows in the packets.
    stalls_before = cp_stalls;
    list.delete();
    for (int i = 0; i < 140; i++)
      list.push_back(section(i < 136 ? 2 * i : 2 * (i - 136) + 1, 1, 1, i));
    send_cp(model::build_cp(0, 2, s3, early_symbol(s3), list));
    list.delete();
    for (int i = 0; i < 3; i++)
      list.push_back(section(40 * i, 20, 1));
    send_cp(model::build_cp(1, 2, s3, early_symbol(s3), list));
    wait_cp_sent();
    model::check(pending_slots.size() == PENDING_DEPTH,
                 $sformatf("pending queue model holds %0d sections", pending_slots.size()));
    model::check(cp_stalls == stalls_before,
                 $sformatf("cp_tready held %0d beats back while the pending queue was full",
                           cp_stalls - stalls_before));
    wait_tick(s1, 13);
    repeat (symbol_cycles - 200)
      @(posedge clk_core);
    for (int c = 0; c < 2; c++) begin
      list.delete();
      for (int i = 0; i < 12; i++)
        list.push_back(section(200 + 6 * i, 5, 3));
      send_cp(model::build_cp(c, 6, s2, 0, list));
    end
    for (int k = 0; k < 24; k++) begin
      cp_frame frame;
      list.delete();
      list.push_back(section(8 * k, 7, 1));
      frame = model::build_cp(k % 2, k % 8, s2, 1, list);
      frame.gap = 2;
      send_cp(frame);
    end
    wait_cp_sent();

    // IQ of s1 after strobe s2, stamped with s1; one stream-symbol straddles the release.
    for (int l = 0; l < 2; l++)
      queue_iq(l, 20 + l, 13, s1, s2 * SYMBOLS);
    queue_iq(3, 23, 12, s1, s2 * SYMBOLS + 1, JOB_CUT);

    // Current-slot sections at least two symbols ahead
    wait_tick(s2, 0);
    for (int c = 0; c < 2; c++) begin
      list.delete();
      list.push_back(section(120, 40, 1));
      send_cp(model::build_cp(c, 7, s2, 2, list));
    end
    wait_cp_sent();
    wait_tick(s2, 1);
    send_coming(s3, 1, 8);
    wait_cp_sent();
    wait_tick(s2, 2);
    for (int c = 0; c < 2; c++) begin
      list.delete();
      list.push_back(section(0, 100, 1));
      send_cp(model::build_cp(c, 1, s2, 4, list));
      send_cp(model::build_cp(c, 2, s2, 3, list));
    end
    wait_cp_sent();
    for (int l = 0; l < LANES; l++)
      queue_iq(l, l, 1, s2, s2 * SYMBOLS + 2);

    // IQ of s1 after its bank was released and refilled for s3 is dropped.
    queue_iq(2, 2, 5, s1, s2 * SYMBOLS + 6, JOB_DROPPED);
    queue_iq(3, 3, 7, s1, s2 * SYMBOLS + 6, JOB_DROPPED);
    wait_tick(s2, 5);
    queue_iq(0, 9, 2, s2, tick_now());
    queue_iq(1, 9, 4, s2, s2 * SYMBOLS + 6);

    // IQ of the even slot s2 after strobe s3 takes the previous slot ID, which differs
    // from the current one in its last bit.
    queue_iq(0, 24, 13, s2, s3 * SYMBOLS);
    queue_iq(2, 25, 13, s2, s3 * SYMBOLS);

    // Messages classified at cp_tlast after a pause. One for symbol 8 of s2 starts in
    // symbol 6 as immediate and ends in symbol 7, too close, so it is late and the IQ of
    // symbol 8 finds its PRBs unmapped. One for s4 starts before strobe s3, two slots
    // ahead, and ends after the scan of s3 as immediate.
    wait_tick(s2, 6);
    list.delete();
    list.push_back(section(60, 30, 1));
    list.push_back(section(130, 20, 1));
    list.push_back(section(240, 10, 1));
    send_paused(model::build_cp(0, 5, s2, 8, list), symbol_cycles, header_slot, header_symbol);
    model::check(header_symbol == 6 && now_symbol == 7, "paused message for s2 not across strobe 7");
    queue_iq(1, 13, 8, s2, s2 * SYMBOLS + 9);
    wait_tick(s2, 13);
    repeat (symbol_cycles - 60)
      @(posedge clk_core);
    list.delete();
    list.push_back(section(20, 80, 1));
    list.push_back(section(180, 40, 2));
    send_paused(model::build_cp(1, 3, s4, 5, list), 5 * symbol_cycles, header_slot, header_symbol);
    model::check(header_slot == s2 && now_slot == s3 && now_symbol >= 3,
                 "paused message for s4 not across strobe s3 and its scan");

    options = default_slot(8);
    options.pending = 1'b0;
    options.current = 1'b0;
    options.coming = 2;
    run_slot(s3, options);
    wait_tick(s4, 7);
    queue_iq(2, 11, 5, s4, tick_now());
    queue_iq(3, 12, 6, s4, tick_now());
    wait_jobs_done();
    drain(20000);
    check_counters();
    check_lane_counters();

    tlast_commit();
    behind_coming();
    behind_waiting();
  endtask

  // A message whose last beat waits for the strobe of the given symbol and the given cycles
  // after it; strobe is the edge that sampled that strobe.
  task automatic send_across(cp_frame frame, int slot, int symbol, int after,
                             output longint unsigned strobe);
    frame.pause_beat = (frame.data.size() - 1) / 8;
    frame.held = 1'b1;
    send_cp(frame);
    wait_tick(slot, symbol);
    strobe = strobe_cycle;
    while (cycle + 1 < strobe + after)
      @(posedge clk_core);
    frame.held = 1'b0;
    wait_cp_sent();
  endtask

  function automatic cp_frame cut_message(int carrier, int slice, int slot, int symbol, int count,
                                          int whole);
    cp_section_t list [$];
    cp_frame frame;
    for (int i = 0; i < count; i++)
      list.push_back(section(2 * i, 1, 1, i));
    frame = model::build_cp(carrier, slice, slot, symbol, list);
    while (frame.data.size() > 34 + 8 * whole + 3)
      void'(frame.data.pop_back());
    frame.bad = 1'b1;
    return frame;
  endfunction

  function automatic cp_frame pair_message(int carrier, int slice, int slot, int symbol, int count);
    cp_section_t list [$];
    for (int i = 0; i < count; i++)
      list.push_back(section(2 * i, 2, 1, i));
    return model::build_cp(carrier, slice, slot, symbol, list);
  endfunction

  // MESSAGES TAKE EFFECT AT cp_tlast
  // No section of a message may reach the map before its cp_tlast: not of one cut short,
  // not of one that is late at cp_tlast, and not one that the full pending queue would have
  // refused although the message is immediate at cp_tlast. Each message has a carrier and
  // symbol of its own, so whatever leaks shows in that symbol's packets.
  task automatic tlast_commit();
    int n;
    longint unsigned strobe;
    cp_frame late;
    cp_frame turned;
    cp_section_t list [$];
    symbol_cycles = 300;
    timing_run = 1'b1;
    n = now_slot + 1;

    // Cut short, with the coming slot's bank filled
    wait_tick(n, 6);
    send_cp(cut_message(0, 1, n + 1, 1, 18, 17));
    send_cp(cut_message(1, 2, n + 1, 1, 40, 39));
    send_cp(cut_message(0, 3, n + 1, 2, 60, 50));
    send_cp(cut_message(1, 4, n + 1, 2, 17, 16));
    send_cp(cut_message(0, 5, n + 1, 3, 40, 5));
    send_cp(cut_message(1, 6, n + 1, 3, 32, 30));
    send_cp(cut_message(1, 0, n + 1, 4, 24, 20));
    for (int i = 0; i < 255; i++)
      list.push_back(section(i, 1, 1, i));
    send_cp(model::build_cp(0, 7, n + 1, 4, list));
    wait_cp_sent();

    // Late at cp_tlast across slot strobe n + 1
    wait_tick(n, 12);
    late = pair_message(0, 6, n + 1, 0, 40);
    send_across(late, n + 1, 0, 3, strobe);
    model::check(late.outcome == CNT_DROP_LATE && late.first_cycle < strobe,
                 $sformatf("stimulus: message for symbol 0 of slot %0d not late across its strobe", n + 1));
    model::note($sformatf("late message: cp_tlast %0d cycles after slot strobe %0d", late.sent_cycle - strobe,
                          n + 1));
    watch_iq(0, 1, 0, n + 1, (n + 1) * SYMBOLS + 1, "40 sections late at cp_tlast after the slot strobe");
    watch_iq(1, 2, 1, n + 1, (n + 1) * SYMBOLS + 2, "18 sections cut after 17");
    watch_iq(0, 3, 2, n + 1, (n + 1) * SYMBOLS + 3, "60 sections cut after 50");
    watch_iq(1, 4, 3, n + 1, (n + 1) * SYMBOLS + 4, "40 sections cut after 5");
    watch_iq(0, 5, 4, n + 1, (n + 1) * SYMBOLS + 5, "255 sections whole");
    watch_iq(2, 6, 1, n + 1, (n + 1) * SYMBOLS + 2, "40 sections cut after 39");
    watch_iq(3, 7, 2, n + 1, (n + 1) * SYMBOLS + 3, "17 sections cut after 16");
    watch_iq(2, 8, 3, n + 1, (n + 1) * SYMBOLS + 4, "32 sections cut after 30");
    watch_iq(3, 9, 4, n + 1, (n + 1) * SYMBOLS + 5, "24 sections cut after 20");

    // The pending queue filled for slot n + 4 after the scan of n + 1
    wait_tick(n + 1, 5);
    for (int m = 0; m < 8; m++) begin
      list.delete();
      for (int i = 0; i < 16; i++)
        list.push_back(section(2 * (16 * (m / 2) + i), 1, 1, i));
      send_cp(model::build_cp(m % 2, m, n + 4, 0, list));
    end
    wait_cp_sent();
    model::check(pending_slots.size() == PENDING_DEPTH,
                 $sformatf("pending queue model holds %0d sections", pending_slots.size()));

    // Late at cp_tlast across the strobe of symbol 7
    wait_tick(n + 1, 6);
    late = pair_message(1, 3, n + 1, 8, 100);
    send_across(late, n + 1, 7, 15, strobe);
    model::check(late.outcome == CNT_DROP_LATE && late.first_cycle < strobe,
                 $sformatf("stimulus: message for symbol 8 of slot %0d not late across strobe 7", n + 1));
    model::note($sformatf("late message: cp_tlast %0d cycles after the strobe of symbol 7",
                          late.sent_cycle - strobe));
    watch_iq(3, 10, 8, n + 1, (n + 1) * SYMBOLS + 9, "100 sections late at cp_tlast after a symbol strobe");

    // Two slots ahead at its first beat, coming at cp_tlast, with the queue full
    wait_tick(n + 1, 13);
    list.delete();
    for (int i = 0; i < 12; i++)
      list.push_back(section(22 * i, 10, 1 + i % 3, i));
    turned = model::build_cp(0, 2, n + 3, 0, list);
    send_across(turned, n + 2, 0, 4, strobe);
    model::check(turned.outcome == CNT_CP_SECTIONS && turned.first_cycle < strobe,
                 $sformatf("stimulus: message for slot %0d not across slot strobe %0d", n + 3, n + 2));
    model::note($sformatf("message turned immediate: cp_tlast %0d cycles after slot strobe %0d",
                          turned.sent_cycle - strobe, n + 2));
    for (int s = 0; s < 4; s++)
      watch_iq(0, 11 + s, s, n + 3, (n + 3) * SYMBOLS + s + 1,
               "immediate at cp_tlast while the pending queue was full");
    watch_iq(1, 15, 0, n + 4, (n + 4) * SYMBOLS + 1, "128 pending sections");
    watch_iq(2, 16, 0, n + 4, (n + 4) * SYMBOLS + 1, "128 pending sections");

    wait_jobs_done();
    drain(20000);
    check_watched();
    check_counters("messages at cp_tlast");
    check_lane_counters();
  endtask

  // CURRENT SLOT BEHIND THE COMING ONE
  // The previous slot's bank times out at the strobe of symbol 2, and until its release
  // the coming slot's sections wait, in the pending queue and in the immediate list. A
  // section for symbol 2 accepted behind them during symbol 0 must still be in place for
  // that symbol's IQ. Every section of the coming slot covers its whole bank.
  task automatic current_behind(int slot, int messages, int sections, int waiting, string what);
    cp_section_t list [$];
    cp_frame frame;
    wait_tick(slot - 1, 6);
    for (int i = 0; i < sections; i++)
      list.push_back(section(0, 0, 14, i));
    for (int m = 0; m < messages; m++)
      send_cp(model::build_cp(0, 1 + m % 2, slot + 1, 0, list));
    wait_cp_sent();

    wait_tick(slot, 0);
    repeat (18)
      @(posedge clk_core);
    list.delete();
    list.push_back(section(0, 0, 14));
    for (int m = 0; m < waiting; m++)
      send_cp(model::build_cp(0, m == waiting - 1 ? 4 : 3, slot + 1, 0, list));
    list.delete();
    list.push_back(section(0, 0, 1));
    frame = model::build_cp(0, 5, slot, 2, list);
    send_cp(frame);
    wait_cp_sent();
    model::check(frame.outcome == CNT_CP_SECTIONS,
                 $sformatf("stimulus: message for symbol 2 of slot %0d not immediate", slot));
    watch_iq(0, 7, 2, slot, slot * SYMBOLS + 3, what);
    watch_iq(1, 8, 2, slot, slot * SYMBOLS + 3, what);
  endtask

  task automatic behind_coming();
    int s;
    symbol_cycles = 300;
    write_ctrl(1'b1, 1'b1, 64);
    timing_run = 1'b1;
    s = now_slot + 2;

    current_behind(s, 1, 1, 1, "current slot, one pending and one waiting section ahead");
    watch_iq(0, 9, 5, s + 1, (s + 1) * SYMBOLS + 6, "coming slot after its pending and waiting sections");
    wait_jobs_done();
    drain(20000);
    check_watched();

    // A full queue of 252-word sections takes the expander about 69,000 cycles after the
    // release. The strobes stop after symbol 3 until it has done, so that the next slot
    // strobe finds the coming slot's bank complete.
    s = now_slot + 2;
    current_behind(s, 8, 16, 7, "current slot, a full pending queue and seven waiting sections ahead");
    wait_tick(s, 3);
    timing_run = 1'b0;
    repeat (2 * 252 * (1 + PENDING_DEPTH + 7) + 1000)
      @(posedge clk_core);
    timing_run = 1'b1;
    watch_iq(0, 10, 5, s + 1, (s + 1) * SYMBOLS + 6, "coming slot after a full pending queue");
    wait_jobs_done();
    drain(20000);
    check_watched();
    check_counters("current slot behind the coming one");
    check_lane_counters();
  endtask

  // CURRENT SLOT BEHIND A PENDING MESSAGE THAT WAITS
  // A pending message whose cp_tlast lands in a scan waits for the scan's end before its
  // sections go into the queue. A current-slot message right behind it, for a symbol two
  // ahead, is either taken before the wait and in place for that symbol's IQ, or held at
  // the port and classified after the scan. Six whole-bank sections for the coming slot
  // make a scan of about 3,000 cycles, over seven symbols of 400 cycles. Until symbol 12 of
  // slot s - 1 the symbols take 100.
  task automatic behind_waiting();
    int s;
    int symbol;
    longint unsigned strobe;
    longint stalls_before;
    cp_frame waiting;
    cp_frame current;
    cp_section_t list [$];
    symbol_cycles = 100;
    timing_run = 1'b1;
    s = now_slot + 2;

    // Whole-bank sections for slot s + 1, pending before strobe s
    wait_tick(s - 1, 6);
    for (int i = 0; i < 6; i++)
      list.push_back(section(0, 0, 14, i));
    send_cp(model::build_cp(0, 6, s + 1, 0, list));
    wait_cp_sent();
    wait_tick(s - 1, 12);
    symbol_cycles = 400;

    // Pending message for slot s + 2, its last beat released in the scan
    wait_tick(s, 2);
    list.delete();
    list.push_back(section(0, 10, 1));
    waiting = model::build_cp(0, 2, s + 2, 0, list);
    waiting.pause_beat = (waiting.data.size() - 1) / 8;
    waiting.held = 1'b1;
    send_cp(waiting);
    wait_tick(s, 3);
    strobe = strobe_cycle;
    while (cycle + 1 < strobe + 250)
      @(posedge clk_core);

    // Current-slot message right behind it
    symbol = now_symbol + 2;
    list.delete();
    list.push_back(section(0, 0, 1));
    current = model::build_cp(1, 5, s, symbol, list);
    stalls_before = cp_stalls;
    send_cp(current);
    waiting.held = 1'b0;
    wait_cp_sent();
    model::check(waiting.outcome == CNT_CP_SECTIONS,
                 $sformatf("stimulus: message for slot %0d not pending", s + 2));
    model::note($sformatf("pending message: cp_tlast %0d cycles after the strobe of symbol 3", waiting.sent_cycle - strobe));
    model::note($sformatf("current-slot message for symbol %0d: cp_tlast %0d cycles later, %s, cp_tready held %0d beats back",
                          symbol, current.sent_cycle - waiting.sent_cycle,
                          current.outcome == CNT_DROP_LATE ? "late" : "immediate", cp_stalls - stalls_before));
    for (int l = 2; l < 4; l++)
      watch_iq(l, 10 + l, symbol, s, s * SYMBOLS + symbol + 1, "current slot behind a pending message that waits");
    wait_jobs_done();
    drain(20000);
    check_watched();
    check_counters("current slot behind a pending message that waits");
    check_lane_counters();
  endtask

  // CUT-THROUGH
  task automatic test_cutthrough();
    int first;
    iq_job slow;
    iq_job fast;
    iq_job open;
    up_packet low;
    up_packet high;
    cp_section_t list [$];
    first = 10;
    symbol_cycles = 400;
    power_up();
    write_macs();
    setup_slices(4);
    write_ctrl(1'b1, 1'b1, 64);
    up_ready_mode = 0;
    start_timing(first);

    wait_tick(first, 3);
    list.push_back(section(0, 64, 1));
    send_cp(model::build_cp(0, 1, first + 1, 1, list));
    list.delete();
    list.push_back(section(0, 10, 1));
    send_cp(model::build_cp(1, 0, first + 1, 1, list));
    wait_cp_sent();

    // A slow low-class section on lane 0, a quick high-class one on lane 2
    slow = model::make_job(0, 0, 1, first + 1, 1'b0);
    slow.start_tick = (first + 1) * SYMBOLS + 2;
    for (int p = 0; p < 64; p++)
      slow.pauses[p] = 14;
    model::queue_job(slow);
    low = expected[0][0][0];
    iq_hold[2] = 1'b1;
    fast = model::make_job(2, 0, 1, first + 1, 1'b0);
    fast.start_tick = slow.start_tick;
    model::queue_job(fast);
    high = expected[2][1][0];
    while (iq_beats[0] < 30)
      @(posedge clk_core);
    iq_hold[2] = 1'b0;

    // Lane 1 stops inside a low-class section until its bank is released.
    wait_tick(first + 1, 4);
    list.delete();
    list.push_back(section(0, 64, 1));
    send_cp(model::build_cp(0, 1, first + 2, 12, list));
    wait_cp_sent();
    open = model::make_job(1, 3, 12, first + 2, 1'b0);
    open.start_tick = (first + 2) * SYMBOLS + 13;
    open.pauses[20] = 5 * symbol_cycles;
    model::queue_job(open, JOB_CUT);
    open.ends[63].may_drop = 1'b0;

    wait_tick(first + 2, 4);
    list.delete();
    list.push_back(section(30, 30, 1));
    send_cp(model::build_cp(0, 1, first + 3, 1, list));
    wait_cp_sent();
    wait_tick(first + 3, 2);
    queue_iq(0, 4, 1, first + 3, tick_now());

    wait_jobs_done();
    drain(20000);
    model::note($sformatf("high section out at %0d, low section's last beat in at %0d",
                   high.arrival_cycle, low.ready_cycle));
    model::check(high.arrival_cycle != 0 && high.arrival_cycle < low.ready_cycle,
          "complete high-class section held behind a low-class cut-through section");
    model::check(packets_cut == 1, $sformatf("%0d sections cut at the bank release, expected 1", packets_cut));
    preemption(now_slot + 1);
    check_counters();
    check_lane_counters();
  endtask

  // PRE-EMPTION
  // Lane 0 sends a 64-PRB low section and a 3-PRB one of the same eAxC. The port is held
  // while the first goes out, so the framer prepares the second. A high section then comes
  // complete from lane 2 and takes its place before its header starts. The held low section
  // must keep the number after the first, as it has not taken one yet.
  task automatic preemption(int slot);
    up_packet long_low;
    up_packet short_low;
    up_packet high;
    longint unsigned released;
    cp_section_t list [$];
    wait_tick(slot, 4);
    list.push_back(section(0, 67, 2));
    send_cp(model::build_cp(0, 1, slot + 1, 1, list));
    list.delete();
    list.push_back(section(0, 3, 1));
    send_cp(model::build_cp(1, 0, slot + 1, 1, list));
    wait_cp_sent();

    model::check(expected[0][0].size() == 0 && expected[2][1].size() == 0, "egress busy before the pre-emption");
    wait_tick(slot + 1, 2);
    queue_iq(0, 6, 1, slot + 1, tick_now());
    queue_iq(0, 6, 2, slot + 1, tick_now());
    long_low = expected[0][0][0];
    short_low = expected[0][0][1];
    iq_hold[2] = 1'b1;
    queue_iq(2, 6, 1, slot + 1, tick_now());
    high = expected[2][1][0];

    do
      @(posedge clk_core);
    while (!(up_tvalid === 1'b1 && up_tready === 1'b1));
    repeat (2)
      @(posedge clk_core);
    up_ready_mode = 1;
    repeat (80)
      @(posedge clk_core);
    released = cycle;
    iq_hold[2] = 1'b0;
    repeat (150)
      @(posedge clk_core);
    up_ready_mode = 0;
    wait_jobs_done();
    drain(20000);

    model::note($sformatf("pre-emption: long low section out at %0d, short one complete at %0d, high released at %0d, high out at %0d, short out at %0d",
                          long_low.arrival_cycle, short_low.ready_cycle, released, high.arrival_cycle,
                          short_low.arrival_cycle));
    model::check(short_low.ready_cycle != 0 && short_low.ready_cycle + 40 < released,
                 "pre-emption stimulus: the short low section was not complete before the high one");
    model::check(long_low.arrival_cycle < high.arrival_cycle && high.arrival_cycle < short_low.arrival_cycle,
                 "the high section did not take the place of the prepared low one");
    model::check(short_low.seqid == (long_low.seqid + 1) % 256,
                 $sformatf("pre-empted section carries ecpriSeqid %0d after %0d", short_low.seqid, long_low.seqid));
  endtask

  // SLICE CHANGE
  task automatic test_slice_change();
    int first;
    int slot;
    slice_t renewed;
    cp_section_t list [$];
    first = 10;
    slot = first + 1;
    begin_run(300, 8, 1'b1, 52);
    up_ready_mode = 0;
    start_timing(first);

    wait_tick(first, 4);
    for (int c = 0; c < 2; c++) begin
      list.delete();
      list.push_back(section(30, 61, 1));
      send_cp(model::build_cp(c, 5, slot, 1, list));
      list.delete();
      list.push_back(section(100, 50, 1));
      send_cp(model::build_cp(c, 6, slot, 1, list));
    end
    wait_cp_sent();
    wait_tick(slot, 2);
    for (int l = 0; l < LANES; l++)
      queue_iq(l, l, 1, slot, tick_now());

    // The next slot uses other slices, with IQ running into the rewrite.
    wait_tick(slot, 4);
    for (int c = 0; c < 2; c++) begin
      list.delete();
      list.push_back(section(0, 140, 1));
      send_cp(model::build_cp(c, 6, slot + 1, 1, list));
      send_cp(model::build_cp(c, 6, slot + 1, 12, list));
      list.delete();
      list.push_back(section(140, 0, 2));
      send_cp(model::build_cp(c, 7, slot + 1, 12, list));
    end
    wait_cp_sent();

    // Short messages back to back through the slot strobe, moving slice 7's PRBs to slice 4
    wait_tick(slot, 13);
    repeat (symbol_cycles - 120)
      @(posedge clk_core);
    for (int k = 0; k < 40; k++) begin
      list.delete();
      list.push_back(section(150 + 3 * k, 3, 1, k));
      send_cp(model::build_cp(k % 2, 4, slot + 1, 12, list));
    end
    wait_cp_sent();

    wait_tick(slot + 1, 2);
    for (int l = 0; l < LANES; l++)
      queue_iq(l, 8 + l, 1, slot + 1, tick_now());
    for (int l = 0; l < LANES; l++)
      queue_iq(l, 12 + l, 12, slot + 1, (slot + 1) * SYMBOLS + 13);

    // From strobe slot + 2 slice 5 may change: new class, tag, eAxC and sectionId.
    wait_tick(slot + 2, 0);
    renewed = model::make_slice(5, 1'b0);
    renewed.vid = 12'h5A5;
    renewed.pcp = 3'd6;
    renewed.eaxc_high = 9'h1F3;
    renewed.section_id = 12'h3C7;
    reg_write(REG_SLICE_DATA0, renewed[31:0]);
    reg_write(REG_SLICE_DATA1, renewed[63:32]);
    reg_write(REG_SLICE_WRITE, 32'd5);
    slices[5] = renewed;
    reg_expect(REG_SLICE_READ + 16'd10, renewed[31:0], "slice 5 after the rewrite");
    reg_expect(REG_SLICE_READ + 16'd11, renewed[63:32], "slice 5 after the rewrite");

    wait_tick(slot + 2, 4);
    for (int c = 0; c < 2; c++) begin
      list.delete();
      list.push_back(section(0, 100, 1));
      send_cp(model::build_cp(c, 5, slot + 3, 1, list));
      list.delete();
      list.push_back(section(150, 50, 1));
      send_cp(model::build_cp(c, 6, slot + 3, 1, list));
    end
    wait_cp_sent();
    wait_tick(slot + 3, 2);
    for (int l = 0; l < LANES; l++)
      queue_iq(l, 16 + l, 1, slot + 3, tick_now());

    // Slice 5's streams of the first slot send again under the new eAxC, and their counts
    // go on from the two packets before the change.
    for (int l = 0; l < LANES; l++)
      queue_iq(l, l, 1, slot + 3, tick_now());

    wait_jobs_done();
    drain(20000);
    for (int l = 0; l < LANES; l++) begin
      int key;
      key = model::sequence_key(5, l, l);
      model::check(sequence_next.exists(key) && sequence_next[key] == 4,
                   $sformatf("%s ends at %0d after the slice change, expected 4", model::key_name(key),
                             sequence_next.exists(key) ? sequence_next[key] : -1));
    end
    check_counters();
    check_lane_counters();
  endtask

  // TEST SELECTION
  // One process a test keeps each one's inlined code apart.
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "traffic";
    verbose = $test$plusargs("verbose");
    model::note($sformatf("test %s, clk_core %0.4f ns", test_name, period_ns));
    if (!(test_name inside {"traffic", "workload", "saturate", "latency", "overload",
                            "core_reset", "reg_reset", "regs", "backpressure", "strobe",
                            "cutthrough", "slice_change"})) begin
      model::fail($sformatf("no test named %s", test_name));
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "traffic") begin
      test_traffic();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "saturate") begin
      test_saturate();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "overload") begin
      test_overload();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "reg_reset") begin
      test_reg_reset();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "regs") begin
      test_regs();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "strobe") begin
      test_strobe();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "cutthrough") begin
      test_cutthrough();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "slice_change") begin
      test_slice_change();
      finish_run();
    end
  end

endmodule
