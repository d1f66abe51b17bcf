// Core half of the register bridge: takes a fresh request, runs the access and acknowledges it.
module ulfh_reg_bridge (
  input  logic        clk_core,
  input  logic        rst_n,

  // REGISTER HALF
  input  logic        bridge_req,       // clk_reg
  input  logic        bridge_we,        // clk_reg, held while bridge_req is high
  input  logic [15:0] bridge_addr,
  input  logic [31:0] bridge_wdata,
  output logic        bridge_ack,
  output logic [31:0] bridge_rdata,

  // CORE REGISTERS
  output logic        access_valid,
  output logic        access_we,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    WAIT_LOW,                           // request must be seen low before the next one counts
    IDLE,
    BUSY
  } bridge_state_t;

  bridge_state_t state;
  logic          req_sync;

  // HANDSHAKE SYNCHRONIZER
  // No reset here. A reset value of 0 would look like a low request for two
  // cycles after the core reset ends, and a request still high from before it
  // would then be taken as new and applied a second time.
  ulfh_sync2 u_req_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (bridge_req),
    .q     (req_sync)
  );

  // HANDSHAKE
  // The reset state waits for a low request, so only a request that starts
  // after the reset is accepted.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= WAIT_LOW;
      bridge_ack <= 1'b0;
      access_valid <= 1'b0;
      access_we <= 1'b0;
      access_addr <= 16'd0;
      access_wdata <= 32'd0;
    end else begin
      access_valid <= 1'b0;
      case (state)
        WAIT_LOW: begin
          if (!req_sync) begin
            bridge_ack <= 1'b0;
            state <= IDLE;
          end
        end
        IDLE: begin
          if (req_sync) begin
            access_valid <= 1'b1;
            access_we <= bridge_we;
            access_addr <= bridge_addr;
            access_wdata <= bridge_wdata;
            state <= BUSY;
          end
        end
        BUSY: begin
          if (access_done) begin
            bridge_ack <= 1'b1;
            state <= WAIT_LOW;
          end
        end
        default: begin
          state <= WAIT_LOW;
        end
      endcase
    end
  end

  // READ DATA HOLD
  // Kept out of the core reset on purpose. The register side may sample it in
  // the same cycle as a core reset asserts, and a clear there could hand it a
  // torn word on an access that is otherwise complete.
  always_ff @(posedge clk_core) begin
    if (access_done) begin
      bridge_rdata <= access_rdata;
    end
  end

endmodule
