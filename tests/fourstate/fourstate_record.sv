`timescale 1ns / 1ps

module fourstate_record;

  int    samples [string];
  int    unknown [string];
  string first [string];

  // Every call counts a sample, so an output that never goes unknown still shows as checked.
  function automatic void known(string name, logic [511:0] value, bit active = 1'b1);
    if (!active)
      return;
    if (!samples.exists(name)) begin
      samples[name] = 0;
      unknown[name] = 0;
    end
    samples[name]++;
    if ($isunknown(value)) begin
      if (unknown[name] == 0)
        first[name] = $sformatf("%0.2f ns", $realtime);
      unknown[name]++;
    end
  endfunction

  function automatic void expect_value(string name, logic [511:0] value, logic [511:0] wanted);
    known(name, value);
    if (value !== wanted && !$isunknown(value)) begin
      if (unknown[name] == 0)
        first[name] = $sformatf("%0.2f ns", $realtime);
      unknown[name]++;
    end
  endfunction

  function automatic void summary();
    int failed;
    foreach (samples[name]) begin
      if (unknown[name] != 0) begin
        failed++;
        $display("FOURSTATE FAIL %s: wrong or unknown in %0d of %0d samples, first at %s", name,
                 unknown[name], samples[name], first[name]);
      end else begin
        $display("FOURSTATE PASS %s: %0d samples", name, samples[name]);
      end
    end
    $display("fourstate outputs: %0d passed, %0d failed", samples.num() - failed, failed);
    if (failed != 0)
      $fatal(1, "%0d outputs were unknown after reset", failed);
  endfunction

endmodule
