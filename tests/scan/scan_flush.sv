module scan_flush #(
  parameter int CHAINS = 4,
  parameter real PERIOD = 10.0,
  parameter int EXTRA = 256
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // EXPECTED CHAINS
  int     length [CHAINS];
  bit     invert [CHAINS];
  bit     listed [CHAINS];
  int     longest;

  task automatic read_chains();
    string path;
    string line;
    string clock_name;
    int    file;
    int    port;
    int    flops;
    int    inverting;
    int    buffers;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", path);
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %s %d %d %d", port, clock_name, flops, inverting, buffers) != 5)
        $fatal(1, "bad chain line: %s", line);
      if (port < 0 || port >= CHAINS)
        $fatal(1, "chain %0d is outside scan_out", port);
      length[port] = flops;
      invert[port] = inverting[0];
      listed[port] = 1;
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain])
        $fatal(1, "chain %0d is not in %s", chain, path);
      if (length[chain] > longest)
        longest = length[chain];
    end
  endtask

  // PATTERN
  // Each chain has its own seed, so a chain that comes out on another port fails too.
  function automatic logic [31:0] step(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  function automatic logic [31:0] seed(int chain);
    return 32'h6A09_E667 ^ (32'h9E37_79B9 * (chain + 1));
  endfunction

  // SHIFT
  logic [31:0] sent [CHAINS];
  logic [31:0] due [CHAINS];
  int          checked [CHAINS];
  int          wrong [CHAINS];
  int          first_wrong [CHAINS];
  int          failed;

  initial begin
    clock = 0;
    scan_in = '0;
    read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = seed(chain);
      due[chain] = seed(chain);
      first_wrong[chain] = -1;
    end

    // Bits go in half a period before the edge and come out just before the edge, so a
    // chain of L flops shows at cycle c the bit sent at cycle c - L.
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][0];
        sent[chain] = step(sent[chain]);
      end
      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain])
          continue;
        if (scan_out[chain] !== (due[chain][0] ^ invert[chain])) begin
          if (wrong[chain] == 0)
            first_wrong[chain] = cycle;
          wrong[chain]++;
        end
        checked[chain]++;
        due[chain] = step(due[chain]);
      end
      clock = 1;
      #(PERIOD / 2);
      clock = 0;
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      string polarity;
      polarity = invert[chain] ? "inverting" : "true";
      if (wrong[chain] != 0) begin
        failed++;
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong from cycle %0d (%0d flops, %s)", chain,
                 wrong[chain], checked[chain], first_wrong[chain], length[chain], polarity);
      end else begin
        $display("SCAN PASS chain %0d: %0d bits after %0d flops, %s", chain, checked[chain],
                 length[chain], polarity);
      end
    end
    $display("scan chains: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0)
      $fatal(1, "%0d scan chains failed", failed);
    $finish;
  end

endmodule
