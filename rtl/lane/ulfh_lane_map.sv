// Map banks with the PRB lookup, the boundary compare and the map write port.
module ulfh_lane_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mw_valid,
  input  logic        mw_bank,
  input  logic [7:0]  mw_addr,
  input  logic [15:0] mw_mask,
  input  logic [7:0]  mw_field,
  input  logic        mw_clear,
  output logic        mw_credit,
  input  logic        lookup_request,
  input  logic        lookup_bank,
  input  logic [7:0]  lookup_address,
  input  logic [3:0]  lookup_index,
  input  logic        lookup_first,
  output logic [7:0]  prb_field,
  output logic        prb_change,
  input  logic        bist_mode,
  input  logic        bist_start,
  output logic [1:0]  bist_done,
  output logic [1:0]  bist_fail
);

  // PIN REGISTERS
  logic         request_valid;
  logic [33:0]  request;                 // clear, bank, address, mask, field

  // REQUEST QUEUE
  logic [33:0]  queue [4];
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [2:0]   queue_count;
  logic         head_valid;
  logic         head_clear;
  logic         head_bank;
  logic [7:0]   head_address;
  logic [15:0]  head_mask;
  logic [7:0]   head_field;

  // READ-MODIFY-WRITE
  logic         bank_taken;
  logic         map_read;
  logic         map_write;
  logic         read_done;
  logic [127:0] merged;
  logic [127:0] write_data;

  // BANKS
  logic [1:0]   bank_select;
  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [7:0]   bank_address [2];
  logic [127:0] bank_data [2];

  // LOOKUP
  logic         lookup_pending;
  logic         pending_bank;
  logic [3:0]   pending_index;
  logic         pending_first;
  logic [127:0] lookup_word;
  logic [7:0]   next_field;
  logic [7:0]   current_field;
  logic [7:0]   ahead_field;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request <= '0;
    end else begin
      request_valid <= mw_valid;
      request <= {mw_clear, mw_bank, mw_addr, mw_mask, mw_field};
    end
  end

  // REQUEST QUEUE
  // The top holds four credits, so the queue never overflows.
  assign head_valid = queue_count != 3'd0;
  assign {head_clear, head_bank, head_address, head_mask, head_field} = queue[queue_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        queue[i] <= '0;
      end
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (request_valid) begin
        queue[queue_tail] <= request;
        queue_tail <= queue_tail + 2'd1;
      end
      if (map_write) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, request_valid} - {2'd0, map_write};
    end
  end

  // READ-MODIFY-WRITE
  // A lookup takes the bank first. If it takes the write cycle, the word is
  // read again, which is safe because the bank has not changed.
  assign bank_taken = lookup_request && lookup_bank == head_bank;

  always_comb begin
    map_read = 1'b0;
    map_write = 1'b0;
    if (head_valid && !bank_taken) begin
      if (head_clear || read_done) begin
        map_write = 1'b1;
      end else begin
        map_read = 1'b1;
      end
    end
  end

  always_comb begin
    for (int f = 0; f < 16; f++) begin
      merged[8*f +: 8] = head_mask[f] ? head_field : bank_data[head_bank][8*f +: 8];
    end
  end

  assign write_data = head_clear ? '0 : merged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      mw_credit <= 1'b0;
    end else begin
      read_done <= map_read;
      mw_credit <= map_write;
    end
  end

  // BANKS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_select[b] = lookup_request && lookup_bank == b[0];
    assign bank_ce[b] = bank_select[b] || ((map_read || map_write) && head_bank == b[0]);
    assign bank_we[b] = map_write && head_bank == b[0];
    assign bank_address[b] = bank_select[b] ? lookup_address : head_address;

    ulfh_ram_256x128 u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .ce         (bank_ce[b]),
      .we         (bank_we[b]),
      .addr       (bank_address[b]),
      .wdata      (write_data),
      .rdata      (bank_data[b]),
      .bist_mode  (bist_mode),
      .bist_start (bist_start),
      .bist_done  (bist_done[b]),
      .bist_fail  (bist_fail[b])
    );
  end

  // BOUNDARY DECISION
  // Read data, field select and compare share one cycle by design, and the
  // result is registered straight after the compare.
  assign lookup_word = bank_data[pending_bank];
  assign next_field = lookup_word[8*pending_index +: 8];
  assign current_field = pending_first ? lookup_word[7:0] : ahead_field;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_pending <= 1'b0;
      pending_bank <= 1'b0;
      pending_index <= '0;
      pending_first <= 1'b0;
      ahead_field <= '0;
      prb_field <= '0;
      prb_change <= 1'b0;
    end else begin
      lookup_pending <= lookup_request;
      pending_bank <= lookup_bank;
      pending_index <= lookup_index;
      pending_first <= lookup_first;
      if (lookup_pending) begin
        ahead_field <= next_field;
        prb_field <= current_field;
        prb_change <= next_field != current_field;
      end
    end
  end

endmodule
