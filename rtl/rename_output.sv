module rename_output
#(
  parameter int DATA_BITS = 1
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic load,
  input  logic [DATA_BITS-1:0] load_data,
  input  logic squash,
  input  logic ren_ready,
  output logic ren_valid,
  output logic [DATA_BITS-1:0] ren_data,
  output logic ren_squash,
  output logic full
);

  logic main_valid;
  logic spare_valid;
  logic spare_squash;
  logic [DATA_BITS-1:0] spare_data;
  logic pop;
  logic main_open;

  assign ren_valid = rst_n & main_valid;
  assign pop = ren_valid & ren_ready;
  assign main_open = ~main_valid | pop;
  assign full = main_valid & spare_valid;

  // the spare entry is only used while the main entry is held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      ren_squash <= 1'b0;
      spare_squash <= 1'b0;
    end else if (main_open) begin
      main_valid <= spare_valid | load;
      ren_squash <= (spare_valid ? spare_squash : 1'b0) | squash;
      spare_valid <= spare_valid & load;
      spare_squash <= squash;
    end else begin
      spare_valid <= spare_valid | load;
      spare_squash <= (spare_valid & spare_squash) | squash;
      ren_squash <= ren_squash | squash;
    end
  end

  // ren_ready arrives late, so it enables one clock gate rather than every data bit
  logic main_clk;
  logic spare_clk;

  rename_clock_gate u_main_gate (
    .clk(clk),
    .enable(main_open),
    .test_enable(scan_en),
    .gated_clk(main_clk)
  );

  rename_clock_gate u_spare_gate (
    .clk(clk),
    .enable(~spare_valid),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge main_clk) begin
    ren_data <= spare_valid ? spare_data : load_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= load_data;
  end

endmodule
