`timescale 1ns/1ps

module rename_stripe_shift_tb;

  import rename_pkg::*;

  localparam int TILES = 8;
  localparam int ROWS = 2;
  localparam int LANES = RECOVERY_LANES;
  localparam int CHAINS = SCAN_CHAINS;
  localparam real APB_PERIOD = 10.0;
  localparam real TCK_PERIOD = 2.5;
  localparam int RESET_CYCLES = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int MIN_COMPARED = 256;

  // Flops on each chain: none in the RTL, where the chains run through the tiles' lockup latches
  // alone, and once placement has stitched the stripe, its own share of the 1,058 row-end
  // registers on each side of the tiles (88 or 89 a side), of the 81 APB registers (6 or 7) and
  // of the 18 channel synchronizers (one or two, 2 or 4 flops). The tiles are simulated as RTL at
  // this level, so their chains add no flops.
  localparam int RTL_CHAIN_FLOPS = 0;
  localparam int STITCHED_MIN_FLOPS = 184;
  localparam int STITCHED_MAX_FLOPS = 189;

  // clocks, resets and test pins
  logic core_clk;
  logic apb_clk;
  logic tck;
  logic core_rst_n;
  logic bus_rst_n;
  logic apb_rst_n;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // tile ports, held idle
  logic [TILES-1:0] dec_valid;
  logic [TILES-1:0] dec_ready;
  logic [WIDTH-1:0] dec_op_valid [TILES];
  logic [WIDTH-1:0] dec_move [TILES];
  logic [WIDTH-1:0] dec_zero [TILES];
  logic [WIDTH-1:0] dec_branch [TILES];
  logic [WIDTH*REG_BITS-1:0] dec_rs1 [TILES];
  logic [WIDTH*REG_BITS-1:0] dec_rs2 [TILES];
  logic [WIDTH*REG_BITS-1:0] dec_rd [TILES];
  logic [TILES-1:0] ren_valid;
  logic [TILES-1:0] ren_ready;
  logic [WIDTH-1:0] ren_op_valid [TILES];
  logic [WIDTH-1:0] ren_eliminated [TILES];
  logic [WIDTH*TAG_BITS-1:0] ren_src1 [TILES];
  logic [WIDTH*TAG_BITS-1:0] ren_src2 [TILES];
  logic [WIDTH*TAG_BITS-1:0] ren_dst [TILES];
  logic [WIDTH*TAG_BITS-1:0] ren_prev [TILES];
  logic [CHECKPOINT_BITS-1:0] ren_checkpoint [TILES];
  logic [TILES-1:0] ren_squash;
  logic [WIDTH-1:0] rel_valid [TILES];
  logic [WIDTH*TAG_BITS-1:0] rel_tag [TILES];
  logic [TILES-1:0] rel_ready;
  logic [LANES-1:0] br_valid [TILES];
  logic [LANES-1:0] br_mispredict [TILES];
  logic [LANES*CHECKPOINT_BITS-1:0] br_checkpoint [TILES];
  logic [LANES*SLOT_BITS-1:0] br_slot [TILES];
  logic [TILES-1:0] br_ready;

  // spine bus, held idle
  logic [BUS_DATA_BITS-1:0] bus_in_data [ROWS];
  logic [BUS_CTRL_BITS-1:0] bus_in_ctrl [ROWS];
  logic [ROWS-1:0] bus_in_valid;
  logic [BUS_DATA_BITS-1:0] bus_out_data [ROWS];
  logic [BUS_CTRL_BITS-1:0] bus_out_ctrl [ROWS];
  logic [ROWS-1:0] bus_out_valid;

`define STRIPE_TILE_PORTS(n) \
    .tile``n``_dec_valid(dec_valid[n]), \
    .tile``n``_dec_ready(dec_ready[n]), \
    .tile``n``_dec_op_valid(dec_op_valid[n]), \
    .tile``n``_dec_move(dec_move[n]), \
    .tile``n``_dec_zero(dec_zero[n]), \
    .tile``n``_dec_branch(dec_branch[n]), \
    .tile``n``_dec_rs1(dec_rs1[n]), \
    .tile``n``_dec_rs2(dec_rs2[n]), \
    .tile``n``_dec_rd(dec_rd[n]), \
    .tile``n``_ren_valid(ren_valid[n]), \
    .tile``n``_ren_ready(ren_ready[n]), \
    .tile``n``_ren_op_valid(ren_op_valid[n]), \
    .tile``n``_ren_eliminated(ren_eliminated[n]), \
    .tile``n``_ren_src1(ren_src1[n]), \
    .tile``n``_ren_src2(ren_src2[n]), \
    .tile``n``_ren_dst(ren_dst[n]), \
    .tile``n``_ren_prev(ren_prev[n]), \
    .tile``n``_ren_checkpoint(ren_checkpoint[n]), \
    .tile``n``_ren_squash(ren_squash[n]), \
    .tile``n``_rel_valid(rel_valid[n]), \
    .tile``n``_rel_tag(rel_tag[n]), \
    .tile``n``_rel_ready(rel_ready[n]), \
    .tile``n``_br_valid(br_valid[n]), \
    .tile``n``_br_mispredict(br_mispredict[n]), \
    .tile``n``_br_checkpoint(br_checkpoint[n]), \
    .tile``n``_br_slot(br_slot[n]), \
    .tile``n``_br_ready(br_ready[n]),

  rename_stripe dut (
    `STRIPE_TILE_PORTS(0)
    `STRIPE_TILE_PORTS(1)
    `STRIPE_TILE_PORTS(2)
    `STRIPE_TILE_PORTS(3)
    `STRIPE_TILE_PORTS(4)
    `STRIPE_TILE_PORTS(5)
    `STRIPE_TILE_PORTS(6)
    `STRIPE_TILE_PORTS(7)
    .row0_bus_in_data(bus_in_data[0]),
    .row0_bus_in_ctrl(bus_in_ctrl[0]),
    .row0_bus_in_valid(bus_in_valid[0]),
    .row0_bus_out_data(bus_out_data[0]),
    .row0_bus_out_ctrl(bus_out_ctrl[0]),
    .row0_bus_out_valid(bus_out_valid[0]),
    .row1_bus_in_data(bus_in_data[1]),
    .row1_bus_in_ctrl(bus_in_ctrl[1]),
    .row1_bus_in_valid(bus_in_valid[1]),
    .row1_bus_out_data(bus_out_data[1]),
    .row1_bus_out_ctrl(bus_out_ctrl[1]),
    .row1_bus_out_valid(bus_out_valid[1]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bus_rst_n(bus_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

`undef STRIPE_TILE_PORTS

  real period_ns;
  int shift_cycles;
  int load_cycles;
  int corrupt_cycle;
  int errors;
  real loaded_ns;
  real end_ns;
  real in_toggle_pct;
  real out_toggle_pct;
  int total_flops;

  bit [30:0] lfsr [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  logic [CHAINS-1:0] seen_before [MAX_CYCLES];
  logic [CHAINS-1:0] seen_after [MAX_CYCLES];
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
          if (seen[m][chain] !== (sent[m - delay][chain] ^ polarity[0]))
            match = 1'b0;
        if (match) begin
          length[chain] = delay;
          inverted[chain] = polarity[0];
          return 1'b1;
        end
      end
    return 1'b0;
  endfunction

  task automatic tck_pulse();
    tck = 1'b1;
    #(TCK_PERIOD / 2.0) tck = 1'b0;
  endtask

  task automatic tck_cycle();
    #(TCK_PERIOD / 2.0);
    tck_pulse();
  endtask

  task automatic idle_pins();
    tms = 1'b1;
    tdi = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    dec_valid = '0;
    ren_ready = '0;
    bus_in_valid = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      dec_op_valid[tile] = '0;
      dec_move[tile] = '0;
      dec_zero[tile] = '0;
      dec_branch[tile] = '0;
      dec_rs1[tile] = '0;
      dec_rs2[tile] = '0;
      dec_rd[tile] = '0;
      rel_valid[tile] = '0;
      rel_tag[tile] = '0;
      br_valid[tile] = '0;
      br_mispredict[tile] = '0;
      br_checkpoint[tile] = '0;
      br_slot[tile] = '0;
    end
    for (int row = 0; row < ROWS; row++) begin
      bus_in_data[row] = '0;
      bus_in_ctrl[row] = '0;
    end
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    if (!$value$plusargs("shift_cycles=%d", shift_cycles))
      shift_cycles = 6400;
    if (!$value$plusargs("load_cycles=%d", load_cycles))
      load_cycles = 5400;

    // A corrupt cycle drives the inverse of the recorded stream for one shift cycle, so that the
    // chain check can be seen to fail.
    if (!$value$plusargs("corrupt_cycle=%d", corrupt_cycle))
      corrupt_cycle = -1;
    if (shift_cycles > MAX_CYCLES || load_cycles + MIN_COMPARED > shift_cycles) begin
      $display("BENCH FAIL: %0d shift cycles with %0d to load", shift_cycles, load_cycles);
      $fatal(1, "BENCH FAIL");
    end
    errors = 0;
    for (int j = 0; j < CHAINS; j++)
      lfsr[j] = 31'h2468ace + 31'(j) * 31'h0135_7531;

    fork
      begin
        #(2 * RESET_CYCLES * period_ns + 20 * TCK_PERIOD + 100.0 + shift_cycles * 4 * TCK_PERIOD * 1.5);
        $display("BENCH FAIL: simulation time limit");
        $fatal(1, "BENCH FAIL");
      end
    join_none

    // power-up: every reset asserted with the functional clocks running
    idle_pins();
    core_clk = 1'b0;
    apb_clk = 1'b0;
    tck = 1'b0;
    core_rst_n = 1'b0;
    bus_rst_n = 1'b0;
    apb_rst_n = 1'b1;
    trst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    #0.1;
    apb_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      for (int c = 0; c < 2 * RESET_CYCLES; c++) begin
        #(period_ns / 2.0) core_clk = 1'b1;
        #(period_ns / 2.0) core_clk = 1'b0;
        if (c == RESET_CYCLES - 1) begin
          core_rst_n = 1'b1;
          bus_rst_n = 1'b1;
        end
      end
      for (int c = 0; c < 6; c++) begin
        #(APB_PERIOD / 2.0) apb_clk = 1'b1;
        #(APB_PERIOD / 2.0) apb_clk = 1'b0;
        if (c == 2)
          apb_rst_n = 1'b1;
      end
    join

    // functional clocks stop low, then four tck edges with test_mode low bring the phase counter to 00
    repeat (4)
      tck_cycle();

    // test mode with tck stopped, then two edges before the synchronized test_mode starts the counter
    #10;
    scan_en = 1'b1;
    test_mode = 1'b1;
    #10;
    repeat (2)
      tck_cycle();

    // Each shift cycle is four tck edges: phase 0, 1, 2 and 3 rise in turn. scan_in changes after
    // the edge that drops phase 3, and scan_out is strobed after the edge that raises it, in the
    // low half of the next cycle's first tck period.
    for (int m = 0; m < shift_cycles; m++) begin
      if (m == load_cycles)
        loaded_ns = $realtime;
      for (int j = 0; j < CHAINS; j++)
        sent[m][j] = next_bit(j);
      #0.5;
      if (m > 0)
        seen[m-1] = scan_out;
      #(TCK_PERIOD / 2.0 - 0.5);
      tck_pulse();
      #(TCK_PERIOD / 2.0);
      tck_pulse();
      #0.1;
      seen_before[m] = scan_out;
      #0.15;
      scan_in = (m == corrupt_cycle) ? ~sent[m] : sent[m];
      #0.5;
      seen_after[m] = scan_out;
      #(TCK_PERIOD / 2.0 - 0.75);
      tck_pulse();
      #(TCK_PERIOD / 2.0);
      tck_pulse();
    end
    #0.5;
    seen[shift_cycles-1] = scan_out;
    #(TCK_PERIOD / 2.0 - 0.5);
    end_ns = $realtime;

    check_stream();
    check_chains();

    if (errors == 0) begin
      $display("FIGURE shift_loaded_ns %0.3f", loaded_ns);
      $display("FIGURE shift_end_ns %0.3f", end_ns);
      $display("FIGURE scan_in_toggle_pct %0.2f", in_toggle_pct);
      $display("FIGURE scan_out_toggle_pct %0.2f", out_toggle_pct);
      $display("FIGURE scan_flops %0d", total_flops);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "BENCH FAIL");
    end
  end

  // every scan_in toggles on about half of the shift cycles
  task automatic check_stream();
    int toggles;
    int total_in = 0;
    int total_out = 0;
    for (int j = 0; j < CHAINS; j++) begin
      toggles = 0;
      for (int m = 1; m < shift_cycles; m++)
        toggles += int'(sent[m][j] != sent[m-1][j]);
      total_in += toggles;
      if (toggles * 100 < 45 * (shift_cycles - 1) || toggles * 100 > 55 * (shift_cycles - 1))
        fail($sformatf("scan_in[%0d] toggles in %0d of %0d cycles", j, toggles, shift_cycles - 1));
      for (int m = load_cycles + 1; m < shift_cycles; m++)
        total_out += int'(seen[m][j] !== seen[m-1][j]);
    end
    in_toggle_pct = 100.0 * total_in / (CHAINS * (shift_cycles - 1));
    out_toggle_pct = 100.0 * total_out / (CHAINS * (shift_cycles - load_cycles - 1));
    $display("scan_in toggles in %0.2f%% of shift cycles, scan_out in %0.2f%% of the window", in_toggle_pct, out_toggle_pct);
  endtask

  // Every chain must repeat the stream after the flops expected, all loaded before the window
  // opens. scan_out must not move while scan_in changes, which catches a lockup latch left open on
  // the wrong phase.
  task automatic check_chains();
    int unstitched = 0;
    int stitched = 0;
    total_flops = 0;
    for (int j = 0; j < CHAINS; j++) begin
      if (!find_chain(j)) begin
        fail($sformatf("scan_out[%0d] never repeats scan_in[%0d]", j, j));
        continue;
      end
      total_flops += length[j];
      if (length[j] == RTL_CHAIN_FLOPS)
        unstitched++;
      else if (length[j] >= STITCHED_MIN_FLOPS && length[j] <= STITCHED_MAX_FLOPS)
        stitched++;
      else
        fail($sformatf("chain %0d holds %0d flops, expected %0d or %0d to %0d", j, length[j], RTL_CHAIN_FLOPS,
                       STITCHED_MIN_FLOPS, STITCHED_MAX_FLOPS));
      if (length[j] > load_cycles)
        fail($sformatf("chain %0d holds %0d flops, more than the %0d load cycles", j, length[j], load_cycles));
      if (length[j] == 0 && inverted[j])
        fail($sformatf("chain %0d inverts with no flop on it", j));
      for (int m = 0; m < shift_cycles; m++)
        if (seen_after[m][j] !== seen_before[m][j]) begin
          fail($sformatf("scan_out[%0d] changed with scan_in in cycle %0d", j, m));
          break;
        end
      if (inverted[j])
        $display("chain %0d: %0d flops, inverted, %0d bits compared", j, length[j], shift_cycles - length[j]);
      else
        $display("chain %0d: %0d flops, %0d bits compared", j, length[j], shift_cycles - length[j]);
    end
    if (unstitched != 0 && stitched != 0)
      fail($sformatf("%0d chains are stitched and %0d are not", stitched, unstitched));
    $display("%0d flops on the chains, %0d shift cycles, window %0d cycles", total_flops, shift_cycles, shift_cycles - load_cycles);
  endtask

endmodule
