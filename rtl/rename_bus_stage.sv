module rename_bus_stage
  import rename_pkg::*;
(
  input  logic clk,
  input  logic bus_rst_n,
  input  logic scan_en,
  input  logic [BUS_DATA_BITS-1:0] bus_in_data,
  input  logic [BUS_CTRL_BITS-1:0] bus_in_ctrl,
  input  logic bus_in_valid,
  output logic [BUS_DATA_BITS-1:0] bus_out_data,
  output logic [BUS_CTRL_BITS-1:0] bus_out_ctrl,
  output logic bus_out_valid
);

  logic valid;
  logic word_clk;

  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= bus_in_valid;
    end
  end

  assign bus_out_valid = bus_rst_n & valid;

  // the word loads only with a valid beat
  rename_clock_gate u_word_gate (
    .clk(clk),
    .enable(bus_in_valid),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    bus_out_data <= bus_in_data;
    bus_out_ctrl <= bus_in_ctrl;
  end

endmodule
