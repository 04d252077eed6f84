module rename_lockup_latch (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic held;

  always_latch begin
    if (!clk) begin
      held = d;
    end
  end

  assign q = held;

endmodule
