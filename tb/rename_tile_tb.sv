`timescale 1ns/1ps

module rename_tile_tb;

  import rename_pkg::*;
  import rename_tile_model_pkg::*;
  import rename_tile_bench_pkg::*;

  logic clk;
  logic rst_n;
  logic bus_rst_n;
  logic cfg_elim_en;
  logic cfg_zero_en;
  logic test_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic dec_valid;
  logic dec_ready;
  logic [WIDTH-1:0] dec_op_valid;
  logic [WIDTH-1:0] dec_move;
  logic [WIDTH-1:0] dec_zero;
  logic [WIDTH-1:0] dec_branch;
  logic [REG_BITS*WIDTH-1:0] dec_rs1;
  logic [REG_BITS*WIDTH-1:0] dec_rs2;
  logic [REG_BITS*WIDTH-1:0] dec_rd;
  logic ren_valid;
  logic ren_ready;
  logic [WIDTH-1:0] ren_op_valid;
  logic [WIDTH-1:0] ren_eliminated;
  logic [TAG_BITS*WIDTH-1:0] ren_src1;
  logic [TAG_BITS*WIDTH-1:0] ren_src2;
  logic [TAG_BITS*WIDTH-1:0] ren_dst;
  logic [TAG_BITS*WIDTH-1:0] ren_prev;
  logic [CHECKPOINT_BITS-1:0] ren_checkpoint;
  logic ren_squash;
  logic [WIDTH-1:0] rel_valid;
  logic [TAG_BITS*WIDTH-1:0] rel_tag;
  logic rel_ready;
  logic [RECOVERY_LANES-1:0] br_valid;
  logic [RECOVERY_LANES-1:0] br_mispredict;
  logic [CHECKPOINT_BITS*RECOVERY_LANES-1:0] br_checkpoint;
  logic [SLOT_BITS*RECOVERY_LANES-1:0] br_slot;
  logic br_ready;
  logic [BUS_DATA_BITS-1:0] bus_in_data;
  logic [BUS_CTRL_BITS-1:0] bus_in_ctrl;
  logic bus_in_valid;
  logic [BUS_DATA_BITS-1:0] bus_out_data;
  logic [BUS_CTRL_BITS-1:0] bus_out_ctrl;
  logic bus_out_valid;

  rename_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .bus_rst_n(bus_rst_n),
    .cfg_elim_en(cfg_elim_en),
    .cfg_zero_en(cfg_zero_en),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_op_valid(dec_op_valid),
    .dec_move(dec_move),
    .dec_zero(dec_zero),
    .dec_branch(dec_branch),
    .dec_rs1(dec_rs1),
    .dec_rs2(dec_rs2),
    .dec_rd(dec_rd),
    .ren_valid(ren_valid),
    .ren_ready(ren_ready),
    .ren_op_valid(ren_op_valid),
    .ren_eliminated(ren_eliminated),
    .ren_src1(ren_src1),
    .ren_src2(ren_src2),
    .ren_dst(ren_dst),
    .ren_prev(ren_prev),
    .ren_checkpoint(ren_checkpoint),
    .ren_squash(ren_squash),
    .rel_valid(rel_valid),
    .rel_tag(rel_tag),
    .rel_ready(rel_ready),
    .br_valid(br_valid),
    .br_mispredict(br_mispredict),
    .br_checkpoint(br_checkpoint),
    .br_slot(br_slot),
    .br_ready(br_ready),
    .bus_in_data(bus_in_data),
    .bus_in_ctrl(bus_in_ctrl),
    .bus_in_valid(bus_in_valid),
    .bus_out_data(bus_out_data),
    .bus_out_ctrl(bus_out_ctrl),
    .bus_out_valid(bus_out_valid)
  );

  // The bench runs in a class and this module only copies the ports. A
  // module's tasks are inlined into one process, which took the compiler many
  // minutes, while class methods compile one by one.
  tile_bench bench;
  real period_ns;

  initial begin
    string test_name;
    int seed;
    int max_errors;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 1;
    bench = new(test_name, seed, max_errors);
    bench.trace = $test$plusargs("trace");

    clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    bus_rst_n = 1'b0;
    apply_inputs();

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(period_ns * bench.cycle_limit * 1.5);
        $display("BENCH FAIL: simulation time limit");
        $fatal(1, "BENCH FAIL");
      end
      bench.run();
    join_none

    forever begin
      @(posedge clk);
      #(period_ns * 0.1);
      bench.begin_cycle();
      rst_n = bench.rst_n;
      bus_rst_n = bench.bus_rst_n;
      #(period_ns * 0.1);
      sample_outputs();
      bench.end_cycle();
      apply_inputs();
      if (bench.stop_requested)
        bench.finish_run();
      ->bench.tick;

      // scan_out once with clk high after scan_in has changed, once with clk low
      #(period_ns * 0.15);
      bench.scan_out_high = scan_out;
      #(period_ns * 0.4);
      bench.observe_scan(scan_out);
    end
  end

  function automatic void sample_outputs();
    bench.dec_ready = dec_ready;
    bench.ren_valid = ren_valid;
    bench.ren_op_valid = ren_op_valid;
    bench.ren_eliminated = ren_eliminated;
    bench.ren_src1 = ren_src1;
    bench.ren_src2 = ren_src2;
    bench.ren_dst = ren_dst;
    bench.ren_prev = ren_prev;
    bench.ren_checkpoint = ren_checkpoint;
    bench.ren_squash = ren_squash;
    bench.rel_ready = rel_ready;
    bench.br_ready = br_ready;
    bench.bus_out_data = bus_out_data;
    bench.bus_out_ctrl = bus_out_ctrl;
    bench.bus_out_valid = bus_out_valid;
  endfunction

  function automatic void apply_inputs();
    test_mode = bench.test_mode;
    scan_en = bench.scan_en;
    scan_in = bench.scan_in;
    cfg_elim_en = bench.cfg_elim_en;
    cfg_zero_en = bench.cfg_zero_en;
    dec_valid = bench.dec_valid;
    dec_op_valid = bench.dec_op_valid;
    dec_move = bench.dec_move;
    dec_zero = bench.dec_zero;
    dec_branch = bench.dec_branch;
    dec_rs1 = bench.dec_rs1;
    dec_rs2 = bench.dec_rs2;
    dec_rd = bench.dec_rd;
    ren_ready = bench.ren_ready;
    rel_valid = bench.rel_valid;
    rel_tag = bench.rel_tag;
    br_valid = bench.br_valid;
    br_mispredict = bench.br_mispredict;
    br_checkpoint = bench.br_checkpoint;
    br_slot = bench.br_slot;
    bus_in_valid = bench.bus_in_valid;
    bus_in_data = bench.bus_in_data;
    bus_in_ctrl = bench.bus_in_ctrl;
  endfunction

endmodule
