`timescale 1ns/1ps

module rename_tile_scan_tb;

  localparam int CHAINS = rename_pkg::SCAN_CHAINS;
  localparam int MAX_CYCLES = 8192;

  `include "rename_tile_ports.svh"

  rename_tile dut (.*);

  int length [CHAINS];
  bit invert [CHAINS];
  bit [30:0] lfsr [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  int errors;
  int early_known [CHAINS];
  int checked [CHAINS];
  int longest;
  int cycles;

  // one pseudo-random sequence a chain, each from its own seed
  function automatic bit next_bit(int chain);
    bit feedback;
    feedback = lfsr[chain][30] ^ lfsr[chain][27];
    lfsr[chain] = {lfsr[chain][29:0], feedback};
    return feedback;
  endfunction

  initial begin
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $error("SCAN FAIL +chains missing or not %0d", CHAINS);
      $finish;
    end
    longest = 0;
    for (int j = 0; j < CHAINS; j++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", j), length[j]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", j), value)) begin
        $error("SCAN FAIL no expected length or inversion for chain %0d", j);
        $finish;
      end
      invert[j] = value[0];
      lfsr[j] = 31'h1234567 + 31'(j) * 31'h0135_7531;
      if (length[j] > longest) longest = length[j];
      early_known[j] = 0;
      checked[j] = 0;
    end
    // a full load and unload of every chain, and a few bits more
    cycles = 2 * longest + 16;
    if (cycles > MAX_CYCLES) begin
      $error("SCAN FAIL chains longer than the harness holds");
      $finish;
    end
    errors = 0;

    // shift set-up
    idle_inputs();
    clk = 1'b0;
    rst_n = 1'b1;
    bus_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    #20;

    // Cycle m samples scan_out just before edge m and then drives the bit
    // that edge m takes. A chain of n flops returns bit k before edge k + n,
    // and is unknown before edge n because the registers start unknown.
    for (int m = 0; m < cycles; m++) begin
      #4;
      for (int j = 0; j < CHAINS; j++) begin
        if (m < length[j]) begin
          if (!$isunknown(scan_out[j])) early_known[j]++;
        end else begin
          logic expected;
          expected = sent[j][m - length[j]] ^ invert[j];
          checked[j]++;
          if (scan_out[j] !== expected) begin
            if (errors < 20)
              $display("chain %0d: before edge %0d scan_out is %b, expected %b (bit %0d)",
                       j, m, scan_out[j], expected, m - length[j]);
            errors++;
          end
        end
      end
      for (int j = 0; j < CHAINS; j++) begin
        sent[j][m] = next_bit(j);
        scan_in[j] = sent[j][m];
      end
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end

    for (int j = 0; j < CHAINS; j++) begin
      $display("chain %0d: %0d flops, %s, %0d bits checked, known before its length in %0d cycles",
               j, length[j], invert[j] ? "inverting" : "not inverting", checked[j], early_known[j]);
      if (early_known[j] != 0) errors++;
      if (checked[j] <= length[j]) errors++;
    end
    if (errors) $error("SCAN FAIL %0d mismatches", errors);
    else $display("SCAN PASS %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
