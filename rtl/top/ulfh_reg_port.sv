// Register port on clk_reg, with the register-domain registers and the register half of the bridge.
module ulfh_reg_port (
  input  logic        clk_reg,
  input  logic        rst_n,
  input  logic        core_up,          // low while the core is in reset, falls asynchronously

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // SLICE TABLE WRITE PORT
  output logic        slice_wr_en,
  output logic [5:0]  slice_wr_index,
  output logic [63:0] slice_wr_data,

  // BRIDGE
  output logic        bridge_req,
  output logic        bridge_we,
  output logic [15:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,       // clk_core
  input  logic [31:0] bridge_rdata      // held by the core half while bridge_ack is high
);

  localparam logic [31:0] ID_VALUE = 32'h554C_4648;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_REG_STATUS  = 16'h0001;
  localparam logic [15:0] ADDR_CAPS        = 16'h0002;
  localparam logic [15:0] ADDR_SLICE_DATA0 = 16'h0010;
  localparam logic [15:0] ADDR_SLICE_DATA1 = 16'h0011;
  localparam logic [15:0] ADDR_SLICE_WRITE = 16'h0012;

  logic        ack_sync;
  logic        core_down;               // core reset flag, sampled once
  logic        ack_pulse;
  logic        waiting;                 // bridge access in flight
  logic        reset_hit;
  logic [31:0] slice_data0;
  logic [31:0] slice_data1;
  logic [31:0] local_rdata;
  logic [31:0] rdata_hold;              // read data of the acknowledged access

  logic        access_start;
  logic        core_space;
  logic        local_done;
  logic        reset_done;
  logic        bridge_launch;
  logic        bridge_done;

  // HANDSHAKE SYNCHRONIZER
  // No reset here. After either reset this side must see the core half's
  // acknowledge as it is, so that an acknowledge left high by a cut access
  // is waited out rather than taken for idle.
  ulfh_sync2 u_ack_sync (
    .clk   (clk_reg),
    .rst_n (1'b1),
    .d     (bridge_ack),
    .q     (ack_sync)
  );

  // The flag falls asynchronously, so one flop takes it before any decision
  // uses it. Every outcome below then rests on the same sample.
  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      core_down <= 1'b0;
    end else begin
      core_down <= !core_up;
    end
  end

  // ACCESS DECODE
  // The cycle of an acknowledge still shows the finished request.
  assign access_start = reg_req && !waiting && !ack_pulse;
  assign core_space = (reg_addr[15:8] != 8'h00);

  assign local_done = access_start && !core_space;
  assign reset_done = (access_start && core_space && core_down) || (waiting && core_down);
  assign bridge_launch = access_start && core_space && !core_down && !ack_sync;
  assign bridge_done = waiting && !core_down && ack_sync;

  always_comb begin
    case (reg_addr)
      ADDR_ID:          local_rdata = ID_VALUE;
      ADDR_REG_STATUS:  local_rdata = {30'd0, core_down, reset_hit};
      ADDR_CAPS:        local_rdata = 32'(ulfh_pkg::COLUMNS);
      ADDR_SLICE_DATA0: local_rdata = slice_data0;
      ADDR_SLICE_DATA1: local_rdata = slice_data1;
      default:          local_rdata = 32'd0;
    endcase
  end

  // PORT RESPONSE
  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      ack_pulse <= 1'b0;
      rdata_hold <= 32'd0;
    end else begin
      ack_pulse <= local_done || reset_done || bridge_done;
      if (local_done) begin
        rdata_hold <= reg_we ? 32'd0 : local_rdata;
      end else if (bridge_done) begin
        rdata_hold <= bridge_we ? 32'd0 : bridge_rdata;
      end else begin
        rdata_hold <= 32'd0;
      end
    end
  end

  // Drop the acknowledge as soon as the register reset asserts, so the port
  // never completes an access while it is in reset.
  assign reg_ack = ack_pulse && rst_n;
  assign reg_rdata = reg_ack ? rdata_hold : 32'd0;

  // REGISTER-DOMAIN REGISTERS
  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      reset_hit <= 1'b0;
      slice_data0 <= 32'd0;
      slice_data1 <= 32'd0;
      slice_wr_en <= 1'b0;
      slice_wr_index <= 6'd0;
    end else begin
      slice_wr_en <= 1'b0;

      if (local_done && reg_we && (reg_addr == ADDR_REG_STATUS) && reg_wdata[0]) begin
        reset_hit <= 1'b0;
      end
      if (reset_done) begin
        reset_hit <= 1'b1;
      end

      if (local_done && reg_we && (reg_addr == ADDR_SLICE_DATA0)) begin
        slice_data0 <= reg_wdata;
      end
      if (local_done && reg_we && (reg_addr == ADDR_SLICE_DATA1)) begin
        slice_data1 <= reg_wdata;
      end

      if (local_done && reg_we && (reg_addr == ADDR_SLICE_WRITE)) begin
        slice_wr_en <= 1'b1;
        slice_wr_index <= reg_wdata[5:0];
      end
    end
  end

  // The data registers hold still through the write pulse, since no second
  // access can start in that cycle.
  assign slice_wr_data = {slice_data1, slice_data0};

  // REGISTER HALF OF THE BRIDGE
  // Address, write flag and data are held from the request until the access ends.
  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      bridge_req <= 1'b0;
      bridge_we <= 1'b0;
      bridge_addr <= 16'd0;
      bridge_wdata <= 32'd0;
    end else begin
      if (bridge_launch) begin
        waiting <= 1'b1;
        bridge_req <= 1'b1;
        bridge_we <= reg_we;
        bridge_addr <= reg_addr;
        bridge_wdata <= reg_wdata;
      end
      if (waiting && (core_down || ack_sync)) begin
        waiting <= 1'b0;
        bridge_req <= 1'b0;
      end
    end
  end

endmodule
