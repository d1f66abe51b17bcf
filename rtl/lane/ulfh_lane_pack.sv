// Packer with the staging ring, section close and descriptor store.
module ulfh_lane_pack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pack_valid,
  input  logic [255:0] pack_word,
  input  logic         pack_first,
  input  logic         pack_last,
  input  logic [8:0]   pack_prb,
  input  logic [5:0]   pack_slice,
  input  logic         pack_high,
  input  logic         pack_width9,
  input  logic [3:0]   pack_symbol,
  input  logic         pack_stop,
  input  logic         stage_read,
  input  logic [7:0]   stage_address,
  output logic [255:0] stage_data,
  input  logic         descriptor_read,
  input  logic [5:0]   descriptor_address,
  output logic [27:0]  descriptor_data,
  output logic         close_valid,
  output logic [6:0]   close_length,
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic [2:0]   bist_done,
  output logic [2:0]   bist_fail
);

  // OPEN SECTION
  logic        open;
  logic [6:0]  open_count;
  logic [6:0]  open_count_plus;        // open_count + 1, kept ready
  logic [8:0]  open_prb;
  logic [5:0]  open_slice;
  logic        open_high;
  logic        open_width9;
  logic [3:0]  open_symbol;
  logic [5:0]  close_index;

  // CLOSING SECTION
  logic        new_section;
  logic [6:0]  count;
  logic [8:0]  section_prb;
  logic [5:0]  section_slice;
  logic        section_high;
  logic        section_width9;
  logic [3:0]  section_symbol;
  logic [27:0] descriptor;

  // MACRO PORTS
  logic [7:0]  write_count;
  logic        stage_ce;
  logic [7:0]  stage_port_address;
  logic        descriptor_ce;
  logic [5:0]  descriptor_port_address;

  // SECTION CLOSE
  // A stop closes the open section at its last staged PRB. It never meets a
  // PRB in the same cycle, because the compressor keeps their order.
  assign new_section = pack_valid && pack_first;
  assign count = new_section ? 7'd1 : open_count_plus;
  assign close_valid = (pack_valid && pack_last) || (pack_stop && open);
  assign close_length = pack_valid ? count : open_count;

  assign section_prb = new_section ? pack_prb : open_prb;
  assign section_slice = new_section ? pack_slice : open_slice;
  assign section_high = new_section ? pack_high : open_high;
  assign section_width9 = new_section ? pack_width9 : open_width9;
  assign section_symbol = new_section ? pack_symbol : open_symbol;
  assign descriptor = {section_symbol, section_width9, section_high, section_slice, close_length, section_prb};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      open_count <= '0;
      open_count_plus <= 7'd1;
      open_prb <= '0;
      open_slice <= '0;
      open_high <= 1'b0;
      open_width9 <= 1'b0;
      open_symbol <= '0;
      close_index <= '0;
      write_count <= '0;
    end else begin
      if (pack_valid) begin
        open <= !pack_last;
        open_count <= count;
        open_count_plus <= count + 7'd1;
        write_count <= write_count + 8'd1;
      end else if (pack_stop) begin
        open <= 1'b0;
      end
      if (new_section) begin
        open_prb <= pack_prb;
        open_slice <= pack_slice;
        open_high <= pack_high;
        open_width9 <= pack_width9;
        open_symbol <= pack_symbol;
      end
      if (close_valid) begin
        close_index <= close_index + 6'd1;
      end
    end
  end

  // STAGING
  // Packer writes win the single port, and the lane port reads only in the
  // cycles left over.
  assign stage_ce = pack_valid || stage_read;
  assign stage_port_address = pack_valid ? write_count : stage_address;

  ulfh_ram_256x128 u_staging_low (
    .clk        (clk),
    .rst_n      (rst_n),
    .ce         (stage_ce),
    .we         (pack_valid),
    .addr       (stage_port_address),
    .wdata      (pack_word[127:0]),
    .rdata      (stage_data[127:0]),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (bist_done[0]),
    .bist_fail  (bist_fail[0])
  );

  ulfh_ram_256x128 u_staging_high (
    .clk        (clk),
    .rst_n      (rst_n),
    .ce         (stage_ce),
    .we         (pack_valid),
    .addr       (stage_port_address),
    .wdata      (pack_word[255:128]),
    .rdata      (stage_data[255:128]),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (bist_done[1]),
    .bist_fail  (bist_fail[1])
  );

  // DESCRIPTORS
  assign descriptor_ce = close_valid || descriptor_read;
  assign descriptor_port_address = close_valid ? close_index : descriptor_address;

  ulfh_ram_64x28 u_descriptors (
    .clk        (clk),
    .rst_n      (rst_n),
    .ce         (descriptor_ce),
    .we         (close_valid),
    .addr       (descriptor_port_address),
    .wdata      (descriptor),
    .rdata      (descriptor_data),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (bist_done[2]),
    .bist_fail  (bist_fail[2])
  );

endmodule
