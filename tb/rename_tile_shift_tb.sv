`timescale 1ns/1ps

module rename_tile_shift_tb;

  import rename_pkg::*;

  localparam int CHAINS = SCAN_CHAINS;
  localparam int RESET_CYCLES = 8;
  localparam int MAX_CYCLES = 4096;
  localparam int MIN_COMPARED = 256;

  `include "rename_tile_ports.svh"

  rename_tile dut (.*);

  real period_ns;
  real shift_period_ns;
  int shift_cycles;
  int load_cycles;
  int errors;

  bit [30:0] lfsr [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen_low [MAX_CYCLES];
  logic [CHAINS-1:0] seen_high [MAX_CYCLES];
  int length [CHAINS];
  bit inverted [CHAINS];

  function automatic void fail(string text);
    if (errors < 20)
      $display("error: %s", text);
    errors++;
  endfunction

  function automatic bit next_bit(int chain);
    bit feedback = lfsr[chain][30] ^ lfsr[chain][27];
    lfsr[chain] = {lfsr[chain][29:0], feedback};
    return feedback;
  endfunction

  // smallest delay and polarity at which scan_out repeats scan_in
  function automatic bit find_chain(int chain);
    for (int delay = 0; delay <= shift_cycles - MIN_COMPARED; delay++)
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int m = delay; m < shift_cycles && match; m++)
          if (seen_low[m][chain] !== (sent[m - delay][chain] ^ polarity[0]))
            match = 1'b0;
        if (match) begin
          length[chain] = delay;
          inverted[chain] = polarity[0];
          return 1'b1;
        end
      end
    return 1'b0;
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    if (!$value$plusargs("shift_period_ns=%f", shift_period_ns))
      shift_period_ns = 10.0;
    if (!$value$plusargs("shift_cycles=%d", shift_cycles))
      shift_cycles = 1500;
    if (!$value$plusargs("load_cycles=%d", load_cycles))
      load_cycles = 640;
    if (shift_cycles > MAX_CYCLES || load_cycles + MIN_COMPARED > shift_cycles) begin
      $display("BENCH FAIL: %0d shift cycles with %0d to load", shift_cycles, load_cycles);
      $fatal(1, "BENCH FAIL");
    end
    errors = 0;
    for (int j = 0; j < CHAINS; j++)
      lfsr[j] = 31'h2468ace + 31'(j) * 31'h0135_7531;

    fork
      begin
        #(RESET_CYCLES * 4 * period_ns + shift_cycles * shift_period_ns * 1.5);
        $display("BENCH FAIL: simulation time limit");
        $fatal(1, "BENCH FAIL");
      end
    join_none

    // functional reset
    idle_inputs();
    clk = 1'b0;
    rst_n = 1'b0;
    bus_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int c = 0; c < 2 * RESET_CYCLES; c++) begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
      if (c == RESET_CYCLES - 1) begin
        rst_n = 1'b1;
        bus_rst_n = 1'b1;
      end
    end

    // shift mode
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(shift_period_ns / 2.0);

    // Cycle m drives bit m with clk low, samples scan_out just before rising
    // edge m and again while clk is high.
    for (int m = 0; m < shift_cycles; m++) begin
      if (m == load_cycles)
        $display("FIGURE shift_loaded_ns %0.3f", $realtime);
      for (int j = 0; j < CHAINS; j++)
        sent[m][j] = next_bit(j);
      scan_in = sent[m];
      #(shift_period_ns * 0.4);
      seen_low[m] = scan_out;
      #(shift_period_ns * 0.1) clk = 1'b1;
      #(shift_period_ns * 0.25);
      seen_high[m] = scan_out;
      #(shift_period_ns * 0.25) clk = 1'b0;
    end
    $display("FIGURE shift_end_ns %0.3f", $realtime);

    check_stream();
    check_chains();

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "BENCH FAIL");
    end
  end

  // every scan_in toggles on about half of the cycles
  task automatic check_stream();
    int toggles;
    int total = 0;
    for (int j = 0; j < CHAINS; j++) begin
      toggles = 0;
      for (int m = 1; m < shift_cycles; m++)
        toggles += int'(sent[m][j] != sent[m-1][j]);
      total += toggles;
      if (toggles * 100 < 45 * (shift_cycles - 1) || toggles * 100 > 55 * (shift_cycles - 1))
        fail($sformatf("scan_in[%0d] toggles in %0d of %0d cycles", j, toggles, shift_cycles - 1));
    end
    $display("FIGURE scan_in_toggle_pct %0.2f", 100.0 * total / (CHAINS * (shift_cycles - 1)));
  endtask

  // Empty chains (RTL) pass scan_in straight through the lockup latch, so
  // scan_out repeats the same bit while clk is high. Stitched chains are
  // judged only by the delay and polarity, since the latch closes on the
  // same edge that moves the last flop.
  task automatic check_chains();
    int direct = 0;
    int flops = 0;
    for (int j = 0; j < CHAINS; j++) begin
      if (!find_chain(j)) begin
        fail($sformatf("scan_out[%0d] never repeats scan_in[%0d]", j, j));
        continue;
      end
      flops += length[j];
      if (length[j] > load_cycles)
        fail($sformatf("chain %0d holds %0d flops, more than the %0d load cycles", j, length[j], load_cycles));
      if (length[j] == 0) begin
        direct++;
        for (int m = 0; m < shift_cycles; m++)
          if (seen_high[m][j] !== seen_low[m][j]) begin
            fail($sformatf("scan_out[%0d] changed while clk was high in cycle %0d", j, m));
            break;
          end
      end
      if (inverted[j])
        $display("chain %0d: %0d flops, inverted, %0d bits compared", j, length[j], shift_cycles - length[j]);
      else
        $display("chain %0d: %0d flops, %0d bits compared", j, length[j], shift_cycles - length[j]);
    end
    if (direct != 0 && direct != CHAINS)
      fail($sformatf("%0d of %0d chains are empty", direct, CHAINS));
    if (direct == CHAINS)
      $display("scan_out follows scan_in through the lockup latches");
    $display("FIGURE scan_flops %0d", flops);
  endtask

endmodule
