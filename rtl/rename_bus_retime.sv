module rename_bus_retime
  import rename_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [BUS_DATA_BITS-1:0] bus_in_data,
  input  logic [BUS_CTRL_BITS-1:0] bus_in_ctrl,
  input  logic                     bus_in_valid,
  output logic [BUS_DATA_BITS-1:0] bus_out_data,
  output logic [BUS_CTRL_BITS-1:0] bus_out_ctrl,
  output logic                     bus_out_valid
);

  logic load_clk;
  logic valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= bus_in_valid;
    end
  end

  // low in the cycle in which the synchronized reset goes low, as at the
  // tiles' bus stages
  assign bus_out_valid = rst_n & valid;

  // data and control load only with a valid word
  rename_clock_gate u_load_gate (
    .clk(clk),
    .enable(bus_in_valid),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    bus_out_data <= bus_in_data;
    bus_out_ctrl <= bus_in_ctrl;
  end

endmodule
