module ulfh_bank_check
  import ulfh_tb_pkg::*;
(
  input logic        clk_core,
  input logic        tim_strobe,
  input logic [5:0]  tim_slot,
  input logic [3:0]  tim_symbol,
  input logic [7:0]  lane_open,       // mw_open of lanes 3 to 0, two bits a lane
  input logic [7:0]  lane_idle,       // mw_idle, likewise
  input logic [3:0]  lane_reset_n,
  input logic [3:0]  lane_bist_mode,
  input logic        clk_reg,
  input logic        reg_req,
  input logic        reg_we,
  input logic [15:0] reg_addr,
  input logic        reg_ack,
  input logic [31:0] reg_rdata
);

  // RELEASE TIMING
  // Cycles from a sample at the pins to the sample that shows its effect on mw_open, as the
  // interface specification gives them (section "Map banks").
  localparam int OPEN_AFTER_STROBE = 7;     // slot strobe to the earliest opening
  localparam int STROBE_LEAD = 3;           // strobes this early still count for a time-out
  localparam int RELEASE_AFTER_IDLE = 2;
  localparam int RELEASE_AFTER_STROBE = 5;
  localparam int RESET_TO_CLOSE = 1;
  localparam int MBIST_TO_CLOSE = 2;
  localparam int COUNT_WINDOW = 400;        // core cycles a counter read may lag its events
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // SAMPLE HISTORY
  longint    sample;
  bit        started;              // a core reset has reached the lanes
  logic [1:0] open_before;
  logic [3:0] strobe_history;      // tim_strobe of the last four samples, newest in bit 0
  logic [2:0][1:0] idle_history;   // all four lanes idle, per bank, newest in 0
  logic [2:0][1:0] carrier0_history;
  logic [2:0][1:0] carrier1_history;
  logic [2:0] reset_history;       // any lane in reset
  logic [2:0] mbist_history;       // any lane in MBIST

  // SLOT STROBE
  longint    slot_strobe_sample;
  bit        slot_strobe_parity;

  // ARMED RELEASE
  bit        armed;
  bit        armed_bank;
  longint    armed_sample;
  int        strobes_counted;
  longint    timeout_sample;

  // TIME-OUT COUNT
  longint    timeouts;
  longint    timeout_events [$];   // sample of each counted time-out
  longint    last_reset_sample;

  function automatic logic [1:0] bank_open(int lane);
    return lane_open[2 * lane +: 2];
  endfunction

  function automatic logic [1:0] idle_of(int lane);
    return lane_idle[2 * lane +: 2];
  endfunction

  function automatic void disarm();
    armed = 1'b0;
    timeout_sample = NEVER;
    strobes_counted = 0;
  endfunction

  function automatic void count_strobe(longint at);
    strobes_counted++;
    if (strobes_counted == 2)
      timeout_sample = at + RELEASE_AFTER_STROBE;
  endfunction

  initial begin
    sample = 0;
    started = 1'b0;
    slot_strobe_sample = -1;
    timeouts = 0;
    last_reset_sample = 0;
    disarm();
  end

  always @(posedge clk_core) begin
    logic [1:0] open_now;
    logic [1:0] idle_all;
    logic [1:0] idle_carrier0;
    logic [1:0] idle_carrier1;
    bit         in_reset;
    bit         in_mbist;

    sample++;
    open_now = bank_open(0);
    idle_carrier0 = idle_of(0) & idle_of(1);
    idle_carrier1 = idle_of(2) & idle_of(3);
    idle_all = idle_carrier0 & idle_carrier1;
    in_reset = lane_reset_n != 4'b1111;
    in_mbist = lane_bist_mode != 4'b0000;

    if (in_reset) begin
      started = 1'b1;
      slot_strobe_sample = -1;
      timeouts = 0;
      timeout_events.delete();
      last_reset_sample = sample;
      disarm();
    end else if (started) begin
      // BOTH CARRIERS ALIKE
      for (int lane = 1; lane < LANES; lane++)
        model::check(bank_open(lane) == open_now,
                     $sformatf("mw_open %02b at lane %0d against %02b at lane 0",
                               bank_open(lane), lane, open_now));

      for (int b = 0; b < 2; b++) begin
        bit fell;
        bit rose;
        fell = open_before[b] && !open_now[b];
        rose = !open_before[b] && open_now[b];

        // RELEASE
        if (armed && armed_bank == b[0] && sample > armed_sample) begin
          bit by_idle;
          by_idle = idle_history[RELEASE_AFTER_IDLE - 1][b];
          if (by_idle || sample >= timeout_sample) begin
            if (fell) begin
              int carriers;
              carriers = 0;
              if (!by_idle) begin
                carriers = int'(!carrier0_history[RELEASE_AFTER_IDLE - 1][b])
                         + int'(!carrier1_history[RELEASE_AFTER_IDLE - 1][b]);
                for (int c = 0; c < carriers; c++)
                  timeout_events.push_back(sample);
                timeouts += carriers;
              end
              model::note($sformatf("bank %0d released %0d cycles after its slot strobe, %s",
                                    b, sample - slot_strobe_sample,
                                    by_idle ? "all four lanes idle"
                                            : $sformatf("time-out counted for %0d carriers", carriers)));
            end else if (!reset_history[RESET_TO_CLOSE - 1] && !mbist_history[MBIST_TO_CLOSE - 1]) begin
              model::fail($sformatf("bank %0d not released in the cycle its %s calls for", b,
                                    by_idle ? "idle report" : "time-out"));
            end
            disarm();
            fell = 1'b0;
          end
        end

        if (fell && !reset_history[RESET_TO_CLOSE - 1] && !mbist_history[MBIST_TO_CLOSE - 1])
          model::fail($sformatf("bank %0d released before its lanes were idle or its time-out", b));
        if (fell && armed && armed_bank == b[0])
          disarm();

        // OPENING
        if (rose) begin
          model::check(slot_strobe_sample >= 0 && slot_strobe_parity == b[0]
                       && sample >= slot_strobe_sample + OPEN_AFTER_STROBE,
                       $sformatf("bank %0d opened %0d cycles after a slot strobe of parity %0b", b,
                                 sample - slot_strobe_sample, slot_strobe_parity));
          if (open_now[!b]) begin
            armed = 1'b1;
            armed_bank = !b;
            armed_sample = sample;
            timeout_sample = NEVER;
            strobes_counted = 0;
            for (int s = STROBE_LEAD; s >= 1; s--)
              if (strobe_history[s - 1])
                count_strobe(sample - s);
          end
        end
      end

      if (armed && tim_strobe)
        count_strobe(sample);
    end

    if (tim_strobe && tim_symbol == 4'd0) begin
      slot_strobe_sample = sample;
      slot_strobe_parity = tim_slot[0];
    end

    open_before = open_now;
    strobe_history = {strobe_history[2:0], tim_strobe};
    idle_history = {idle_history[1:0], idle_all};
    carrier0_history = {carrier0_history[1:0], idle_carrier0};
    carrier1_history = {carrier1_history[1:0], idle_carrier1};
    reset_history = {reset_history[1:0], in_reset};
    mbist_history = {mbist_history[1:0], in_mbist};
  end

  // CNT_MAP_TIMEOUT READS
  // A read returns the count at some point of the bridge's round trip, so it may miss the
  // time-outs of the last few hundred core cycles. Reads near a core reset return 0.
  always @(posedge clk_reg) begin
    if (started && reg_req && reg_ack && !reg_we && reg_addr == REG_CNT_BASE + 16'(CNT_MAP_TIMEOUT)
        && sample > last_reset_sample + COUNT_WINDOW) begin
      longint recent;
      recent = 0;
      foreach (timeout_events[i])
        if (timeout_events[i] > sample - COUNT_WINDOW)
          recent++;
      model::check(longint'(reg_rdata) <= timeouts && longint'(reg_rdata) >= timeouts - recent,
                   $sformatf("CNT_MAP_TIMEOUT reads %0d after %0d time-outs at the releases",
                             reg_rdata, timeouts));
      model::note($sformatf("CNT_MAP_TIMEOUT reads %0d, %0d counted at the releases", reg_rdata, timeouts));
    end
  end

endmodule

bind ulfh_top ulfh_bank_check u_bank_check (
  .clk_core       (clk_core),
  .tim_strobe     (tim_strobe),
  .tim_slot       (tim_slot),
  .tim_symbol     (tim_symbol),
  .lane_open      ({u_lane3.mw_open, u_lane2.mw_open, u_lane1.mw_open, u_lane0.mw_open}),
  .lane_idle      ({u_lane3.mw_idle, u_lane2.mw_idle, u_lane1.mw_idle, u_lane0.mw_idle}),
  .lane_reset_n   ({u_lane3.rst_n, u_lane2.rst_n, u_lane1.rst_n, u_lane0.rst_n}),
  .lane_bist_mode ({u_lane3.bist_mode, u_lane2.bist_mode, u_lane1.bist_mode, u_lane0.bist_mode}),
  .clk_reg        (clk_reg),
  .reg_req        (reg_req),
  .reg_we         (reg_we),
  .reg_addr       (reg_addr),
  .reg_ack        (reg_ack),
  .reg_rdata      (reg_rdata)
);
