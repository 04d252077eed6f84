`timescale 1ns/1ps

module rename_tile_reset_tb;

  localparam int RESET_CYCLES = 4;

  `include "rename_tile_ports.svh"

  rename_tile dut (.*);

  int cycles;
  int unknown;
  int wrong;
  string x_input;

  always #1 clk = ~clk;

  // control outputs, what they must read after reset with idle inputs
  task automatic check_outputs(int cycle);
    logic [5:0] seen;
    logic [5:0] expected;
    string names [6];
    names = '{"dec_ready", "rel_ready", "br_ready", "ren_valid", "ren_squash", "bus_out_valid"};
    seen = {dec_ready, rel_ready, br_ready, ren_valid, ren_squash, bus_out_valid};
    expected = 6'b111000;
    for (int i = 0; i < 6; i++) begin
      if ($isunknown(seen[5 - i])) begin
        if (unknown < 20) $display("cycle %0d: %s is %b", cycle, names[i], seen[5 - i]);
        unknown++;
      end else if (x_input == "" && seen[5 - i] !== expected[5 - i]) begin
        if (wrong < 20) $display("cycle %0d: %s is %b, expected %b", cycle, names[i], seen[5 - i], expected[5 - i]);
        wrong++;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 40;
    if (!$value$plusargs("x_input=%s", x_input)) x_input = "";
    unknown = 0;
    wrong = 0;

    // every register starts unknown, inputs idle, resets low
    idle_inputs();
    clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    bus_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);

    // released after the edge, so the next edge is the first without reset
    #0.5;
    rst_n = 1'b1;
    bus_rst_n = 1'b1;
    case (x_input)
      "": ;
      "dec_valid": dec_valid = 1'bx;
      "rel_valid": rel_valid = 'x;
      "br_valid": br_valid = 'x;
      "bus_in_valid": bus_in_valid = 1'bx;
      default: begin
        $error("RESET FAIL unknown +x_input=%s", x_input);
        $finish;
      end
    endcase
    if (x_input != "") $display("%s driven unknown after reset", x_input);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
      @(posedge clk);
    end

    // The bus data registers have no reset and load nothing while idle. If
    // they read known here, the run did not start from unknown registers.
    if (!$isunknown(bus_out_data)) begin
      $display("bus_out_data is known without a load: registers did not start unknown");
      wrong++;
    end

    $display("%0d cycles after reset: %0d unknown control outputs, %0d at the wrong level", cycles, unknown, wrong);
    if (unknown || wrong) $error("RESET FAIL");
    else $display("RESET PASS");
    $finish;
  end

endmodule
