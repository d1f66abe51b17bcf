`timescale 1ns / 1ps

module ulfh_probe_tb;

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

  string probe_name;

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
  initial
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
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

  // Drive the resets low after time 0 rather than from it. Flops with an asynchronous
  // reset see no edge from a level held since time 0 and would stay unknown.
  initial begin
    #0.1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
  end

  // SLOT TIMING
  int symbol_cycles = 400;
  bit timing_run;
  int next_slot;
  int next_symbol;
  int strobe_count;
  bit strobe_sent;
  bit strobe_landed;
  int sent_slot;
  int sent_symbol;

  // A strobe counts from the edge after the one that samples it, so the model takes it on
  // the falling edge in between.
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

  // REGISTER PORT
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 64);
    model::check(reg_ack === 1'b1, $sformatf("no reg_ack for address %h", addr));
    rdata = reg_rdata;
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, addr, value, unused);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] value);
    reg_access(1'b0, addr, '0, value);
  endtask

  // CONFIGURATION
  task automatic power_up();
    logic [31:0] status;
    int tries;
    model::core_reset_model();
    repeat (4) @(posedge clk_reg);
    @(negedge clk_core);
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (2) @(posedge clk_reg);
    tries = 0;
    do begin
      reg_read(REG_STATUS, status);
      tries++;
    end while (status[1] !== 1'b0 && tries < 50);
    model::check(status[1] === 1'b0, "REG_STATUS.core_in_reset stays set");
    up_checking = 1'b1;
    reg_read(REG_ID, status);
    model::check(status === 32'h554C_4648, $sformatf("ID reads %h", status));
  endtask

  task automatic write_macs();
    mac_da = 48'h0200_5E10_2030;
    mac_sa = 48'h0A1B_2C3D_4E5F;
    reg_write(REG_MAC_DA_HI, {16'd0, mac_da[47:32]});
    reg_write(REG_MAC_DA_LO, mac_da[31:0]);
    reg_write(REG_MAC_SA_HI, {16'd0, mac_sa[47:32]});
    reg_write(REG_MAC_SA_LO, mac_sa[31:0]);
  endtask

  task automatic write_all_slices(bit used [64]);
    reg_write(REG_SLICE_DATA0, '0);
    reg_write(REG_SLICE_DATA1, '0);
    for (int i = 0; i < 64; i++)
      if (!used[i]) begin
        reg_write(REG_SLICE_WRITE, 32'(i));
        slices[i] = '0;
      end
    for (int i = 0; i < 64; i++)
      if (used[i]) begin
        reg_write(REG_SLICE_DATA0, slices[i][31:0]);
        reg_write(REG_SLICE_DATA1, slices[i][63:32]);
        reg_write(REG_SLICE_WRITE, 32'(i));
      end
  endtask

  task automatic write_ctrl(bit enable, bit nine, int prbs);
    reg_write(REG_CTRL, {15'd0, 9'(prbs), 6'd0, nine, enable});
    enabled = enable;
    width9 = nine;
    max_prb = prbs > 64 ? 64 : (prbs < 1 ? 1 : prbs);
  endtask

  // TRAFFIC TASKS
  int cp_pushed;

  task automatic send_cp(cp_frame frame);
    cp_frames.push_back(frame);
    cp_pushed++;
  endtask

  task automatic wait_cp_sent();
    while (cp_done < cp_pushed)
      @(posedge clk_core);
  endtask

  function automatic cp_section_t section(int start_prb, int num_prb, int num_symbol, int id);
    cp_section_t value;
    value.start_prb = start_prb;
    value.num_prb = num_prb;
    value.num_symbol = num_symbol;
    value.section_id = id;
    return value;
  endfunction

  task automatic queue_iq(int lane, int stream, int symbol, int slot, int start_tick);
    iq_job job;
    job = model::make_job(lane, stream, symbol, slot, 1'b0);
    job.start_tick = start_tick;
    model::queue_job(job);
  endtask

  task automatic wait_jobs_done();
    while (!model::jobs_done())
      @(posedge clk_core);
  endtask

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

  // COUNTERS
  logic [31:0] core_counts [CNT_MAP_TIMEOUT + 1];
  logic [31:0] lane_counts [LANES][5];

  // Strobes stop first, because the strobe of symbol 2 can release a bank between reads.
  task automatic read_counters();
    timing_run = 1'b0;
    repeat (64)
      @(posedge clk_core);
    for (int i = 0; i <= CNT_MAP_TIMEOUT; i++)
      reg_read(REG_CNT_BASE + 16'(i), core_counts[i]);
    for (int l = 0; l < LANES; l++)
      for (int k = 0; k < 5; k++)
        reg_read(REG_LANE_BASE + 16'(8 * l + k), lane_counts[l][k]);
    model::note($sformatf("messages %0d, sections %0d, late %0d, full %0d, bad %0d, slice %0d, packets %0d, stale %0d, time-outs %0d",
                          core_counts[CNT_CP_MSGS], core_counts[CNT_CP_SECTIONS],
                          core_counts[CNT_DROP_LATE], core_counts[CNT_DROP_FULL],
                          core_counts[CNT_DROP_BAD], core_counts[CNT_DROP_SLICE],
                          core_counts[CNT_UP_PACKETS], core_counts[CNT_DROP_STALE],
                          core_counts[CNT_MAP_TIMEOUT]));
    for (int l = 0; l < LANES; l++)
      model::note($sformatf("lane %0d: staged %0d, beats dropped %0d, discarded %0d, closed %0d, stalled %0d",
                            l, lane_counts[l][LANE_STAGED], lane_counts[l][LANE_DROPPED],
                            lane_counts[l][LANE_DISCARDED], lane_counts[l][LANE_CLOSED],
                            lane_counts[l][LANE_STALLED]));
  endtask

  function automatic longint dropped_beats();
    longint total;
    total = 0;
    for (int l = 0; l < LANES; l++)
      total += lane_counts[l][LANE_DROPPED];
    return total;
  endfunction

  function automatic longint dropped_sections();
    return longint'(core_counts[CNT_DROP_LATE]) + core_counts[CNT_DROP_FULL]
           + core_counts[CNT_DROP_SLICE] + core_counts[CNT_DROP_STALE];
  endfunction

  // PACKET LOG
  // A second view of up_*, kept apart from the model's matching: the cycle at which each
  // stream-symbol's last packet ends.
  byte unsigned log_bytes [$];
  longint unsigned symbol_ends [int];

  function automatic int end_key(int lane, int symbol, int stream);
    return (lane * SYMBOLS + symbol) * 32 + stream;
  endfunction

  function automatic longint unsigned job_end(iq_job job);
    int key;
    key = end_key(job.lane, job.symbol, job.stream);
    if (symbol_ends.exists(key))
      return symbol_ends[key];
    model::fail($sformatf("stream %0d symbol %0d of lane %0d never ended", job.stream, job.symbol,
                          job.lane));
    return 0;
  endfunction

  function automatic void log_packet(byte unsigned got [$]);
    int lane;
    int first_prb;
    if (got.size() < HEADER_BYTES)
      return;
    lane = 2 * int'(got[23][6]) + int'(got[23][5]);
    first_prb = {got[31][1:0], got[32]};
    if (first_prb + int'(got[33]) == PRBS)
      symbol_ends[end_key(lane, int'(got[29][5:0]), int'(got[23][4:0]))] = cycle;
  endfunction

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1)
      log_bytes.delete();
    else if (up_tvalid === 1'b1 && up_tready === 1'b1) begin
      for (int i = 0; i < 32; i++)
        if (up_tkeep[i] === 1'b1)
          log_bytes.push_back(up_tdata[8 * i +: 8]);
      if (up_tlast === 1'b1) begin
        log_packet(log_bytes);
        log_bytes.delete();
      end
    end
  end

  // ENDING A PROBE
  task automatic finish_probe();
    int owed;
    model::drop_optional();
    owed = model::outstanding(1'b1);
    model::check(owed == 0, $sformatf("%0d U-plane packets never came", owed));
    model::note($sformatf("%0d packets checked against the model, %0d checks", packets_seen, checks));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // WATCHDOG
  initial begin
    longint limit;
    if (!$value$plusargs("watchdog=%d", limit))
      limit = 400000;
    while (cycle < limit)
      @(posedge clk_core);
    model::fail($sformatf("watchdog after %0d cycles in %s", limit, probe_name));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // ONE CLASS AT FULL LOAD
  // The peak workload's map with every slice in one class, so that one mover reads all four
  // lanes. Each lane takes LOAD_SYMBOLS x load_streams stream-symbols back to back. The
  // slice changes every slice_prbs PRBs, 16 as in the peak workload unless asked otherwise.
  localparam int LOAD_SYMBOLS = 2;
  localparam real STREAM_SYMBOL_BUDGET = 43886.0 / 32.0;

  // The window leaves out the first stream-symbols, while staging is still filling, and the
  // last ones, which drain faster once the packers stop writing.
  localparam int WARM_UP = 3;
  localparam int TAIL = 2;

  task automatic probe_one_class();
    bit used [64];
    bit high;
    int first;
    int load_streams;
    int slice_prbs;
    int count;
    int window;
    string class_name;
    longint unsigned opened;
    longint unsigned closed;
    longint unsigned start;
    real input_cycles;
    real per_symbol;
    real load_pct;
    iq_job jobs [LANES][$];

    first = 10;
    if (!$value$plusargs("streams=%d", load_streams))
      load_streams = 8;
    if (!$value$plusargs("slice_prbs=%d", slice_prbs))
      slice_prbs = 16;
    if (!$value$plusargs("class=%s", class_name))
      class_name = "low";
    high = class_name == "high";
    count = LOAD_SYMBOLS * load_streams;
    window = count - WARM_UP - TAIL - 1;
    if (window < 4) begin
      model::fail($sformatf("%0d stream-symbols a lane leave no window", count));
      return;
    end

    power_up();
    write_macs();
    for (int i = 0; i < 64; i++) begin
      used[i] = 1'b1;
      slices[i] = model::make_slice(i, high);
    end
    write_all_slices(used);
    write_ctrl(1'b1, 1'b1, 52);
    up_ready_mode = 0;
    symbol_cycles = 400;
    start_timing(first);

    // Map
    wait_tick(first, 0);
    for (int c = 0; c < 2; c++)
      for (int s = 0; s < LOAD_SYMBOLS; s++)
        for (int g = 0; g * slice_prbs < PRBS; g++) begin
          cp_section_t list [$];
          for (int p = slice_prbs * g; p < slice_prbs * (g + 1) && p < PRBS; p++)
            list.push_back(section(p, 1, 1, p));
          send_cp(model::build_cp(c, (18 * s + g + 32 * c) % 64, first + 1, s, list));
        end
    wait_cp_sent();
    model::check(now_slot == first, "C-plane for the loaded slot still going at its strobe");

    // Longer symbols from here let the whole load end before its bank is released, so the
    // figure is a rate and not a count of what the release cut off.
    wait_tick(first + 1, 0);
    symbol_cycles = (count * 2400 + 6000) / SYMBOLS;

    // IQ
    for (int s = 0; s < LOAD_SYMBOLS; s++)
      for (int stream = 0; stream < load_streams; stream++)
        for (int l = 0; l < LANES; l++) begin
          iq_job job;
          job = model::make_job(l, stream, s, first + 1, 1'b1);
          job.start_tick = (first + 1) * SYMBOLS + LOAD_SYMBOLS;
          model::queue_job(job);
          jobs[l].push_back(job);
        end
    wait_jobs_done();
    drain(40000);
    read_counters();

    // Figure
    opened = 0;
    closed = 0;
    start = 0;
    input_cycles = 0.0;
    for (int l = 0; l < LANES; l++) begin
      iq_job head;
      iq_job tail;
      longint unsigned head_end;
      longint unsigned tail_end;
      head = jobs[l][WARM_UP];
      tail = jobs[l][WARM_UP + window];
      head_end = job_end(head);
      tail_end = job_end(tail);
      if (head_end > opened)
        opened = head_end;
      if (tail_end > closed)
        closed = tail_end;
      input_cycles += real'(tail.first_cycle - head.first_cycle) / real'(window * LANES);
      if (start == 0 || jobs[l][0].first_cycle < start)
        start = jobs[l][0].first_cycle;
    end
    per_symbol = real'(closed - opened) / real'(window);
    load_pct = 100.0 * per_symbol / STREAM_SYMBOL_BUDGET;

    model::note($sformatf("%s class, slices of %0d PRBs, %0d stream-symbols a lane, window of %0d after %0d",
                          class_name, slice_prbs, count, window, WARM_UP));
    model::note($sformatf("egress: %0d cycles from the end of stream-symbol %0d to the end of %0d, %0.1f a stream-symbol",
                          closed - opened, WARM_UP, WARM_UP + window, per_symbol));
    model::note($sformatf("input: %0.1f cycles a stream-symbol between first beats over the same window",
                          input_cycles));
    model::note($sformatf("whole run: %0d cycles from the first IQ beat to the last U-plane beat, %0.1f pct",
                          last_tlast_cycle - start,
                          100.0 * real'(last_tlast_cycle - start) / real'(count) / STREAM_SYMBOL_BUDGET));
    model::note($sformatf("dropped: %0d beats, %0d sections; %0d mapped PRBs discarded",
                          dropped_beats(), dropped_sections(),
                          lane_counts[0][LANE_DISCARDED] + lane_counts[1][LANE_DISCARDED]
                          + lane_counts[2][LANE_DISCARDED] + lane_counts[3][LANE_DISCARDED]));
    $display("FIGURE one_class_load_pct %0.1f", load_pct);

    model::check(load_pct <= 100.0,
                 $sformatf("one class takes %0.1f pct of the full-load time a stream-symbol", load_pct));
    model::check(dropped_beats() == 0, $sformatf("%0d IQ beats dropped", dropped_beats()));
    model::check(dropped_sections() == 0, $sformatf("%0d sections dropped", dropped_sections()));
    for (int l = 0; l < LANES; l++)
      model::check(lane_counts[l][LANE_DISCARDED] == 0,
                   $sformatf("lane %0d discarded %0d mapped PRBs", l, lane_counts[l][LANE_DISCARDED]));
  endtask

  // MESSAGE ACROSS A STROBE
  // One message for slot s4, carrier 1, whose header and sections come before strobe s3 and
  // whose last beat waits out five symbols with cp_tvalid low, so that cp_tlast is taken
  // after the pending scan of s3. At its header s4 is two slots ahead, at cp_tlast it is the
  // coming slot, and the model files it as immediate. Lanes 2 and 3 then send the IQ of
  // the symbols it maps.
  localparam int STROBE_SLOT = 30;
  localparam int STROBE_SLICE = 3;
  localparam int STROBE_SYMBOL = 5;
  localparam int STROBE_LEAD = 60;
  localparam int STROBE_PAUSE_SYMBOLS = 5;

  task automatic probe_message_strobe();
    bit used [64];
    int s2;
    int s3;
    int s4;
    int header_slot;
    int header_symbol;
    int lost_prbs;
    longint expected_count;
    cp_section_t list [$];
    cp_frame frame;

    s2 = STROBE_SLOT + 2;
    s3 = STROBE_SLOT + 3;
    s4 = STROBE_SLOT + 4;
    power_up();
    write_macs();
    for (int i = 0; i < 64; i++) begin
      used[i] = i < 8;
      slices[i] = model::make_slice(i, (i % 3) != 1);
    end
    write_all_slices(used);
    write_ctrl(1'b1, 1'b1, 52);
    up_ready_mode = 0;
    symbol_cycles = 480;
    start_timing(STROBE_SLOT);

    // Paused message
    wait_tick(s2, 13);
    repeat (symbol_cycles - STROBE_LEAD)
      @(posedge clk_core);
    list.push_back(section(20, 80, 1, 7));
    list.push_back(section(180, 40, 2, 7));
    frame = model::build_cp(1, STROBE_SLICE, s4, STROBE_SYMBOL, list);
    frame.pause_beat = frame.data.size() / 8;
    frame.pause = STROBE_PAUSE_SYMBOLS * symbol_cycles;
    send_cp(frame);

    do
      @(posedge clk_core);
    while (!(cp_tvalid === 1'b1 && cp_tready === 1'b1));
    header_slot = now_slot;
    header_symbol = now_symbol;
    wait_cp_sent();
    model::note($sformatf("message for slot %0d: header at slot %0d symbol %0d, cp_tlast at slot %0d symbol %0d",
                          s4, header_slot, header_symbol, now_slot, now_symbol));
    model::check(header_slot == s2, "message header not taken before strobe s3");
    // The scan is over by symbol 3 even when the bank waits for the time-out at symbol 2.
    model::check(now_slot == s3 && now_symbol >= 3,
                 "cp_tlast not taken after the pending scan of s3");

    // IQ
    wait_tick(s4, 6);
    queue_iq(2, 11, STROBE_SYMBOL, s4, tick_now());
    queue_iq(3, 12, STROBE_SYMBOL + 1, s4, tick_now());
    wait_jobs_done();
    drain(20000);
    read_counters();

    // Figure
    lost_prbs = 0;
    for (int l = 0; l < LANES; l++)
      lost_prbs += int'(lane_expect[l][LANE_STAGED]) - int'(lane_counts[l][LANE_STAGED]);
    $display("FIGURE message_strobe_lost_prbs %0d", lost_prbs);

    // Counters
    expect_count[CNT_UP_PACKETS] = packets_seen;
    for (int i = 0; i <= CNT_MAP_TIMEOUT; i++)
      model::check(core_counts[i] === 32'(expect_count[i]),
                   $sformatf("counter %h reads %0d, expected %0d", REG_CNT_BASE + 16'(i),
                             core_counts[i], expect_count[i]));
    for (int l = 0; l < LANES; l++)
      for (int k = 0; k < LANE_STALLED; k++) begin
        expected_count = lane_expect[l][k];
        model::check(lane_counts[l][k] === 32'(expected_count),
                     $sformatf("lane %0d counter %0d reads %0d, expected %0d", l, k,
                               lane_counts[l][k], expected_count));
      end
  endtask

  // PROBE SELECTION
  initial begin
    if (!$value$plusargs("probe=%s", probe_name))
      probe_name = "one_class";
    verbose = $test$plusargs("verbose");
    model::note($sformatf("probe %s, clk_core %0.4f ns", probe_name, period_ns));
    if (!(probe_name inside {"one_class", "message_strobe"})) begin
      model::fail($sformatf("no probe named %s", probe_name));
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    #1;
    if (probe_name == "one_class") begin
      probe_one_class();
      finish_probe();
    end
  end

  initial begin
    #1;
    if (probe_name == "message_strobe") begin
      probe_message_strobe();
      finish_probe();
    end
  end

endmodule
