module rename_clock_div (
  input  logic       clk,
  input  logic       hold,
  output logic [3:0] phase
);

  logic stage_a;
  logic stage_b;

  // johnson count 00, 10, 11, 01
  always_ff @(posedge clk) begin
    if (hold) begin
      stage_a <= 1'b0;
      stage_b <= 1'b0;
    end else begin
      stage_a <= !stage_b;
      stage_b <= stage_a;
    end
  end

  // The phases leave through library cells so that each generated clock has a fixed pin to be
  // defined on. The register outputs themselves are renamed and inverted by synthesis.
  BUFx2_ASAP7_75t_R u_phase0 (
    .A(stage_a),
    .Y(phase[0])
  );

  BUFx2_ASAP7_75t_R u_phase1 (
    .A(stage_b),
    .Y(phase[1])
  );

  INVx2_ASAP7_75t_R u_phase2 (
    .A(stage_a),
    .Y(phase[2])
  );

  INVx2_ASAP7_75t_R u_phase3 (
    .A(stage_b),
    .Y(phase[3])
  );

endmodule
