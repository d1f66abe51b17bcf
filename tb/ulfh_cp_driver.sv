module ulfh_cp_driver
  import ulfh_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic [63:0] tdata,
  output logic [7:0]  tkeep,
  output logic        tvalid,
  output logic        tlast,
  input  logic        tready
);

  cp_frame frame;

  initial begin
    tdata = '0;
    tkeep = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
  end

  // FRAME LOOP
  // A core reset cuts the frame in flight, and the next one starts at a boundary. Inputs
  // change on the falling edge, away from the edge that samples them.
  initial begin
    forever begin
      @(posedge clk);
      if (cp_frames.size() == 0 || rst_n !== 1'b1 || cp_hold)
        continue;
      frame = cp_frames.pop_front();
      repeat (frame.gap)
        @(posedge clk);

      for (int offset = 0; offset < frame.data.size(); offset += 8) begin
        logic [63:0] word;
        logic [7:0] keep;
        word = '0;
        keep = '0;
        for (int i = 0; i < 8; i++)
          if (offset + i < frame.data.size()) begin
            word[8 * i +: 8] = frame.data[offset + i];
            keep[i] = 1'b1;
          end
        if (offset / 8 == frame.pause_beat && (frame.pause > 0 || frame.held)) begin
          @(negedge clk);
          tvalid = 1'b0;
          tlast = 1'b0;
          repeat (frame.pause)
            @(posedge clk);
          while (frame.held && rst_n === 1'b1)
            @(posedge clk);
        end
        @(negedge clk);
        tdata = word;
        tkeep = keep;
        tvalid = 1'b1;
        tlast = offset + 8 >= frame.data.size();
        @(posedge clk);
        while (tready !== 1'b1 && rst_n === 1'b1) begin
          cp_stalls++;
          @(posedge clk);
        end
        if (rst_n !== 1'b1)
          break;
        if (offset == 0)
          frame.first_cycle = cycle;
        if (offset + 8 >= frame.data.size()) begin
          frame.sent = 1'b1;
          frame.sent_cycle = cycle;
          model::cp_accept(frame);
        end
      end
      @(negedge clk);
      tvalid = 1'b0;
      tlast = 1'b0;
      tkeep = '0;
      cp_done++;
    end
  end

endmodule
