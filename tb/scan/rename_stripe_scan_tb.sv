`timescale 1ns/1ps

`define TILE_IDLE(N) \
  .tile``N``_dec_valid(1'b0), .tile``N``_dec_op_valid('0), .tile``N``_dec_move('0), \
  .tile``N``_dec_zero('0), .tile``N``_dec_branch('0), .tile``N``_dec_rs1('0), \
  .tile``N``_dec_rs2('0), .tile``N``_dec_rd('0), .tile``N``_ren_ready(1'b1), \
  .tile``N``_rel_valid('0), .tile``N``_rel_tag('0), .tile``N``_br_valid('0), \
  .tile``N``_br_mispredict('0), .tile``N``_br_checkpoint('0), .tile``N``_br_slot('0)

`define ROW_IDLE(R) \
  .row``R``_bus_in_data('0), .row``R``_bus_in_ctrl('0), .row``R``_bus_in_valid(1'b0)

`define TILE_CLOCK(N) \
  always @(posedge dut.u_tile``N``.clk) begin \
    rises[N]++; \
    rise_edge[N] = tck_edge; \
  end

module rename_stripe_scan_tb;

  localparam int CHAINS = rename_pkg::SCAN_CHAINS;
  localparam int TILES = 8;
  localparam int MAX_CYCLES = 16384;
  localparam real TCK_HALF = 1.25;
  localparam real SCAN_EN_SETTLE = 10.0;

  logic core_clk;
  logic core_rst_n;
  logic bus_rst_n;
  logic apb_clk;
  logic apb_rst_n;
  logic tck;
  logic trst_n;
  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  rename_stripe dut (
    .core_clk, .core_rst_n, .bus_rst_n,
    .apb_clk, .apb_rst_n, .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0),
    .apb_paddr('0), .apb_pwdata('0),
    .tck, .trst_n, .tms(1'b1), .tdi(1'b0),
    .test_mode, .scan_en, .scan_in, .scan_out,
    `TILE_IDLE(0), `TILE_IDLE(1), `TILE_IDLE(2), `TILE_IDLE(3),
    `TILE_IDLE(4), `TILE_IDLE(5), `TILE_IDLE(6), `TILE_IDLE(7),
    `ROW_IDLE(0), `ROW_IDLE(1)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit [30:0] lfsr [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  int errors;
  int clock_errors;
  int early_known [CHAINS];
  int checked [CHAINS];
  int longest;
  int cycles;

  // tile clocks, with the tck edge of the period on which each rose
  int tck_edge;
  int rises [TILES];
  int rise_edge [TILES];
  `TILE_CLOCK(0)
  `TILE_CLOCK(1)
  `TILE_CLOCK(2)
  `TILE_CLOCK(3)
  `TILE_CLOCK(4)
  `TILE_CLOCK(5)
  `TILE_CLOCK(6)
  `TILE_CLOCK(7)

  function automatic bit next_bit(int chain);
    bit feedback;
    feedback = lfsr[chain][30] ^ lfsr[chain][27];
    lfsr[chain] = {lfsr[chain][29:0], feedback};
    return feedback;
  endfunction

  // Inputs change only at a falling edge of tck, never together with a rising one.
  task automatic tck_cycle();
    #(TCK_HALF) tck = 1'b1;
    #(TCK_HALF) tck = 1'b0;
  endtask

  task automatic clock_error(string message);
    if (clock_errors < 10) $display("%s", message);
    clock_errors++;
  endtask

  initial begin
    int chains;
    int counted [TILES];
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
    cycles = 2 * longest + 16;
    if (cycles > MAX_CYCLES) begin
      $error("SCAN FAIL chains longer than the harness holds");
      $finish;
    end
    errors = 0;
    clock_errors = 0;
    tck_edge = -1;

    // power-up in func, core clocks stopped and the TAP held in reset
    core_clk = 1'b0;
    apb_clk = 1'b0;
    tck = 1'b0;
    core_rst_n = 1'b1;
    bus_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    trst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // the phase counter has no reset and needs three tck edges in func to reach 00
    repeat (8) tck_cycle();

    // test mode, sampled at the next edge n, with phase p first rising at edge n + 2 + p
    test_mode = 1'b1;
    for (int edge_index = 0; edge_index < 6; edge_index++) begin
      tck_edge = edge_index;
      tck_cycle();
    end
    for (int n = 0; n < TILES; n++)
      if (rise_edge[n] != 5 - n % 4)
        clock_error($sformatf("test mode entry: tile %0d clock rose at edge n + %0d, not n + %0d",
                              n, rise_edge[n], 5 - n % 4));

    // scan_en under the tester rule, tck stopped low after the edge that raised phase 3
    counted = rises;
    #(SCAN_EN_SETTLE) scan_en = 1'b1;
    #(SCAN_EN_SETTLE);
    if (rises != counted) clock_error("a tile clock rose while tck was stopped");
    $display("test mode entered and scan_en set at %0t", $time);

    // Period m samples scan_out before the edge that raises phase 0 and drives
    // the bit that phase 3 takes at the end of the period. A chain of n flops
    // returns bit k before period k + n. The edges of test mode entry capture
    // with scan_en low and can leave known values, so bits known early are
    // counted, not failed.
    for (int m = 0; m < cycles; m++) begin
      for (int j = 0; j < CHAINS; j++) begin
        if (m < length[j]) begin
          if (!$isunknown(scan_out[j])) early_known[j]++;
        end else begin
          logic expected;
          expected = sent[j][m - length[j]] ^ invert[j];
          checked[j]++;
          if (scan_out[j] !== expected) begin
            if (errors < 20)
              $display("chain %0d: before period %0d scan_out is %b, expected %b (bit %0d)",
                       j, m, scan_out[j], expected, m - length[j]);
            errors++;
          end
        end
      end
      for (int j = 0; j < CHAINS; j++) begin
        sent[j][m] = next_bit(j);
        scan_in[j] = sent[j][m];
      end

      // phase p rises at edge p of the period and clocks column 3 - p
      counted = rises;
      for (int edge_index = 0; edge_index < 4; edge_index++) begin
        tck_edge = edge_index;
        tck_cycle();
      end
      for (int n = 0; n < TILES; n++) begin
        if (rises[n] != counted[n] + 1)
          clock_error($sformatf("period %0d: tile %0d clock rose %0d times", m, n, rises[n] - counted[n]));
        else if (rise_edge[n] != 3 - n % 4)
          clock_error($sformatf("period %0d: tile %0d clock rose at edge %0d, not %0d", m, n, rise_edge[n], 3 - n % 4));
      end
    end

    for (int j = 0; j < CHAINS; j++) begin
      $display("chain %0d: %0d flops, %s, %0d bits checked, known before its length in %0d periods",
               j, length[j], invert[j] ? "inverting" : "not inverting", checked[j], early_known[j]);
      if (checked[j] <= length[j]) errors++;
    end
    if (errors || clock_errors) $error("SCAN FAIL %0d mismatches, %0d clock errors", errors, clock_errors);
    else $display("SCAN PASS %0d chains, %0d periods", CHAINS, cycles);
    $finish;
  end

endmodule
