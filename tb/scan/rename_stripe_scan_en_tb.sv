`timescale 1ns/1ps

`define TILE_IDLE(N) \
  .tile``N``_dec_valid(1'b0), .tile``N``_dec_op_valid('0), .tile``N``_dec_move('0), \
  .tile``N``_dec_zero('0), .tile``N``_dec_branch('0), .tile``N``_dec_rs1('0), \
  .tile``N``_dec_rs2('0), .tile``N``_dec_rd('0), .tile``N``_ren_ready(1'b1), \
  .tile``N``_rel_valid('0), .tile``N``_rel_tag('0), .tile``N``_br_valid('0), \
  .tile``N``_br_mispredict('0), .tile``N``_br_checkpoint('0), .tile``N``_br_slot('0)

`define ROW_IDLE(R) \
  .row``R``_bus_in_data('0), .row``R``_bus_in_ctrl('0), .row``R``_bus_in_valid(1'b0)

`define TILE_CLOCK(N) \
  always @(posedge dut.u_tile``N``.clk) begin \
    rises[N]++; \
    rise_edge[N] = tck_edge; \
  end

module rename_stripe_scan_en_tb;

  localparam int CHAINS = rename_pkg::SCAN_CHAINS;
  localparam int TILES = 8;
  localparam real TCK_HALF = 1.25;
  localparam real SCAN_EN_SETTLE = 10.0;
  localparam int TRAILER = 32;

  logic core_clk;
  logic core_rst_n;
  logic bus_rst_n;
  logic apb_clk;
  logic apb_rst_n;
  logic tck;
  logic trst_n;
  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  rename_stripe dut (
    .core_clk, .core_rst_n, .bus_rst_n,
    .apb_clk, .apb_rst_n, .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0),
    .apb_paddr('0), .apb_pwdata('0),
    .tck, .trst_n, .tms(1'b1), .tdi(1'b0),
    .test_mode, .scan_en, .scan_in, .scan_out,
    `TILE_IDLE(0), `TILE_IDLE(1), `TILE_IDLE(2), `TILE_IDLE(3),
    `TILE_IDLE(4), `TILE_IDLE(5), `TILE_IDLE(6), `TILE_IDLE(7),
    `ROW_IDLE(0), `ROW_IDLE(1)
  );

  int load_periods;
  int unload_periods;
  int length [CHAINS];
  bit invert [CHAINS];
  bit together;
  string stream_name;
  string reference_name;
  int stream;

  bit [30:0] lfsr [CHAINS];
  logic [CHAINS-1:0] seen [$];
  logic [CHAINS-1:0] sent [$];
  int clock_errors;
  int unknown;
  int mismatches;
  int trailer_errors;
  int partial;

  int tck_edge;
  int rises [TILES];
  int rise_edge [TILES];
  `TILE_CLOCK(0)
  `TILE_CLOCK(1)
  `TILE_CLOCK(2)
  `TILE_CLOCK(3)
  `TILE_CLOCK(4)
  `TILE_CLOCK(5)
  `TILE_CLOCK(6)
  `TILE_CLOCK(7)

  function automatic bit next_bit(int chain);
    bit feedback;
    feedback = lfsr[chain][30] ^ lfsr[chain][27];
    lfsr[chain] = {lfsr[chain][29:0], feedback};
    return feedback;
  endfunction

  task automatic clock_error(string message);
    if (clock_errors < 10) $display("%s", message);
    clock_errors++;
  endtask

  task automatic tck_cycle();
    #(TCK_HALF) tck = 1'b1;
    #(TCK_HALF) tck = 1'b0;
  endtask

  // tck stopped low after the edge that raised phase 3
  task automatic set_scan_en(logic value);
    int counted [TILES];
    counted = rises;
    #(SCAN_EN_SETTLE) scan_en = value;
    #(SCAN_EN_SETTLE);
    if (rises != counted) clock_error("a tile clock rose while tck was stopped");
  endtask

  // One phase period. Phase p rises at edge p and clocks column 3 - p.
  // scan_in changes after edge 1, which leaves it 3.75 ns of setup to
  // phase 3, and a tester that breaks the rule changes scan_en with it.
  task automatic period(int m, logic scan_en_now);
    int counted [TILES];
    seen.push_back(scan_out);
    $fdisplay(stream, "%0d %b", m, scan_out);
    counted = rises;
    for (int edge_index = 0; edge_index < 4; edge_index++) begin
      tck_edge = edge_index;
      tck_cycle();
      if (edge_index == 1) begin
        for (int j = 0; j < CHAINS; j++) scan_in[j] = next_bit(j);
        sent.push_back(scan_in);
        if (together) scan_en = scan_en_now;
      end
    end
    for (int n = 0; n < TILES; n++) begin
      if (rises[n] != counted[n] + 1)
        clock_error($sformatf("period %0d: tile %0d clock rose %0d times", m, n, rises[n] - counted[n]));
      else if (rise_edge[n] != 3 - n % 4)
        clock_error($sformatf("period %0d: tile %0d clock rose at edge %0d, not %0d", m, n, rise_edge[n], 3 - n % 4));
    end
  endtask

  // Register k from scan_out holds its capture at scan_out before period
  // load + 1 + k. A chain of n registers is unloaded end to end when the
  // bits sent from period load + 1 on follow its capture n periods later,
  // and TRAILER of them must arrive to tell that from chance.
  task automatic check_unload();
    int shown;
    int trailer;
    for (int j = 0; j < CHAINS; j++) begin
      trailer = unload_periods + 1 - length[j];
      if (trailer < TRAILER) begin
        shown = unload_periods + 1 < length[j] ? unload_periods + 1 : length[j];
        $display("chain %0d: the unload shows the capture of the last %0d of its %0d registers, with %0d bits behind",
                 j, shown, length[j], trailer > 0 ? trailer : 0);
        partial++;
        continue;
      end
      for (int i = 0; i < trailer; i++) begin
        logic expected;
        expected = sent[load_periods + 1 + i][j] ^ invert[j];
        if (seen[load_periods + 1 + length[j] + i][j] !== expected) begin
          if (trailer_errors < 20)
            $display("chain %0d: before period %0d scan_out is %b, the unload sent %b %0d periods before",
                     j, load_periods + 1 + length[j] + i, seen[load_periods + 1 + length[j] + i][j],
                     expected, length[j]);
          trailer_errors++;
        end
      end
    end
    if (partial == 0 && trailer_errors == 0)
      $display("unload of %0d periods: the capture of every register of the %0d chains reached scan_out, followed by the unload's own bits",
               unload_periods, CHAINS);
  endtask

  task automatic compare(string name);
    int file;
    int m;
    int count;
    string bits;
    logic [CHAINS-1:0] expected;
    file = $fopen(name, "r");
    if (file == 0) begin
      $error("SCAN_EN FAIL cannot read the reference stream %s", name);
      $finish;
    end
    count = 0;
    while ($fscanf(file, "%d %s\n", m, bits) == 2) begin
      if (m != count || bits.len() != CHAINS) begin
        $error("SCAN_EN FAIL line %0d of %s is not period %0d", count + 1, name, count);
        $finish;
      end
      for (int j = 0; j < CHAINS; j++) begin
        case (bits[CHAINS - 1 - j])
          "0": expected[j] = 1'b0;
          "1": expected[j] = 1'b1;
          "z": expected[j] = 1'bz;
          default: expected[j] = 1'bx;
        endcase
      end
      if (count >= load_periods && count < seen.size()) begin
        for (int j = 0; j < CHAINS; j++)
          if (seen[count][j] !== expected[j]) begin
            if (mismatches < 20)
              $display("chain %0d: before period %0d scan_out is %b, the reference has %b",
                       j, count, seen[count][j], expected[j]);
            mismatches++;
          end
      end
      count++;
    end
    $fclose(file);
    if (count != seen.size()) begin
      $display("the reference holds %0d periods, this run %0d", count, seen.size());
      mismatches++;
    end
  endtask

  initial begin
    string tester;
    if (!$value$plusargs("load=%d", load_periods) || !$value$plusargs("unload=%d", unload_periods) ||
        !$value$plusargs("stream=%s", stream_name)) begin
      $error("SCAN_EN FAIL +load, +unload and +stream are needed");
      $finish;
    end
    if (!$value$plusargs("tester=%s", tester)) tester = "rule";
    if (tester != "rule" && tester != "together") begin
      $error("SCAN_EN FAIL +tester=%s is neither rule nor together", tester);
      $finish;
    end
    together = tester == "together";
    for (int j = 0; j < CHAINS; j++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", j), length[j]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", j), value)) begin
        $error("SCAN_EN FAIL no traced length or inversion for chain %0d", j);
        $finish;
      end
      invert[j] = value[0];
    end
    if (!$value$plusargs("reference=%s", reference_name)) reference_name = "";
    stream = $fopen(stream_name, "w");
    if (stream == 0) begin
      $error("SCAN_EN FAIL cannot write %s", stream_name);
      $finish;
    end
    for (int j = 0; j < CHAINS; j++) lfsr[j] = 31'h2345671 + 31'(j) * 31'h0246_8ace;
    clock_errors = 0;
    unknown = 0;
    mismatches = 0;
    trailer_errors = 0;
    partial = 0;
    tck_edge = -1;

    // power-up in func, core clocks stopped and the TAP held in reset
    core_clk = 1'b0;
    apb_clk = 1'b0;
    tck = 1'b0;
    core_rst_n = 1'b1;
    bus_rst_n = 1'b1;
    apb_rst_n = 1'b0;
    trst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // The configuration registers are not scanned, and a timed run loses
    // their random start to the glitches at time zero, so they are reset.
    repeat (3) begin
      #5.0 apb_clk = 1'b1;
      #5.0 apb_clk = 1'b0;
    end
    apb_rst_n = 1'b1;
    repeat (8) tck_cycle();

    // test mode entry, phase 3 first rising at edge n + 5
    test_mode = 1'b1;
    for (int edge_index = 0; edge_index < 6; edge_index++) begin
      tck_edge = edge_index;
      tck_cycle();
    end
    for (int n = 0; n < TILES; n++)
      if (rise_edge[n] != 5 - n % 4)
        clock_error($sformatf("test mode entry: tile %0d clock rose at edge n + %0d, not n + %0d",
                              n, rise_edge[n], 5 - n % 4));
    set_scan_en(1'b1);
    $display("test mode entered at %0t, tester %s", $time, tester);

    // load, one capture, unload
    for (int m = 0; m < load_periods; m++) period(m, 1'b1);
    if (!together) set_scan_en(1'b0);
    $display("capture period %0d from %0t", load_periods, $time);
    period(load_periods, 1'b0);
    if (!together) set_scan_en(1'b1);
    for (int m = load_periods + 1; m <= load_periods + unload_periods; m++) period(m, 1'b1);
    seen.push_back(scan_out);
    $fdisplay(stream, "%0d %b", load_periods + unload_periods + 1, scan_out);
    $fclose(stream);

    // The load sets every scanned register, and what it shifts out is the
    // power-up state, which a timed run can lose to glitches at time zero.
    for (int m = load_periods; m < seen.size(); m++)
      for (int j = 0; j < CHAINS; j++)
        if ($isunknown(seen[m][j])) unknown++;
    $display("%0d periods recorded at %0t, %0d unknown bits from the capture on", seen.size(), $time, unknown);
    check_unload();
    if (reference_name != "") compare(reference_name);

    if (clock_errors || unknown || mismatches || trailer_errors)
      $error("SCAN_EN FAIL %0d mismatches, %0d unknown bits, %0d clock errors, %0d unload bits out of place",
             mismatches, unknown, clock_errors, trailer_errors);
    else if (reference_name != "")
      $display("SCAN_EN PASS %0d chains, %0d periods from the capture on equal to %s, %s", CHAINS,
               seen.size() - load_periods, reference_name, partial ? "unloaded in part" : "unloaded end to end");
    else
      $display("SCAN_EN PASS %0d chains, %0d periods recorded, %s", CHAINS, seen.size(),
               partial ? "unloaded in part" : "unloaded end to end");
    $finish;
  end

endmodule
