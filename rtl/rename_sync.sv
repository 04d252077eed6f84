module rename_sync #(
  parameter bit RESET_USED = 1'b0,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic clear;

  assign clear = RESET_USED && !rst_n;

  always_ff @(posedge clk) begin
    if (clear) begin
      first_stage <= RESET_VALUE;
      data_out <= RESET_VALUE;
    end else begin
      first_stage <= data_in;
      data_out <= first_stage;
    end
  end

endmodule
