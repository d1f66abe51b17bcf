// Class queue: 128 PRB words in four register files and a list of section descriptors.
module ulfh_class_queue (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_mode,

  // WORDS
  input  logic         wr_en,
  input  logic [6:0]   wr_addr,
  input  logic [223:0] wr_data,
  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  output logic [223:0] rd_data,

  // DESCRIPTORS
  input  logic         desc_alloc,
  output logic [2:0]   desc_tail,
  output logic         desc_full,
  input  logic         desc_fill,
  input  logic [2:0]   desc_fill_index,
  input  logic [46:0]  desc_fill_data,
  output logic         head_ready,
  output logic [46:0]  head_desc,
  input  logic         head_pop,

  // MBIST
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail
);

  // MACROS
  // Bits 255:224 of a word are not used, and the fourth macro stores zeros there.
  logic [255:0] word_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] word_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]   macro_done;

  assign word_in = {32'd0, wr_data};

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    ulfh_rf_128x64 u_rf (
      .clk        (clk_core),
      .rst_n      (rst_n),
      .wen        (wr_en),
      .waddr      (wr_addr),
      .wdata      (word_in[64*macro +: 64]),
      .ren        (rd_en),
      .raddr      (rd_addr),
      .rdata      (word_out[64*macro +: 64]),
      .bist_mode  (bist_mode),
      .bist_start (bist_start),
      .bist_done  (macro_done[macro]),
      .bist_fail  (bist_fail[macro])
    );
  end

  assign rd_data = word_out[223:0];
  assign bist_done = &macro_done;

  // DESCRIPTOR LIST
  // An entry is taken in grant order and becomes ready when its section is in the queue.
  localparam int DEPTH = 8;

  logic [DEPTH-1:0]        entry_ready;
  logic [DEPTH-1:0][46:0]  entry;
  logic [DEPTH-1:0]        entry_clk;
  logic [2:0]              head;
  logic [3:0]              count;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    ulfh_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (desc_fill && desc_fill_index == 3'(index)),
      .test_enable (test_mode),
      .gclk        (entry_clk[index])
    );

    logic [46:0] fields;

    always_ff @(posedge entry_clk[index]) begin
      fields <= desc_fill_data;
    end

    assign entry[index] = fields;

    always_ff @(posedge clk_core) begin
      if (!rst_n)
        entry_ready[index] <= 1'b0;
      else if (desc_fill && desc_fill_index == 3'(index))
        entry_ready[index] <= 1'b1;
      else if (head_pop && head == 3'(index))
        entry_ready[index] <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head      <= 3'd0;
      desc_tail <= 3'd0;
      count     <= 4'd0;
    end else begin
      if (desc_alloc)
        desc_tail <= desc_tail + 3'd1;
      if (head_pop)
        head <= head + 3'd1;
      count <= count + 4'(desc_alloc) - 4'(head_pop);
    end
  end

  assign desc_full = count == 4'(DEPTH);

  // HEAD REGISTERS
  // The framer sees the head from a register. The entry behind it waits in a second
  // register, so a pop only picks between two registers and the list select runs on
  // the head pointer alone.
  logic [2:0]  second;
  logic [2:0]  third;
  logic        fill_head;
  logic        fill_second;
  logic        fill_third;
  logic [46:0] second_desc;
  logic        head_clk;

  assign second = head + 3'd1;
  assign third = head + 3'd2;
  assign fill_head = desc_fill && desc_fill_index == head;
  assign fill_second = desc_fill && desc_fill_index == second;
  assign fill_third = desc_fill && desc_fill_index == third;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      head_ready <= 1'b0;
    else if (head_pop)
      head_ready <= fill_second || entry_ready[second];
    else
      head_ready <= fill_head || entry_ready[head];
  end

  ulfh_clock_gate u_head_gate (
    .clk         (clk_core),
    .enable      (head_pop || desc_fill),
    .test_enable (test_mode),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_pop) begin
      head_desc   <= fill_second ? desc_fill_data : second_desc;
      second_desc <= fill_third ? desc_fill_data : entry[third];
    end else begin
      if (fill_head)
        head_desc <= desc_fill_data;
      if (fill_second)
        second_desc <= desc_fill_data;
    end
  end

endmodule
