module ulfh_iq_driver
  import ulfh_tb_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic [127:0] data,
  output logic         valid,
  output logic         first,
  output logic [4:0]   stream,
  output logic [3:0]   symbol,
  output logic         slot,
  input  logic         ready
);

  iq_job job;

  initial begin
    data = '0;
    valid = 1'b0;
    first = 1'b0;
    stream = '0;
    symbol = '0;
    slot = 1'b0;
  end

  // STALL COUNT
  // Cycles with valid and not ready, as lane counter 4 sees them outside reset.
  bit stalled;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && valid === 1'b1 && ready !== 1'b1) begin
      iq_stalls[LANE]++;
      if (!stalled)
        iq_stall_runs[LANE]++;
    end
    stalled = rst_n === 1'b1 && valid === 1'b1 && ready !== 1'b1;
  end

  // JOB LOOP
  initial begin
    forever begin
      @(posedge clk);
      if (iq_jobs[LANE].size() == 0)
        continue;
      job = iq_jobs[LANE][0];
      while ((job.start_tick > now_slot * SYMBOLS + now_symbol || now_slot < 0 || iq_hold[LANE])
             && !iq_abort[LANE])
        @(posedge clk);

      // Inputs change on the falling edge, away from the edge that samples them.
      for (int p = 0; p < PRBS && !iq_abort[LANE]; p++) begin
        for (int b = 0; b < 3 && !iq_abort[LANE]; b++) begin
          @(negedge clk);
          data = job.beats[3 * p + b];
          valid = 1'b1;
          first = p == 0 && b == 0;
          stream = 5'(job.stream);
          symbol = 4'(job.symbol);
          slot = job.slot[0];
          @(posedge clk);
          while (ready !== 1'b1 && !iq_abort[LANE])
            @(posedge clk);
          if (iq_abort[LANE])
            break;
          if (p == 0 && b == 0)
            job.first_cycle = cycle;
          if (!job.uncounted)
            iq_beats[LANE]++;
        end
        if (job.ends[p] != null)
          job.ends[p].ready_cycle = cycle;
        if (job.pauses[p] > 0) begin
          @(negedge clk);
          valid = 1'b0;
          first = 1'b0;
          repeat (job.pauses[p])
            @(posedge clk);
        end
      end

      // A whole stream-symbol of symbol 13 counts towards its bank's idle report.
      if (!iq_abort[LANE] && job.symbol == 13)
        model::symbol13_taken(LANE, job.slot % 2, job.stream);

      // Stray beats follow without iq_first.
      for (int b = 0; b < job.stray && !iq_abort[LANE]; b++) begin
        @(negedge clk);
        data = job.beats[b];
        valid = 1'b1;
        first = 1'b0;
        @(posedge clk);
        while (ready !== 1'b1 && !iq_abort[LANE])
          @(posedge clk);
        if (!iq_abort[LANE] && !job.uncounted)
          iq_beats[LANE]++;
      end
      @(negedge clk);
      valid = 1'b0;
      first = 1'b0;
      job.last_cycle = cycle;
      job.done = 1'b1;
      if (iq_abort[LANE])
        iq_jobs[LANE].delete();
      else
        void'(iq_jobs[LANE].pop_front());
    end
  end

endmodule
