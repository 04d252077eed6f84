`timescale 1ns/1ps

`define TILE_PORTS(N) \
  logic tile``N``_dec_valid; \
  logic tile``N``_dec_ready; \
  logic [rename_pkg::WIDTH-1:0] tile``N``_dec_op_valid; \
  logic [rename_pkg::WIDTH-1:0] tile``N``_dec_move; \
  logic [rename_pkg::WIDTH-1:0] tile``N``_dec_zero; \
  logic [rename_pkg::WIDTH-1:0] tile``N``_dec_branch; \
  logic [rename_pkg::WIDTH*rename_pkg::REG_BITS-1:0] tile``N``_dec_rs1; \
  logic [rename_pkg::WIDTH*rename_pkg::REG_BITS-1:0] tile``N``_dec_rs2; \
  logic [rename_pkg::WIDTH*rename_pkg::REG_BITS-1:0] tile``N``_dec_rd; \
  logic tile``N``_ren_valid; \
  logic tile``N``_ren_ready; \
  logic [rename_pkg::WIDTH-1:0] tile``N``_ren_op_valid; \
  logic [rename_pkg::WIDTH-1:0] tile``N``_ren_eliminated; \
  logic [rename_pkg::WIDTH*rename_pkg::TAG_BITS-1:0] tile``N``_ren_src1; \
  logic [rename_pkg::WIDTH*rename_pkg::TAG_BITS-1:0] tile``N``_ren_src2; \
  logic [rename_pkg::WIDTH*rename_pkg::TAG_BITS-1:0] tile``N``_ren_dst; \
  logic [rename_pkg::WIDTH*rename_pkg::TAG_BITS-1:0] tile``N``_ren_prev; \
  logic [rename_pkg::CHECKPOINT_BITS-1:0] tile``N``_ren_checkpoint; \
  logic tile``N``_ren_squash; \
  logic [rename_pkg::WIDTH-1:0] tile``N``_rel_valid; \
  logic [rename_pkg::WIDTH*rename_pkg::TAG_BITS-1:0] tile``N``_rel_tag; \
  logic tile``N``_rel_ready; \
  logic [rename_pkg::RECOVERY_LANES-1:0] tile``N``_br_valid; \
  logic [rename_pkg::RECOVERY_LANES-1:0] tile``N``_br_mispredict; \
  logic [rename_pkg::RECOVERY_LANES*rename_pkg::CHECKPOINT_BITS-1:0] tile``N``_br_checkpoint; \
  logic [rename_pkg::RECOVERY_LANES*rename_pkg::SLOT_BITS-1:0] tile``N``_br_slot; \
  logic tile``N``_br_ready;

`define TILE_IDLE(N) \
  tile``N``_dec_valid = 1'b0; \
  tile``N``_dec_op_valid = '0; \
  tile``N``_dec_move = '0; \
  tile``N``_dec_zero = '0; \
  tile``N``_dec_branch = '0; \
  tile``N``_dec_rs1 = '0; \
  tile``N``_dec_rs2 = '0; \
  tile``N``_dec_rd = '0; \
  tile``N``_ren_ready = 1'b1; \
  tile``N``_rel_valid = '0; \
  tile``N``_rel_tag = '0; \
  tile``N``_br_valid = '0; \
  tile``N``_br_mispredict = '0; \
  tile``N``_br_checkpoint = '0; \
  tile``N``_br_slot = '0;

`define TILE_CONTROL(N) \
  {tile``N``_dec_ready, tile``N``_rel_ready, tile``N``_br_ready, tile``N``_ren_valid, tile``N``_ren_squash}

`define BUS_PORTS(R) \
  logic [rename_pkg::BUS_DATA_BITS-1:0] row``R``_bus_in_data; \
  logic [rename_pkg::BUS_CTRL_BITS-1:0] row``R``_bus_in_ctrl; \
  logic row``R``_bus_in_valid; \
  logic [rename_pkg::BUS_DATA_BITS-1:0] row``R``_bus_out_data; \
  logic [rename_pkg::BUS_CTRL_BITS-1:0] row``R``_bus_out_ctrl; \
  logic row``R``_bus_out_valid;

module rename_stripe_reset_tb;

  localparam int RESET_CYCLES = 6;

  logic core_clk;
  logic core_rst_n;
  logic bus_rst_n;
  logic apb_clk;
  logic apb_rst_n;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic tck;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  logic test_mode;
  logic scan_en;
  logic [rename_pkg::SCAN_CHAINS-1:0] scan_in;
  logic [rename_pkg::SCAN_CHAINS-1:0] scan_out;
  `TILE_PORTS(0)
  `TILE_PORTS(1)
  `TILE_PORTS(2)
  `TILE_PORTS(3)
  `TILE_PORTS(4)
  `TILE_PORTS(5)
  `TILE_PORTS(6)
  `TILE_PORTS(7)
  `BUS_PORTS(0)
  `BUS_PORTS(1)

  rename_stripe dut (.*);

  // clocks of unrelated periods, as zero-delay cells need no real ones
  always #1 core_clk = ~core_clk;
  always #5 apb_clk = ~apb_clk;
  always #2.5 tck = ~tck;

  int cycles;
  int unknown;
  string x_input;

  task automatic check_outputs(int cycle);
    logic [4:0] tiles [8];
    logic [4:0] stripe;
    string tile_names [5];
    string stripe_names [5];
    tile_names = '{"dec_ready", "rel_ready", "br_ready", "ren_valid", "ren_squash"};
    stripe_names = '{"apb_pready", "apb_pslverr", "tdo", "row0_bus_out_valid", "row1_bus_out_valid"};
    tiles = '{`TILE_CONTROL(0), `TILE_CONTROL(1), `TILE_CONTROL(2), `TILE_CONTROL(3),
              `TILE_CONTROL(4), `TILE_CONTROL(5), `TILE_CONTROL(6), `TILE_CONTROL(7)};
    stripe = {apb_pready, apb_pslverr, tdo, row0_bus_out_valid, row1_bus_out_valid};
    for (int i = 0; i < 5; i++) begin
      if ($isunknown(stripe[4 - i])) begin
        if (unknown < 20) $display("cycle %0d: %s is %b", cycle, stripe_names[i], stripe[4 - i]);
        unknown++;
      end
      for (int n = 0; n < 8; n++) begin
        if ($isunknown(tiles[n][4 - i])) begin
          if (unknown < 20) $display("cycle %0d: tile%0d_%s is %b", cycle, n, tile_names[i], tiles[n][4 - i]);
          unknown++;
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 60;
    if (!$value$plusargs("x_input=%s", x_input)) x_input = "";
    unknown = 0;

    // idle inputs, every reset low
    core_clk = 1'b0;
    apb_clk = 1'b0;
    tck = 1'b0;
    core_rst_n = 1'b0;
    bus_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    trst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    tms = 1'b0;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    `TILE_IDLE(0)
    `TILE_IDLE(1)
    `TILE_IDLE(2)
    `TILE_IDLE(3)
    `TILE_IDLE(4)
    `TILE_IDLE(5)
    `TILE_IDLE(6)
    `TILE_IDLE(7)
    row0_bus_in_data = '0;
    row0_bus_in_ctrl = '0;
    row0_bus_in_valid = 1'b0;
    row1_bus_in_data = '0;
    row1_bus_in_ctrl = '0;
    row1_bus_in_valid = 1'b0;

    // held for several edges of the slowest clock
    repeat (RESET_CYCLES) @(posedge apb_clk);
    #0.5;
    core_rst_n = 1'b1;
    bus_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    trst_n = 1'b1;
    case (x_input)
      "": ;
      "tile0_dec_valid": tile0_dec_valid = 1'bx;
      "apb_psel": apb_psel = 1'bx;
      "tms": tms = 1'bx;
      default: begin
        $error("RESET FAIL unknown +x_input=%s", x_input);
        $finish;
      end
    endcase
    if (x_input != "") $display("%s driven unknown after reset", x_input);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      check_outputs(cycle);
      @(posedge core_clk);
    end

    // The bus data registers have no reset and load nothing while idle. If
    // they read known here, the run did not start from unknown registers.
    if (!$isunknown(row0_bus_out_data)) begin
      $display("row0_bus_out_data is known without a load: registers did not start unknown");
      unknown++;
    end

    $display("%0d core cycles after reset: %0d unknown control outputs", cycles, unknown);
    if (unknown) $error("RESET FAIL");
    else $display("RESET PASS");
    $finish;
  end

endmodule
