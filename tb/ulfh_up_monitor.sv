module ulfh_up_monitor
  import ulfh_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] tdata,
  input  logic [31:0]  tkeep,
  input  logic         tvalid,
  input  logic         tlast,
  output logic         tready
);

  byte unsigned bytes [$];
  longint unsigned start_cycle;
  logic [255:0] held_data;
  logic [31:0]  held_keep;
  logic         held_last;
  bit           holding;
  bit           in_packet;

  initial tready = 1'b1;

  // READY PATTERN
  always @(posedge clk) begin
    case (up_ready_mode)
      0: tready <= 1'b1;
      1: tready <= 1'b0;
      default: tready <= model::rand_below(100) >= 20;
    endcase
  end

  // BEATS AND PROTOCOL
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      bytes.delete();
      holding = 1'b0;
      in_packet = 1'b0;
    end else if (up_checking) begin
      if (holding) begin
        model::check(tvalid === 1'b1, "up_tvalid fell before up_tready took the beat");
        model::check(tdata === held_data && tkeep === held_keep && tlast === held_last,
              "U-plane beat changed while held");
      end
      if (in_packet && tvalid !== 1'b1)
        model::check(1'b0, $sformatf("up_tvalid fell inside a packet, after %0d bytes", bytes.size()));
      if (tvalid === 1'b1 && !in_packet && !holding)
        start_cycle = cycle;
      if (tvalid === 1'b1 && tready === 1'b1) begin
        if (tlast !== 1'b1)
          model::check(tkeep === '1, $sformatf("up_tkeep %h before the last beat", tkeep));
        else
          model::check(tkeep[0] === 1'b1 && ((tkeep + 32'd1) & tkeep) == 32'd0,
                $sformatf("up_tkeep %h on the last beat is not contiguous from byte 0", tkeep));
        for (int i = 0; i < 32; i++)
          if (tkeep[i] === 1'b1)
            bytes.push_back(tdata[8 * i +: 8]);
        in_packet = tlast !== 1'b1;
        if (tlast === 1'b1) begin
          last_tlast_cycle = cycle;
          model::take_packet(bytes, start_cycle);
          bytes.delete();
        end
      end
      holding = tvalid === 1'b1 && tready !== 1'b1;
      held_data = tdata;
      held_keep = tkeep;
      held_last = tlast;
    end
  end

endmodule
