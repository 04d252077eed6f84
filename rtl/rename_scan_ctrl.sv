module rename_scan_ctrl (
  input  logic       tck,
  input  logic       test_mode,
  input  logic       core_clk,
  input  logic       apb_clk,
  output logic [3:0] column_clk,
  output logic       channel_clk,
  output logic       east_clk,
  output logic       apb_domain_clk
);

  logic       test_mode_tck;
  logic [3:0] phase;

  // phase divider
  rename_sync u_test_mode_sync (
    .clk(tck),
    .rst_n(1'b1),
    .data_in(test_mode),
    .data_out(test_mode_tck)
  );

  rename_clock_div u_divider (
    .clk(tck),
    .hold(!test_mode_tck),
    .phase(phase)
  );

  // column c runs on phase 3 - c
  rename_clock_mux u_column0_mux (
    .clk0(core_clk),
    .clk1(phase[3]),
    .select(test_mode),
    .clk_out(column_clk[0])
  );

  rename_clock_mux u_column1_mux (
    .clk0(core_clk),
    .clk1(phase[2]),
    .select(test_mode),
    .clk_out(column_clk[1])
  );

  rename_clock_mux u_column2_mux (
    .clk0(core_clk),
    .clk1(phase[1]),
    .select(test_mode),
    .clk_out(column_clk[2])
  );

  rename_clock_mux u_column3_mux (
    .clk0(core_clk),
    .clk1(phase[0]),
    .select(test_mode),
    .clk_out(column_clk[3])
  );

  // channel logic and row ends
  rename_clock_mux u_channel_mux (
    .clk0(core_clk),
    .clk1(phase[3]),
    .select(test_mode),
    .clk_out(channel_clk)
  );

  rename_clock_mux u_east_mux (
    .clk0(core_clk),
    .clk1(phase[0]),
    .select(test_mode),
    .clk_out(east_clk)
  );

  rename_clock_mux u_apb_mux (
    .clk0(apb_clk),
    .clk1(phase[3]),
    .select(test_mode),
    .clk_out(apb_domain_clk)
  );

endmodule
