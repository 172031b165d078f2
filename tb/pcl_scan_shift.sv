`timescale 1ns/1ps

module pcl_scan_shift #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length[CHAINS];
  bit invert[CHAINS];
  int first_known[CHAINS];
  int compared[CHAINS];
  int mismatches[CHAINS];
  bit pattern[CHAINS][$];

  // chains from the netlist trace
  task automatic read_trace(output int longest);
    int chains;
    int value;
    longest = 0;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      $fatal(1, "SCAN FAIL: the trace gives %0d chains, the bench has %0d", chains, CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), value))
        $fatal(1, "SCAN FAIL: no traced length for chain %0d", chain);
      invert[chain] = value[0];
      first_known[chain] = -1;
      if (length[chain] > longest)
        longest = length[chain];
    end
  endtask

  // The chains start unknown, and scan_in stays unknown until the pattern starts, so the first
  // known bit at a chain's output marks its length.
  initial begin
    int longest;
    int cycles;
    int failed;
    int flops;
    scan_in = 'x;
    read_trace(longest);
    cycles = 2 * longest + 64;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic out;
        bit value;
        out = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(out))
          first_known[chain] = cycle;
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (out !== (pattern[chain][cycle - length[chain]] ^ invert[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("chain %0d clock %0d: scan_out %b, expected %b", chain, cycle, out,
                       pattern[chain][cycle - length[chain]] ^ invert[chain]);
          end
        end
        value = 1'($urandom);
        pattern[chain].push_back(value);
        scan_in[chain] = value;
      end
    end

    failed = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += length[chain];
      $display("chain %0d: %0d flops, %s, first known bit %s, %0d bits compared, %0d wrong", chain,
               length[chain], invert[chain] ? "inverting" : "not inverting",
               first_known[chain] < 0 ? "never" : $sformatf("after %0d clocks", first_known[chain]),
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || first_known[chain] != length[chain] || compared[chain] == 0)
        failed++;
    end
    if (failed != 0)
      $fatal(1, "SCAN FAIL: %0d of %0d chains wrong", failed, CHAINS);
    $display("SCAN PASS: %0d chains, %0d flops, %0d clocks", CHAINS, flops, cycles);
    $finish;
  end

endmodule
