`timescale 1ns / 1ps

module rename_stripe_tb;

  import rename_pkg::*;
  import rename_stripe_model::*;

  localparam int TILES = STRIPE_TILES;
  localparam int ROWS = STRIPE_ROWS;
  localparam int LANES = RECOVERY_LANES;
  localparam int TAGS = 1 << TAG_BITS;
  localparam real APB_PERIOD = 10.0;
  localparam real TCK_PERIOD = 2.5;
  localparam int MAX_ERRORS = 20;
  localparam int STREAM_PERIODS = 320;
  localparam int STREAM_OVERLAP = 64;
  localparam int TOP_SEGMENT = NUM_PREGS - SEGMENT_TAGS;

  typedef struct packed {
    logic [WIDTH-1:0] op_valid;
    logic [WIDTH-1:0] move;
    logic [WIDTH-1:0] zero;
    logic [WIDTH-1:0] branch;
    logic [WIDTH*REG_BITS-1:0] rs1;
    logic [WIDTH*REG_BITS-1:0] rs2;
    logic [WIDTH*REG_BITS-1:0] rd;
    logic elim_en;
    logic zero_en;
    logic elim_known;
    logic zero_known;
    logic wrong_path;
    int unsigned transfer_edge;
    int unsigned serial;
  } group_t;

  typedef struct packed {
    int unsigned serial;
    logic [SLOT_BITS-1:0] slot;
    logic has_dest;
    logic [TAG_BITS-1:0] dst;
    logic [TAG_BITS-1:0] prev;
    logic branch;
    int unsigned ready_edge;
  } retire_t;

  typedef struct packed {
    int unsigned serial;
    logic [SLOT_BITS-1:0] slot;
    logic [CHECKPOINT_BITS-1:0] checkpoint;
    logic mispredict;
    int unsigned ready_edge;
  } branch_t;

  // a change of a tag's count, at a commit edge known to lie in lo..hi or at a release edge
  typedef struct packed {
    int lo;
    int hi;
    int delta;
    logic elimination;
  } count_event_t;

  // clocks, resets and pins
  logic core_clk;
  logic apb_clk;
  logic tck;
  logic core_rst_n;
  logic bus_rst_n;
  logic apb_rst_n;
  logic trst_n;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic tms;
  logic tdi;
  logic tdo;
  logic test_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // tile ports
  logic [TILES-1:0] dec_valid;
  logic [TILES-1:0] dec_ready;
  logic [WIDTH-1:0] dec_op_valid [TILES];
  logic [WIDTH-1:0] dec_move [TILES];
  logic [WIDTH-1:0] dec_zero [TILES];
  logic [WIDTH-1:0] dec_branch [TILES];
  logic [WIDTH*REG_BITS-1:0] dec_rs1 [TILES];
  logic [WIDTH*REG_BITS-1:0] dec_rs2 [TILES];
  logic [WIDTH*REG_BITS-1:0] dec_rd [TILES];
  logic [TILES-1:0] ren_valid;
  logic [TILES-1:0] ren_ready;
  logic [WIDTH-1:0] ren_op_valid [TILES];
  logic [WIDTH-1:0] ren_eliminated [TILES];
  logic [WIDTH*TAG_BITS-1:0] ren_src1 [TILES];
  logic [WIDTH*TAG_BITS-1:0] ren_src2 [TILES];
  logic [WIDTH*TAG_BITS-1:0] ren_dst [TILES];
  logic [WIDTH*TAG_BITS-1:0] ren_prev [TILES];
  logic [CHECKPOINT_BITS-1:0] ren_checkpoint [TILES];
  logic [TILES-1:0] ren_squash;
  logic [WIDTH-1:0] rel_valid [TILES];
  logic [WIDTH*TAG_BITS-1:0] rel_tag [TILES];
  logic [TILES-1:0] rel_ready;
  logic [LANES-1:0] br_valid [TILES];
  logic [LANES-1:0] br_mispredict [TILES];
  logic [LANES*CHECKPOINT_BITS-1:0] br_checkpoint [TILES];
  logic [LANES*SLOT_BITS-1:0] br_slot [TILES];
  logic [TILES-1:0] br_ready;

  // spine bus
  logic [BUS_DATA_BITS-1:0] bus_in_data [ROWS];
  logic [BUS_CTRL_BITS-1:0] bus_in_ctrl [ROWS];
  logic [ROWS-1:0] bus_in_valid;
  logic [BUS_DATA_BITS-1:0] bus_out_data [ROWS];
  logic [BUS_CTRL_BITS-1:0] bus_out_ctrl [ROWS];
  logic [ROWS-1:0] bus_out_valid;

`define STRIPE_TILE_PORTS(n) \
    .tile``n``_dec_valid(dec_valid[n]), \
    .tile``n``_dec_ready(dec_ready[n]), \
    .tile``n``_dec_op_valid(dec_op_valid[n]), \
    .tile``n``_dec_move(dec_move[n]), \
    .tile``n``_dec_zero(dec_zero[n]), \
    .tile``n``_dec_branch(dec_branch[n]), \
    .tile``n``_dec_rs1(dec_rs1[n]), \
    .tile``n``_dec_rs2(dec_rs2[n]), \
    .tile``n``_dec_rd(dec_rd[n]), \
    .tile``n``_ren_valid(ren_valid[n]), \
    .tile``n``_ren_ready(ren_ready[n]), \
    .tile``n``_ren_op_valid(ren_op_valid[n]), \
    .tile``n``_ren_eliminated(ren_eliminated[n]), \
    .tile``n``_ren_src1(ren_src1[n]), \
    .tile``n``_ren_src2(ren_src2[n]), \
    .tile``n``_ren_dst(ren_dst[n]), \
    .tile``n``_ren_prev(ren_prev[n]), \
    .tile``n``_ren_checkpoint(ren_checkpoint[n]), \
    .tile``n``_ren_squash(ren_squash[n]), \
    .tile``n``_rel_valid(rel_valid[n]), \
    .tile``n``_rel_tag(rel_tag[n]), \
    .tile``n``_rel_ready(rel_ready[n]), \
    .tile``n``_br_valid(br_valid[n]), \
    .tile``n``_br_mispredict(br_mispredict[n]), \
    .tile``n``_br_checkpoint(br_checkpoint[n]), \
    .tile``n``_br_slot(br_slot[n]), \
    .tile``n``_br_ready(br_ready[n]),

  rename_stripe dut (
    `STRIPE_TILE_PORTS(0)
    `STRIPE_TILE_PORTS(1)
    `STRIPE_TILE_PORTS(2)
    `STRIPE_TILE_PORTS(3)
    `STRIPE_TILE_PORTS(4)
    `STRIPE_TILE_PORTS(5)
    `STRIPE_TILE_PORTS(6)
    `STRIPE_TILE_PORTS(7)
    .row0_bus_in_data(bus_in_data[0]),
    .row0_bus_in_ctrl(bus_in_ctrl[0]),
    .row0_bus_in_valid(bus_in_valid[0]),
    .row0_bus_out_data(bus_out_data[0]),
    .row0_bus_out_ctrl(bus_out_ctrl[0]),
    .row0_bus_out_valid(bus_out_valid[0]),
    .row1_bus_in_data(bus_in_data[1]),
    .row1_bus_in_ctrl(bus_in_ctrl[1]),
    .row1_bus_in_valid(bus_in_valid[1]),
    .row1_bus_out_data(bus_out_data[1]),
    .row1_bus_out_ctrl(bus_out_ctrl[1]),
    .row1_bus_out_valid(bus_out_valid[1]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bus_rst_n(bus_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

`undef STRIPE_TILE_PORTS

  // run settings
  string test_name;
  real core_period;
  real drive_delay;
  bit core_clock_on = 0;
  bit apb_clock_on = 0;
  bit tck_clock_on = 0;
  bit clocks_started = 0;
  int errors = 0;
  int unsigned random_state;

  // models
  reset_synchronizer core_sync;
  reset_synchronizer bus_sync;
  bus_row rows [ROWS];
  apb_registers apb_model;
  config_synchronizer config_model;
  tap_controller tap_model;
  scan_path scan_model;

  // core cycle state
  bit core_checks = 0;
  bit apb_checks = 0;
  int unsigned edge_number = 1;
  bit tile_reset_n = 0;
  bit tile_reset_n_before = 0;
  bit bus_reset_n_now = 0;

  // traffic settings
  bit traffic_on [TILES];
  bit bus_on = 0;
  int bus_rate;
  int dec_rate;
  int ren_ready_rate;
  int op_rate;
  int move_rate;
  int zero_rate;
  int branch_rate;
  int mispredict_rate;
  bit pattern = 0;
  bit latency_bound = 0;
  bit hold_in_reset = 0;
  bit filling = 0;
  bit retire_hold = 0;

  // tile scoreboard
  group_t offered [TILES];
  bit offering [TILES];
  group_t pending [TILES][$];
  retire_t retiring [TILES][$];
  branch_t unresolved [TILES][$];
  branch_t resolving [TILES][$];
  logic [TAG_BITS-1:0] release_queue [TILES][$];
  logic [TAG_BITS-1:0] alias_map [TILES][ARCH_REGS];
  int tag_count [TILES][TAGS];
  bit checkpoint_live [TILES][NUM_CHECKPOINTS];
  logic [WIDTH-1:0] checkpoint_mask [TILES][NUM_CHECKPOINTS];
  int unsigned checkpoint_serial [TILES][NUM_CHECKPOINTS];
  logic [TAG_BITS-1:0] checkpoint_map [TILES][NUM_CHECKPOINTS][ARCH_REGS];
  logic [REG_BITS-1:0] checkpoint_rd [TILES][NUM_CHECKPOINTS][WIDTH];
  logic [TAG_BITS-1:0] checkpoint_tag [TILES][NUM_CHECKPOINTS][WIDTH];
  int unsigned serial_count [TILES];
  bit fresh [TILES];
  bit holding [TILES];
  int releases_offered [TILES];
  int unsigned last_ready_low [TILES];
  int unsigned first_transfer_after_reset [TILES];
  count_event_t count_events [TILES][TAGS][$];
  int count_base [TILES][TAGS];
  int writer_serial [TILES][ARCH_REGS];
  int previous_serial [TILES];
  int previous_slot [TILES][ARCH_REGS];
  logic [TAG_BITS-1:0] previous_tag [TILES][WIDTH];
  bit previous_allocated [TILES][WIDTH];
  bit previous_target [TILES][TAGS];
  int unsigned settled_after [TILES];
  int unsigned first_cycle_after_reset = 0;

  // scripted groups, exact fills and ordered releases
  group_t script [TILES][$];
  int fill_left [TILES];
  int filling_left [TILES];
  int unsigned fill_register [TILES];
  int next_fresh_tag [TILES];
  bit ascending_after_reset = 0;
  logic [TAG_BITS-1:0] held_back [TILES][$];

  // statistics
  int unsigned groups_delivered [TILES];
  int unsigned groups_squashed [TILES];
  int unsigned tags_allocated [TILES];
  int unsigned last_delivery = 0;
  logic [NUM_CHECKPOINTS-1:0] checkpoints_used [TILES];
  int unsigned ops_delivered = 0;
  int unsigned moves_eliminated = 0;
  int unsigned allowances_checked = 0;
  int unsigned mispredicts = 0;
  int unsigned pattern_elim_on [TILES];
  int unsigned pattern_elim_off [TILES];
  int unsigned pattern_zero_off [TILES];
  int unsigned latency_seen [8];
  int unsigned words_sent [ROWS];
  int unsigned words_received [ROWS];
  int unsigned words_dropped [ROWS];
  int unsigned tap_bits_checked = 0;
  int unsigned top_releases [TILES];
  int unsigned scan_samples = 0;

  // scan chain structure and the stream through stitched chains
  bit scan_path_known = 0;
  bit chains_stitched = 0;
  bit stream_on = 0;
  logic [SCAN_CHAINS-1:0] stream_in [$];
  logic [SCAN_CHAINS-1:0] stream_out [$];

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random_word() % 100) < percent;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic logic [BUS_DATA_BITS-1:0] random_data();
    logic [BUS_DATA_BITS-1:0] value;
    for (int word = 0; word < BUS_DATA_BITS / 32; word++)
      value[32*word +: 32] = random_word();
    return value;
  endfunction

  function automatic void report_error(string text);
    errors++;
    if (errors > MAX_ERRORS)
      return;
    $display("%0t ERROR %s", $realtime, text);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void expect_tag(int tile, string what, int slot, logic [TAG_BITS-1:0] seen, logic [TAG_BITS-1:0] wanted);
    if (seen !== wanted)
      report_error($sformatf("tile %0d edge %0d slot %0d: %s is %0d, expected %0d", tile, edge_number, slot, what, seen, wanted));
  endfunction

  // tile bookkeeping
  function automatic void tile_reset_state(int tile);
    pending[tile].delete();
    retiring[tile].delete();
    unresolved[tile].delete();
    resolving[tile].delete();
    release_queue[tile].delete();
    for (int register = 0; register < ARCH_REGS; register++)
      alias_map[tile][register] = TAG_BITS'(register);
    for (int tag = 0; tag < TAGS; tag++)
      tag_count[tile][tag] = (tag >= 1 && tag < ARCH_REGS) ? 1 : 0;
    for (int checkpoint = 0; checkpoint < NUM_CHECKPOINTS; checkpoint++) begin
      checkpoint_live[tile][checkpoint] = 0;
      checkpoint_mask[tile][checkpoint] = '0;
    end
    for (int tag = 0; tag < TAGS; tag++) begin
      count_events[tile][tag].delete();
      count_base[tile][tag] = tag_count[tile][tag];
      previous_target[tile][tag] = 0;
    end
    for (int register = 0; register < ARCH_REGS; register++)
      writer_serial[tile][register] = -2;
    previous_serial[tile] = -1;
    settled_after[tile] = edge_number + 8;
    fresh[tile] = 1;
    next_fresh_tag[tile] = ascending_after_reset ? ARCH_REGS : -1;
    held_back[tile].delete();
  endfunction

  function automatic group_t make_group(int tile);
    group_t group;
    int written [$];
    int branches;
    group = '0;
    if (script[tile].size() > 0) begin
      group = script[tile].pop_front();
      group.serial = serial_count[tile]++;
      return group;
    end
    for (int slot = 0; slot < WIDTH; slot++) begin
      logic [REG_BITS-1:0] rd;
      logic [REG_BITS-1:0] rs1;
      group.op_valid[slot] = chance(op_rate);
      rd = chance(8) ? '0 : REG_BITS'(pick(1, ARCH_REGS - 1));
      rs1 = REG_BITS'(pick(0, ARCH_REGS - 1));
      if (written.size() > 0 && chance(50))
        rs1 = REG_BITS'(written[pick(0, written.size() - 1)]);
      group.rd[REG_BITS*slot +: REG_BITS] = rd;
      group.rs1[REG_BITS*slot +: REG_BITS] = rs1;
      group.rs2[REG_BITS*slot +: REG_BITS] = REG_BITS'(pick(0, ARCH_REGS - 1));
      group.move[slot] = chance(move_rate);
      group.zero[slot] = chance(zero_rate);
      if (group.op_valid[slot] && rd != 0)
        written.push_back(int'(rd));
    end

    // one or two branch ops
    if (chance(branch_rate)) begin
      branches = pick(1, 2);
      for (int count = 0; count < branches; count++) begin
        int slot = pick(0, WIDTH - 1);
        group.branch[slot] = 1;
        group.op_valid[slot] = 1;
        group.move[slot] = 0;
        group.zero[slot] = 0;
        if (chance(70))
          group.rd[REG_BITS*slot +: REG_BITS] = '0;
      end
    end

    // ten allocations a group, each reading the group before, the last group sized to the free tags left
    if (filling) begin
      group.op_valid = '1;
      group.move = '0;
      group.zero = '0;
      group.branch = '0;
      for (int slot = 0; slot < WIDTH; slot++) begin
        group.rd[REG_BITS*slot +: REG_BITS] = REG_BITS'(slot + 1);
        group.rs1[REG_BITS*slot +: REG_BITS] = REG_BITS'(pick(0, WIDTH));
        group.rs2[REG_BITS*slot +: REG_BITS] = REG_BITS'(pick(0, WIDTH));
      end
      if (filling_left[tile] < WIDTH)
        group.op_valid = WIDTH'((1 << filling_left[tile]) - 1);
      filling_left[tile] -= $countones(group.op_valid);
    end

    // exactly as many allocations as are left to fill, over every register in turn
    if (fill_left[tile] > 0) begin
      int ops = fill_left[tile] < WIDTH ? fill_left[tile] : WIDTH;
      group = plain_group(tile, ops);
      fill_left[tile] -= ops;
    end

    // fixed head for the enable checks: x1 allocates, mv x2,x1, zero idiom on x3
    if (pattern) begin
      group.op_valid[2:0] = '1;
      group.move[2:0] = 3'b010;
      group.zero[2:0] = 3'b100;
      group.branch[2:0] = '0;
      group.rd[0 +: 3*REG_BITS] = {5'd3, 5'd2, 5'd1};
      group.rs1[REG_BITS +: REG_BITS] = 5'd1;
    end
    group.serial = serial_count[tile]++;
    return group;
  endfunction

  // ops allocating lanes 0 to ops-1, each writing the next register of the tile's rotation
  function automatic group_t plain_group(int tile, int ops);
    group_t group = '0;
    for (int slot = 0; slot < ops; slot++) begin
      group.op_valid[slot] = 1;
      group.rd[REG_BITS*slot +: REG_BITS] = REG_BITS'(fill_register[tile] % (ARCH_REGS - 1) + 1);
      group.rs1[REG_BITS*slot +: REG_BITS] = REG_BITS'(pick(0, ARCH_REGS - 1));
      group.rs2[REG_BITS*slot +: REG_BITS] = REG_BITS'(pick(0, ARCH_REGS - 1));
      fill_register[tile]++;
    end
    return group;
  endfunction

  function automatic void set_op(ref group_t group, input int slot, bit move, int rd, int rs1, int rs2);
    group.op_valid[slot] = 1;
    group.move[slot] = move;
    group.rd[REG_BITS*slot +: REG_BITS] = REG_BITS'(rd);
    group.rs1[REG_BITS*slot +: REG_BITS] = REG_BITS'(rs1);
    group.rs2[REG_BITS*slot +: REG_BITS] = REG_BITS'(rs2);
  endfunction

  function automatic logic [TAG_BITS-1:0] lookup(int tile, group_t group, int slot, logic [REG_BITS-1:0] register,
                                                  bit has_dest [WIDTH], logic [TAG_BITS-1:0] final_tag [WIDTH]);
    if (register == 0)
      return '0;
    for (int older = slot - 1; older >= 0; older--)
      if (has_dest[older] && group.rd[REG_BITS*older +: REG_BITS] == register)
        return final_tag[older];
    return alias_map[tile][register];
  endfunction

  function automatic void account_tag(int tile, int slot, logic [TAG_BITS-1:0] tag, bit eliminated);
    if (tag == 0)
      return;
    if (!eliminated && tag_count[tile][tag] != 0)
      report_error($sformatf("tile %0d edge %0d slot %0d: allocated tag %0d still holds %0d mappings", tile, edge_number, slot, tag,
                             tag_count[tile][tag]));
    if (int'(tag) >= NUM_PREGS)
      report_error($sformatf("tile %0d edge %0d slot %0d: tag %0d is beyond the register file", tile, edge_number, slot, tag));
    tag_count[tile][tag] = eliminated ? tag_count[tile][tag] + 1 : 1;
    if (tag_count[tile][tag] > 3)
      report_error($sformatf("tile %0d edge %0d slot %0d: tag %0d holds %0d mappings", tile, edge_number, slot, tag, tag_count[tile][tag]));
  endfunction

  // count history for the allowance of a register read from the alias table
  function automatic void add_count_event(int tile, logic [TAG_BITS-1:0] tag, int lo, int hi, int delta, bit elimination);
    count_event_t event_entry;
    if (tag == 0)
      return;
    while (count_events[tile][tag].size() > 0 && count_events[tile][tag][0].hi < int'(edge_number) - 32) begin
      event_entry = count_events[tile][tag].pop_front();
      count_base[tile][tag] += event_entry.delta;
    end
    event_entry.lo = lo;
    event_entry.hi = hi;
    event_entry.delta = delta;
    event_entry.elimination = elimination;
    count_events[tile][tag].push_back(event_entry);
  endfunction

  // the count as the R stage reads it, with the changes of edges up to cut applied; sure is 0 when a
  // commit window spans the cut
  function automatic int count_read(int tile, logic [TAG_BITS-1:0] tag, int cut, output bit sure);
    int count = count_base[tile][tag];
    sure = 1;
    foreach (count_events[tile][tag][index]) begin
      count_event_t event_entry = count_events[tile][tag][index];
      if (event_entry.hi <= cut)
        count += event_entry.delta;
      else if (event_entry.lo <= cut)
        sure = 0;
    end
    return count;
  endfunction

  function automatic bit eliminated_onto(int tile, logic [TAG_BITS-1:0] tag, int first, int last, output bit sure);
    bit found = 0;
    sure = 1;
    foreach (count_events[tile][tag][index]) begin
      count_event_t event_entry = count_events[tile][tag][index];
      if (!event_entry.elimination || event_entry.hi < first || event_entry.lo > last)
        continue;
      if (event_entry.lo >= first && event_entry.hi <= last)
        found = 1;
      else
        sure = 0;
    end
    return found;
  endfunction

  // allowance (0 or 2) of a move whose root is register at group entry, holding tag; -1 where the bench
  // cannot tell, which is the case unless the group passed without a stall after a settled stretch
  function automatic int entry_allowance(int tile, group_t group, int latency, logic [REG_BITS-1:0] register,
                                         logic [TAG_BITS-1:0] tag, output string reason);
    int writer = writer_serial[tile][register];
    int read_edge = int'(group.transfer_edge) + 2;
    bit count_sure;
    bit elimination_sure;
    int count;
    bit recent;
    reason = "";
    if (latency != 4 || group.transfer_edge <= settled_after[tile] || tag == 0)
      return -1;

    // mapping from the group committed just before
    if (writer >= 0 && writer == previous_serial[tile]) begin
      int slot = previous_slot[tile][register];
      reason = $sformatf("x%0d from op %0d of the group before (allocated %0b, moved onto %0b)", register, slot,
                         previous_allocated[tile][slot], previous_target[tile][previous_tag[tile][slot]]);
      return previous_allocated[tile][slot] && !previous_target[tile][previous_tag[tile][slot]] ? 2 : 0;
    end
    if (writer == -1)
      return -1;

    // mapping from the alias table, with counts two commits old
    count = count_read(tile, tag, read_edge - 2, count_sure);
    recent = eliminated_onto(tile, tag, read_edge - 1, read_edge, elimination_sure);
    if (!count_sure || !elimination_sure)
      return -1;
    reason = $sformatf("x%0d from the alias table, tag %0d read with count %0d, %0seliminated onto at edges %0d and %0d", register, tag,
                       count, recent ? "" : "not ", read_edge - 1, read_edge);
    return count <= 1 && !recent ? 2 : 0;
  endfunction

  // a group delivered with ren_squash: its tags go back through the release port
  function automatic void deliver_squashed(int tile);
    group_t group;
    if (pending[tile].size() == 0 || !pending[tile][0].wrong_path) begin
      report_error($sformatf("tile %0d edge %0d: squashed group where none was expected", tile, edge_number));
      return;
    end
    group = pending[tile].pop_front();
    if (ren_op_valid[tile] !== group.op_valid)
      report_error($sformatf("tile %0d edge %0d: squashed group op_valid %b, expected %b", tile, edge_number, ren_op_valid[tile],
                             group.op_valid));
    for (int slot = 0; slot < WIDTH; slot++) begin
      logic [TAG_BITS-1:0] dst = ren_dst[tile][TAG_BITS*slot +: TAG_BITS];
      if (group.op_valid[slot] && group.rd[REG_BITS*slot +: REG_BITS] != 0 && dst != 0) begin
        account_tag(tile, slot, dst, ren_eliminated[tile][slot]);
        add_count_event(tile, dst, int'(group.transfer_edge) + 3, int'(edge_number) - 1, 1, ren_eliminated[tile][slot]);
        release_queue[tile].push_back(dst);
      end
    end
    previous_serial[tile] = -1;
    groups_squashed[tile]++;
  endfunction

  function automatic void show_group(int tile, group_t group);
    $display("group %0d of tile %0d, taken at edge %0d:", group.serial, tile, group.transfer_edge);
    for (int slot = 0; slot < WIDTH; slot++)
      $display("  slot %0d: valid %0d move %0d zero %0d rd x%0d rs1 x%0d, dst %0d eliminated %0d", slot, group.op_valid[slot],
               group.move[slot], group.zero[slot], group.rd[REG_BITS*slot +: REG_BITS], group.rs1[REG_BITS*slot +: REG_BITS],
               ren_dst[tile][TAG_BITS*slot +: TAG_BITS], ren_eliminated[tile][slot]);
  endfunction

  function automatic void deliver(int tile);
    group_t group;
    bit has_dest [WIDTH];
    bit zero_active [WIDTH];
    bit is_move [WIDTH];
    logic [TAG_BITS-1:0] final_tag [WIDTH];
    int root_kind [WIDTH];
    int root_index [WIDTH];
    logic [TAG_BITS-1:0] root_tag [WIDTH];
    logic [WIDTH-1:0] branches;
    int latency;
    int allocated;

    if (ren_squash[tile]) begin
      deliver_squashed(tile);
      return;
    end
    while (pending[tile].size() > 0 && pending[tile][0].wrong_path)
      void'(pending[tile].pop_front());
    if (pending[tile].size() == 0) begin
      report_error($sformatf("tile %0d edge %0d: renamed group with no group pending", tile, edge_number));
      return;
    end
    group = pending[tile].pop_front();

    // handshake and latency
    latency = int'(edge_number - group.transfer_edge);
    latency_seen[latency > 7 ? 7 : latency]++;
    if (latency < 4)
      report_error($sformatf("tile %0d edge %0d: group %0d renamed %0d edges after its transfer", tile, edge_number, group.serial, latency));
    if (latency_bound && latency > 5 && last_ready_low[tile] < group.transfer_edge)
      report_error($sformatf("tile %0d edge %0d: group %0d took %0d edges with ren_ready high", tile, edge_number, group.serial, latency));
    if (ren_op_valid[tile] !== group.op_valid)
      report_error($sformatf("tile %0d edge %0d: ren_op_valid %b, expected %b", tile, edge_number, ren_op_valid[tile], group.op_valid));

    allocated = 0;
    for (int slot = 0; slot < WIDTH; slot++) begin
      logic [REG_BITS-1:0] rd = group.rd[REG_BITS*slot +: REG_BITS];
      logic [REG_BITS-1:0] rs1 = group.rs1[REG_BITS*slot +: REG_BITS];
      logic [REG_BITS-1:0] rs2 = group.rs2[REG_BITS*slot +: REG_BITS];
      logic [TAG_BITS-1:0] src1 = ren_src1[tile][TAG_BITS*slot +: TAG_BITS];
      logic [TAG_BITS-1:0] src2 = ren_src2[tile][TAG_BITS*slot +: TAG_BITS];
      logic [TAG_BITS-1:0] dst = ren_dst[tile][TAG_BITS*slot +: TAG_BITS];
      logic [TAG_BITS-1:0] prev = ren_prev[tile][TAG_BITS*slot +: TAG_BITS];
      bit eliminated = ren_eliminated[tile][slot];
      has_dest[slot] = 0;
      zero_active[slot] = 0;
      is_move[slot] = 0;
      final_tag[slot] = '0;
      root_kind[slot] = 0;
      root_index[slot] = 0;
      root_tag[slot] = '0;

      if (!group.op_valid[slot]) begin
        expect_tag(tile, "src1 of an empty lane", slot, src1, '0);
        expect_tag(tile, "src2 of an empty lane", slot, src2, '0);
        expect_tag(tile, "dst of an empty lane", slot, dst, '0);
        expect_tag(tile, "prev of an empty lane", slot, prev, '0);
        if (eliminated)
          report_error($sformatf("tile %0d edge %0d slot %0d: empty lane marked eliminated", tile, edge_number, slot));
        continue;
      end

      expect_tag(tile, "src1", slot, src1, lookup(tile, group, slot, rs1, has_dest, final_tag));
      expect_tag(tile, "src2", slot, src2, lookup(tile, group, slot, rs2, has_dest, final_tag));
      if (rd == 0) begin
        expect_tag(tile, "dst of an op writing x0", slot, dst, '0);
        expect_tag(tile, "prev of an op writing x0", slot, prev, '0);
        if (eliminated)
          report_error($sformatf("tile %0d edge %0d slot %0d: op writing x0 marked eliminated", tile, edge_number, slot));
        continue;
      end
      expect_tag(tile, "prev", slot, prev, lookup(tile, group, slot, rd, has_dest, final_tag));
      has_dest[slot] = 1;
      zero_active[slot] = group.zero[slot] && (group.zero_known ? group.zero_en : dst == 0 && !eliminated);
      if (pattern && slot == 2 && group.zero_known && !group.zero_en)
        pattern_zero_off[tile]++;
      is_move[slot] = group.move[slot] && !zero_active[slot];

      if (zero_active[slot]) begin
        expect_tag(tile, "dst of a zero idiom", slot, dst, '0);
        if (eliminated)
          report_error($sformatf("tile %0d edge %0d slot %0d: zero idiom marked eliminated", tile, edge_number, slot));
        final_tag[slot] = '0;
        continue;
      end

      // root of a move: 0 zero, 1 op of the group, 2 register at group entry
      if (is_move[slot]) begin
        int writer = -1;
        int rank = 0;
        bit must;
        bit must_not;
        string reason = "";
        for (int older = slot - 1; older >= 0 && writer < 0; older--)
          if (has_dest[older] && group.rd[REG_BITS*older +: REG_BITS] == rs1)
            writer = older;
        if (rs1 == 0) begin
          root_kind[slot] = 0;
          root_tag[slot] = '0;
        end else if (writer >= 0 && is_move[writer]) begin
          root_kind[slot] = root_kind[writer];
          root_index[slot] = root_index[writer];
          root_tag[slot] = root_tag[writer];
        end else if (writer >= 0) begin
          root_kind[slot] = 1;
          root_index[slot] = writer;
          root_tag[slot] = final_tag[writer];
        end else begin
          root_kind[slot] = 2;
          root_index[slot] = int'(rs1);
          root_tag[slot] = alias_map[tile][rs1];
        end
        for (int older = 0; older < slot; older++)
          if (is_move[older] && root_kind[older] == root_kind[slot] && (root_kind[slot] == 0 || root_index[older] == root_index[slot]))
            rank++;
        must = group.elim_known && group.elim_en && (root_tag[slot] == 0 || (root_kind[slot] == 1 && rank < 2));
        must_not = (group.elim_known && !group.elim_en) || (root_tag[slot] != 0 && rank >= 2);
        if (group.elim_known && group.elim_en && root_kind[slot] == 2 && rank < 2) begin
          int allowance = entry_allowance(tile, group, latency, REG_BITS'(root_index[slot]), root_tag[slot], reason);
          if (allowance >= 0) begin
            allowances_checked++;
            must = allowance == 2;
            must_not = allowance == 0;
          end
        end
        if (must && !eliminated)
          report_error($sformatf("tile %0d edge %0d slot %0d: move of rank %0d onto tag %0d not eliminated %s", tile, edge_number, slot, rank,
                                 root_tag[slot], reason));
        if ((must_not && eliminated) || (must && !eliminated))
          show_group(tile, group);
        if (must_not && eliminated)
          report_error($sformatf("tile %0d edge %0d slot %0d: move eliminated with elim %0d, rank %0d %s", tile, edge_number, slot,
                                 group.elim_en, rank, reason));
        if (pattern && slot == 1 && group.elim_known) begin
          if (group.elim_en)
            pattern_elim_on[tile]++;
          else
            pattern_elim_off[tile]++;
        end
      end else if (eliminated) begin
        report_error($sformatf("tile %0d edge %0d slot %0d: op that is not a move marked eliminated", tile, edge_number, slot));
      end

      if (eliminated) begin
        expect_tag(tile, "dst of an eliminated move", slot, dst, root_tag[slot]);
        moves_eliminated++;
      end else begin
        if (dst == 0)
          report_error($sformatf("tile %0d edge %0d slot %0d: allocating op got tag 0", tile, edge_number, slot));
        if (fresh[tile] && dst != TAG_BITS'(ARCH_REGS + allocated))
          report_error($sformatf("tile %0d edge %0d slot %0d: first group after reset took tag %0d, expected %0d", tile, edge_number, slot,
                                 dst, ARCH_REGS + allocated));
        if (next_fresh_tag[tile] >= 0) begin
          if (int'(dst) != next_fresh_tag[tile])
            report_error($sformatf("tile %0d edge %0d slot %0d: tag %0d allocated where tags since the reset ascend to %0d", tile, edge_number,
                                   slot, dst, next_fresh_tag[tile]));
          next_fresh_tag[tile] = int'(dst) + 1;
        end
        allocated++;
        tags_allocated[tile]++;
      end
      account_tag(tile, slot, dst, eliminated);
      final_tag[slot] = dst;
    end
    fresh[tile] = 0;

    // checkpoint
    branches = group.branch & group.op_valid;
    if (branches == 0) begin
      if (ren_checkpoint[tile] !== '0)
        report_error($sformatf("tile %0d edge %0d: group without a branch carries checkpoint %0d", tile, edge_number, ren_checkpoint[tile]));
    end else begin
      int checkpoint = int'(ren_checkpoint[tile]);
      checkpoints_used[tile][checkpoint] = 1;
      if (checkpoint_live[tile][checkpoint])
        report_error($sformatf("tile %0d edge %0d: checkpoint %0d handed out while still in use", tile, edge_number, checkpoint));
      checkpoint_live[tile][checkpoint] = 1;
      checkpoint_mask[tile][checkpoint] = branches;
      checkpoint_serial[tile][checkpoint] = group.serial;
      for (int register = 0; register < ARCH_REGS; register++)
        checkpoint_map[tile][checkpoint][register] = alias_map[tile][register];
      for (int slot = 0; slot < WIDTH; slot++) begin
        checkpoint_rd[tile][checkpoint][slot] = has_dest[slot] ? group.rd[REG_BITS*slot +: REG_BITS] : '0;
        checkpoint_tag[tile][checkpoint][slot] = final_tag[slot];
      end
    end

    // count history and the group as the previous one for the next
    for (int tag = 0; tag < TAGS; tag++)
      previous_target[tile][tag] = 0;
    for (int slot = 0; slot < WIDTH; slot++) begin
      bit allocating = has_dest[slot] && !zero_active[slot] && !ren_eliminated[tile][slot];
      previous_tag[tile][slot] = final_tag[slot];
      previous_allocated[tile][slot] = allocating;
      if (has_dest[slot] && !zero_active[slot])
        add_count_event(tile, final_tag[slot], int'(group.transfer_edge) + 3, int'(edge_number) - 1, 1, ren_eliminated[tile][slot]);
      if (has_dest[slot] && ren_eliminated[tile][slot])
        previous_target[tile][final_tag[slot]] = 1;
      if (has_dest[slot]) begin
        writer_serial[tile][group.rd[REG_BITS*slot +: REG_BITS]] = int'(group.serial);
        previous_slot[tile][group.rd[REG_BITS*slot +: REG_BITS]] = slot;
      end
    end
    previous_serial[tile] = int'(group.serial);

    // alias table, retirement and branches
    for (int slot = 0; slot < WIDTH; slot++) begin
      retire_t entry;
      if (!group.op_valid[slot])
        continue;
      if (has_dest[slot])
        alias_map[tile][group.rd[REG_BITS*slot +: REG_BITS]] = final_tag[slot];
      entry.serial = group.serial;
      entry.slot = SLOT_BITS'(slot);
      entry.has_dest = has_dest[slot];
      entry.dst = final_tag[slot];
      entry.prev = ren_prev[tile][TAG_BITS*slot +: TAG_BITS];
      entry.branch = branches[slot];
      entry.ready_edge = edge_number + 1 + random_word() % 3;
      retiring[tile].push_back(entry);
      if (branches[slot]) begin
        branch_t branch;
        branch.serial = group.serial;
        branch.slot = SLOT_BITS'(slot);
        branch.checkpoint = ren_checkpoint[tile];
        branch.mispredict = 0;
        branch.ready_edge = edge_number + 1 + random_word() % 2;
        unresolved[tile].push_back(branch);
      end
      ops_delivered++;
    end
    groups_delivered[tile]++;
    last_delivery = edge_number;
  endfunction

  function automatic void resolve(int tile, branch_t branch);
    int checkpoint = int'(branch.checkpoint);
    int slot = int'(branch.slot);
    if (!branch.mispredict) begin
      checkpoint_mask[tile][checkpoint][slot] = 0;
      if (checkpoint_mask[tile][checkpoint] == 0)
        checkpoint_live[tile][checkpoint] = 0;
      return;
    end

    // restore the map to the state after the branch and walk the younger ops back
    mispredicts++;
    for (int register = 0; register < ARCH_REGS; register++)
      alias_map[tile][register] = checkpoint_map[tile][checkpoint][register];
    for (int older = 0; older <= slot; older++)
      if (checkpoint_rd[tile][checkpoint][older] != 0)
        alias_map[tile][checkpoint_rd[tile][checkpoint][older]] = checkpoint_tag[tile][checkpoint][older];
    while (retiring[tile].size() > 0 && (retiring[tile][$].serial > branch.serial ||
                                         (retiring[tile][$].serial == branch.serial && int'(retiring[tile][$].slot) > slot))) begin
      retire_t entry = retiring[tile].pop_back();
      if (entry.has_dest && entry.dst != 0)
        release_queue[tile].push_back(entry.dst);
    end
    unresolved[tile].delete();
    for (int other = 0; other < NUM_CHECKPOINTS; other++)
      if (checkpoint_live[tile][other] && checkpoint_serial[tile][other] > branch.serial)
        checkpoint_live[tile][other] = 0;
    checkpoint_mask[tile][checkpoint] &= WIDTH'((1 << slot) - 1);
    checkpoint_live[tile][checkpoint] = checkpoint_mask[tile][checkpoint] != 0;
    foreach (pending[tile][index])
      pending[tile][index].wrong_path = 1;
    for (int register = 0; register < ARCH_REGS; register++)
      writer_serial[tile][register] = -1;
    previous_serial[tile] = -1;
    settled_after[tile] = edge_number + 8;
  endfunction

  function automatic void retire(int tile);
    while (!retire_hold && retiring[tile].size() > 0 && release_queue[tile].size() < 2 * WIDTH) begin
      retire_t entry = retiring[tile][0];
      if (entry.ready_edge > edge_number)
        break;
      if (entry.branch && unresolved[tile].size() > 0 && unresolved[tile][0].serial == entry.serial && unresolved[tile][0].slot == entry.slot)
        break;
      void'(retiring[tile].pop_front());
      if (entry.has_dest && entry.prev != 0)
        release_queue[tile].push_back(entry.prev);
    end
  endfunction

  // one tile in the cycle that ends at edge_number
  function automatic void tile_cycle(int tile);
    if (!tile_reset_n) begin
      if (dec_ready[tile] || rel_ready[tile] || br_ready[tile] || ren_valid[tile])
        report_error($sformatf("tile %0d edge %0d: handshake high in reset (dec_ready %b rel_ready %b br_ready %b ren_valid %b)", tile,
                               edge_number, dec_ready[tile], rel_ready[tile], br_ready[tile], ren_valid[tile]));
    end else begin
      if (!rel_ready[tile] || !br_ready[tile])
        report_error($sformatf("tile %0d edge %0d: rel_ready %b br_ready %b out of reset", tile, edge_number, rel_ready[tile], br_ready[tile]));
      if (!tile_reset_n_before && (!dec_ready[tile] || ren_valid[tile]))
        report_error($sformatf("tile %0d edge %0d: first cycle after reset has dec_ready %b ren_valid %b", tile, edge_number, dec_ready[tile],
                               ren_valid[tile]));
    end
    if (!ren_ready[tile])
      last_ready_low[tile] = edge_number;

    // transfers at this edge
    if (ren_valid[tile] && ren_ready[tile])
      deliver(tile);
    if (dec_valid[tile] && dec_ready[tile]) begin
      group_t group = offered[tile];
      group.transfer_edge = edge_number;
      group.elim_en = config_model.elim(tile);
      group.zero_en = config_model.zero(tile);
      group.elim_known = config_model.elim_known(tile);
      group.zero_known = config_model.zero_known(tile);
      if (tile_reset_n && !tile_reset_n_before)
        first_transfer_after_reset[tile] = edge_number;
      pending[tile].push_back(group);
      offering[tile] = 0;
    end
    if (br_ready[tile] && br_valid[tile] != 0 && !holding[tile]) begin
      foreach (resolving[tile][lane]) begin
        void'(unresolved[tile].pop_front());
        resolve(tile, resolving[tile][lane]);
      end
      resolving[tile].delete();
    end
    if (rel_ready[tile] && rel_valid[tile] != 0 && !holding[tile]) begin
      int freed = 0;
      logic [TAG_BITS-1:0] last_freed = '0;
      for (int lane = 0; lane < releases_offered[tile]; lane++) begin
        logic [TAG_BITS-1:0] tag = release_queue[tile].pop_front();
        if (tag_count[tile][tag] == 0)
          report_error($sformatf("tile %0d edge %0d: tag %0d released with no mapping left", tile, edge_number, tag));
        else begin
          tag_count[tile][tag]--;
          if (tag_count[tile][tag] == 0) begin
            freed++;
            last_freed = tag;
          end
        end
        add_count_event(tile, tag, int'(edge_number), int'(edge_number), -1, 0);
      end

      // With no group in flight and this many tags free the list is full, so all ten go to the free vector.
      if (freed == WIDTH && int'(last_freed) >= TOP_SEGMENT && groups_idle(tile) && free_tag_count(tile) >= LIST_ENTRIES + 2 * WIDTH)
        top_releases[tile]++;
    end

    if (!tile_reset_n)
      tile_reset_state(tile);
    retire(tile);
  endfunction

  function automatic void bus_cycle(int row);
    if (bus_out_valid[row]) begin
      if (!bus_reset_n_now)
        report_error($sformatf("row %0d edge %0d: bus_out_valid high while the bus reset is in effect", row, edge_number));
      else if (!rows[row].out_valid())
        report_error($sformatf("row %0d edge %0d: bus word where none was expected", row, edge_number));
      else if (bus_out_data[row] !== rows[row].out_data() || bus_out_ctrl[row] !== rows[row].out_ctrl())
        report_error($sformatf("row %0d edge %0d: bus word ctrl %h data %h..., expected ctrl %h data %h...", row, edge_number, bus_out_ctrl[row],
                               bus_out_data[row][63:0], rows[row].out_ctrl(), rows[row].out_data()[63:0]));
      else
        words_received[row]++;
    end else if (rows[row].out_valid()) begin
      // the east register is gated while the synchronized reset is low
      if (bus_reset_n_now)
        report_error($sformatf("row %0d edge %0d: bus word ctrl %h lost", row, edge_number, rows[row].out_ctrl()));
      else
        words_dropped[row]++;
    end
    if (bus_in_valid[row] && bus_reset_n_now)
      words_sent[row]++;
    rows[row].clock(bus_reset_n_now, bus_in_valid[row], bus_in_data[row], bus_in_ctrl[row]);
  endfunction

  // sample in the middle of the cycle, before the edge that ends it
  always @(negedge core_clk) begin
    tile_reset_n = core_sync.value();
    bus_reset_n_now = bus_sync.value();
    if (core_checks) begin
      for (int row = 0; row < ROWS; row++)
        bus_cycle(row);
      for (int tile = 0; tile < TILES; tile++)
        tile_cycle(tile);
    end else begin
      for (int row = 0; row < ROWS; row++)
        rows[row].clock(bus_reset_n_now, bus_in_valid[row], bus_in_data[row], bus_in_ctrl[row]);
    end
    if (tile_reset_n && !tile_reset_n_before)
      first_cycle_after_reset = edge_number;
    core_sync.clock(core_rst_n);
    bus_sync.clock(bus_rst_n);
  end

  always @(posedge core_clk) begin
    config_model.clock(tile_reset_n, apb_model);
    tile_reset_n_before = tile_reset_n;
    edge_number++;
    #(drive_delay);
    drive_core();
  end

  task automatic drive_core();
    bit reset_next = core_sync.value();
    for (int row = 0; row < ROWS; row++) begin
      bus_in_valid[row] = bus_on && chance(bus_rate);
      bus_in_ctrl[row] = BUS_CTRL_BITS'(random_word());
      bus_in_data[row] = random_data();
    end

    for (int tile = 0; tile < TILES; tile++) begin
      // decode: a group offered stays until it is taken
      if (!offering[tile] && (script[tile].size() > 0 || fill_left[tile] > 0 ||
                              (traffic_on[tile] && (!filling || filling_left[tile] > 0) && (hold_in_reset || chance(dec_rate))))) begin
        offered[tile] = make_group(tile);
        offering[tile] = 1;
      end
      dec_valid[tile] = offering[tile];
      dec_op_valid[tile] = offered[tile].op_valid;
      dec_move[tile] = offered[tile].move;
      dec_zero[tile] = offered[tile].zero;
      dec_branch[tile] = offered[tile].branch;
      dec_rs1[tile] = offered[tile].rs1;
      dec_rs2[tile] = offered[tile].rs2;
      dec_rd[tile] = offered[tile].rd;
      ren_ready[tile] = chance(ren_ready_rate);

      // every port stays valid through a core reset
      holding[tile] = hold_in_reset && !reset_next;
      if (holding[tile]) begin
        for (int lane = 0; lane < WIDTH; lane++)
          rel_tag[tile][TAG_BITS*lane +: TAG_BITS] = TAG_BITS'(lane + 1);
        rel_valid[tile] = '1;
        releases_offered[tile] = 0;
        br_valid[tile] = '1;
        br_mispredict[tile] = '1;
        br_checkpoint[tile] = '0;
        br_slot[tile] = '0;
        resolving[tile].delete();
        continue;
      end

      // releases from the head of the queue, now and then with a release of tag 0 behind them
      rel_valid[tile] = '0;
      rel_tag[tile] = '0;
      releases_offered[tile] = 0;
      for (int lane = 0; lane < WIDTH && lane < release_queue[tile].size(); lane++) begin
        rel_valid[tile][lane] = 1;
        rel_tag[tile][TAG_BITS*lane +: TAG_BITS] = release_queue[tile][lane];
        releases_offered[tile]++;
      end
      if (releases_offered[tile] < WIDTH && chance(5))
        rel_valid[tile][releases_offered[tile]] = 1;

      // resolutions in program order, none after a mispredict
      br_valid[tile] = '0;
      br_mispredict[tile] = '0;
      br_checkpoint[tile] = '0;
      br_slot[tile] = '0;
      resolving[tile].delete();
      for (int lane = 0; lane < LANES && lane < unresolved[tile].size(); lane++) begin
        branch_t branch = unresolved[tile][lane];
        if (branch.ready_edge > edge_number)
          break;
        branch.mispredict = chance(mispredict_rate);
        br_valid[tile][lane] = 1;
        br_mispredict[tile][lane] = branch.mispredict;
        br_checkpoint[tile][CHECKPOINT_BITS*lane +: CHECKPOINT_BITS] = branch.checkpoint;
        br_slot[tile][SLOT_BITS*lane +: SLOT_BITS] = branch.slot;
        resolving[tile].push_back(branch);
        if (branch.mispredict)
          break;
      end
    end
  endtask


  // apb
  always @(posedge apb_clk)
    apb_model.clock();

  always @(negedge apb_clk)
    if (apb_checks && apb_pready !== !apb_model.in_reset())
      report_error($sformatf("apb: pready %b with the apb reset %s", apb_pready, apb_model.in_reset() ? "asserted" : "released"));

  task automatic set_apb_reset(bit value);
    apb_rst_n = value;
    apb_model.set_pin(value);
  endtask

  task automatic apb_setup(bit write, logic [11:0] address, logic [31:0] value);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
  endtask

  task automatic apb_idle();
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  // called at the edge that ends an access phase with pready high
  function automatic void apb_complete(bit write, logic [11:0] address, logic [31:0] value, logic [31:0] data, logic error);
    bit mapped = apb_model.mapped(address);
    logic [31:0] wanted = apb_model.read(address);
    if (error !== !mapped)
      report_error($sformatf("apb: pslverr %b for %s of 0x%03h", error, write ? "a write" : "a read", address));
    if (!write && data !== wanted)
      report_error($sformatf("apb: read 0x%03h gave 0x%08h, expected 0x%08h", address, data, wanted));
    if (write)
      apb_model.write(address, value);
  endfunction

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] value);
    logic ready;
    logic [31:0] data;
    logic error;
    @(posedge apb_clk);
    #1;
    apb_setup(write, address, value);
    @(posedge apb_clk);
    #1;
    apb_penable = 1;
    do begin
      @(negedge apb_clk);
      ready = apb_pready;
      data = apb_prdata;
      error = apb_pslverr;
      @(posedge apb_clk);
    end while (ready !== 1'b1);
    apb_complete(write, address, value, data, error);
    #1;
    apb_idle();
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] value);
    apb_transfer(1, address, value);
  endtask

  task automatic apb_read(logic [11:0] address);
    apb_transfer(0, address, '0);
  endtask

  task automatic apb_start();
    set_apb_reset(0);
    apb_idle();
    repeat (2)
      @(posedge apb_clk);
    apb_checks = 1;
    #3;
    set_apb_reset(1);
    repeat (3)
      @(posedge apb_clk);
  endtask

  // tap
  task automatic tap_step(bit tms_value, bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD / 2 - 0.25);
    tdo_value = tdo;
    if (tap_model.shifting()) begin
      tap_bits_checked++;
      if (tdo !== tap_model.tdo())
        report_error($sformatf("tap: tdo %b in %s, expected %b", tdo, tap_model.state.name(), tap_model.tdo()));
    end
    @(posedge tck);
    if (trst_n)
      tap_model.clock(tms_value, tdi_value);
  endtask

  task automatic tap_move(bit tms_value);
    logic ignored;
    tap_step(tms_value, random_word() % 2, ignored);
  endtask

  // from run-test/idle to run-test/idle through a shift of the data or instruction register,
  // with a pause after bit pause_at unless it is negative
  task automatic tap_scan(bit instruction, int bits, logic [63:0] data_in, output logic [63:0] data_out, input int pause_at = -1);
    logic bit_out;
    data_out = '0;
    tap_move(1);
    if (instruction)
      tap_move(1);
    tap_move(0);
    tap_move(0);
    for (int index = 0; index < bits; index++) begin
      tap_step(index == bits - 1 || index == pause_at, data_in[index], bit_out);
      data_out[index] = bit_out;
      if (index == pause_at && index != bits - 1) begin
        tap_move(0);
        tap_move(0);
        tap_move(1);
        tap_move(0);
      end
    end
    tap_move(1);
    tap_move(0);
  endtask

  task automatic tap_instruction(logic [3:0] code, int pause_at = -1);
    logic [63:0] captured;
    tap_scan(1, 4, {60'b0, code}, captured, pause_at);
    if (captured[3:0] !== IR_CAPTURE)
      report_error($sformatf("tap: instruction register captured %b", captured[3:0]));
  endtask

  task automatic tap_idcode(int pause_at = -1);
    logic [63:0] data_in;
    logic [63:0] data_out;
    data_in = {random_word(), random_word()};
    tap_scan(0, 64, data_in, data_out, pause_at);
    if (data_out[31:0] !== TAP_IDCODE)
      report_error($sformatf("tap: idcode read 0x%08h", data_out[31:0]));
    if (data_out[63:32] !== data_in[31:0])
      report_error($sformatf("tap: idcode register passed 0x%08h for 0x%08h", data_out[63:32], data_in[31:0]));
  endtask

  // the last bit shifted in is 1, so a scan that follows must show the captured 0
  task automatic tap_bypass();
    logic [63:0] data_in;
    logic [63:0] data_out;
    data_in = {31'b0, 1'b1, random_word()};
    tap_scan(0, 33, data_in, data_out);
    if (data_out[32:0] !== {data_in[31:0], 1'b0})
      report_error($sformatf("tap: bypass gave 0x%09h for 0x%08h", data_out[32:0], data_in[31:0]));
  endtask

  task automatic tap_logic_reset();
    repeat (5)
      tap_move(1);
    if (tap_model.state != TEST_LOGIC_RESET)
      report_error("tap: model not in test-logic-reset after five tms-high clocks");
    tap_move(0);
  endtask

  // scan path, tck driven by hand
  task automatic tck_cycle(bit change_scan_in);
    #(TCK_PERIOD / 2);
    tck = 1;
    scan_model.tck_rise();
    #(TCK_PERIOD / 2);
    tck = 0;
    if (!chains_stitched) begin
      scan_samples++;
      if (scan_out !== scan_model.scan_out())
        report_error($sformatf("scan: scan_out %h, expected %h (test_mode %b, phases %b%b)", scan_out, scan_model.scan_out(), test_mode,
                               scan_model.phase_a, scan_model.phase_b));
    end

    // scan_in changes while phase 1 is high and phase 2 low, clear of every latch edge
    if (change_scan_in && scan_model.phase_a && scan_model.phase_b) begin
      if (stream_on)
        stream_out.push_back(scan_out);
      scan_in = SCAN_CHAINS'(random_word());
      scan_model.set_scan_in(scan_in);
      if (stream_on)
        stream_in.push_back(scan_in);
    end
  endtask

  // the tester rule: tck stops after phase 3 rises for each scan_en change
  task automatic tck_until_phase3(bit change_scan_in);
    do
      tck_cycle(change_scan_in);
    while (scan_model.phase_a || scan_model.phase_b);
  endtask

  // With test_mode and core_clk low the RTL's chains pass scan_in straight to scan_out. Chains stitched
  // through the row-end scan flops hold scan_out instead, and only the stream check in shift mode applies.
  task automatic functional_scan_path();
    logic [SCAN_CHAINS-1:0] held;
    int follows = 0;
    int holds = 0;
    bit stitched;
    held = scan_out;
    repeat (4) begin
      do
        scan_in = SCAN_CHAINS'(random_word());
      while (scan_in === held);
      scan_model.set_scan_in(scan_in);
      #1;
      scan_samples++;
      if (scan_out === scan_in)
        follows++;
      if (scan_out === held)
        holds++;
      if (!chains_stitched && scan_path_known && (scan_out !== scan_in || scan_model.scan_out() !== scan_in))
        report_error($sformatf("scan: functional path gave %h for %h", scan_out, scan_in));
    end

    if (follows != 4 && holds != 4) begin
      report_error($sformatf("scan: functional path neither passes nor holds (%0d of 4 passed, %0d held %h)", follows, holds, held));
      return;
    end
    stitched = holds == 4;
    if (!scan_path_known) begin
      scan_path_known = 1;
      chains_stitched = stitched;
      if (!stitched && scan_model.scan_out() !== scan_in)
        report_error($sformatf("scan: model's functional path gave %h for %h", scan_model.scan_out(), scan_in));
    end else if (stitched != chains_stitched)
      report_error($sformatf("scan: functional path %s after test mode, %s before", stitched ? "holds" : "passes",
                             chains_stitched ? "held" : "passed"));
  endtask

  // Every chain j must give scan_out[j] = scan_in[j] of lag periods earlier, inverted when the lag is odd
  // because each stitched scan flop has only QN. +scan_invert expects the opposite polarity, which must fail.
  function automatic void check_stitched_chains();
    int lags [SCAN_CHAINS];
    bit complete = 1;
    bit invert;
    real mean;
    string listed;
    invert = $test$plusargs("scan_invert");

    if (stream_in.size() != STREAM_PERIODS || stream_out.size() != STREAM_PERIODS) begin
      report_error($sformatf("scan: stream holds %0d and %0d periods, expected %0d", stream_in.size(), stream_out.size(),
                             STREAM_PERIODS));
      return;
    end

    // lag search
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      int fits = 0;
      lags[chain] = -1;
      for (int lag = 0; lag <= STREAM_PERIODS - STREAM_OVERLAP; lag++)
        for (int polarity = 0; polarity < 2; polarity++) begin
          bit same = 1;
          for (int period = lag; period < STREAM_PERIODS && same; period++)
            same = stream_out[period][chain] === (stream_in[period - lag][chain] ^ polarity[0]);
          if (same) begin
            fits++;
            lags[chain] = lag;
            if (polarity != ((lag % 2) ^ invert))
              report_error($sformatf("scan: chain %0d lag %0d has polarity %0d, expected %0d", chain, lag, polarity,
                                     (lag % 2) ^ invert));
          end
        end
      if (fits != 1) begin
        report_error($sformatf("scan: chain %0d fits %0d lags from 0 to %0d periods", chain, fits, STREAM_PERIODS - STREAM_OVERLAP));
        complete = 0;
        continue;
      end
      if (lags[chain] == 0)
        report_error($sformatf("scan: chain %0d passes scan_in in shift mode with no lag", chain));
      scan_samples += STREAM_PERIODS - lags[chain];
    end
    if (!complete)
      return;

    // balance
    mean = 0.0;
    foreach (lags[chain])
      mean += real'(lags[chain]) / SCAN_CHAINS;
    listed = "";
    foreach (lags[chain]) begin
      listed = {listed, $sformatf(" %0d", lags[chain])};
      if ((lags[chain] > mean ? lags[chain] - mean : mean - lags[chain]) > 0.02 * mean)
        report_error($sformatf("scan: chain %0d lag %0d is more than 2%% from the mean %.2f", chain, lags[chain], mean));
    end
    $display("scan: chains stitched, lags%s (mean %.2f), stream of %0d periods", listed, mean, STREAM_PERIODS);
  endfunction

  // core side
  task automatic wait_core(int cycles);
    repeat (cycles)
      @(posedge core_clk);
    #(2 * drive_delay);
  endtask

  // the apb runs beside every core run, so the enables start from their defaults
  task automatic core_start();
    fork
      apb_start();
      begin
        core_rst_n = 0;
        bus_rst_n = 0;
        wait_core(3);
        core_checks = 1;
        wait_core(5);
        core_rst_n = 1;
        bus_rst_n = 1;
        wait_core(4);
      end
    join
  endtask

  // wrong-path groups that were discarded stay pending until a right-path group passes them
  function automatic bit tile_idle(int tile);
    foreach (pending[tile][index])
      if (!pending[tile][index].wrong_path)
        return 0;
    return !offering[tile] && unresolved[tile].size() == 0 && retiring[tile].size() == 0 && release_queue[tile].size() == 0;
  endfunction

  task automatic drain();
    bit idle;
    int cycles;
    for (int tile = 0; tile < TILES; tile++)
      traffic_on[tile] = 0;
    mispredict_rate = 0;
    ren_ready_rate = 100;
    bus_on = 0;
    cycles = 0;
    do begin
      wait_core(1);
      idle = 1;
      for (int tile = 0; tile < TILES; tile++)
        idle &= tile_idle(tile);
      cycles++;
    end while (!idle && cycles < 200);
    if (!idle)
      for (int tile = 0; tile < TILES; tile++)
        if (!tile_idle(tile))
          report_error($sformatf("tile %0d: not drained (%0d groups pending, %0d branches unresolved)", tile, pending[tile].size(),
                                 unresolved[tile].size()));
    wait_core(ROW_STAGES + 2);
  endtask

  // With every release made, the tags that no register maps must all be free. Ten-allocation groups with
  // no retirement take exactly these tags, the last group only the ones left.
  task automatic free_capacity();
    int unsigned expected [TILES];
    int unsigned allocated_before [TILES];
    for (int tile = 0; tile < TILES; tile++) begin
      bit mapped [TAGS];
      int free_tags = NUM_PREGS - 1;
      foreach (mapped[tag])
        mapped[tag] = 0;
      for (int register = 1; register < ARCH_REGS; register++)
        if (alias_map[tile][register] != 0 && !mapped[alias_map[tile][register]]) begin
          mapped[alias_map[tile][register]] = 1;
          free_tags--;
        end
      if (free_tags != free_tag_count(tile))
        report_error($sformatf("tile %0d: %0d tags unmapped but %0d with no count left", tile, free_tags, free_tag_count(tile)));
      expected[tile] = free_tags;
      filling_left[tile] = free_tags;
      allocated_before[tile] = tags_allocated[tile];
    end
    filling = 1;
    pattern = 0;
    latency_bound = 0;
    retire_hold = 1;
    dec_rate = 100;
    set_traffic(1);
    last_delivery = edge_number;
    while (edge_number - last_delivery < 30)
      wait_core(1);
    set_traffic(0);
    filling = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (tags_allocated[tile] - allocated_before[tile] != expected[tile])
        report_error($sformatf("tile %0d: closing fill allocated %0d of the %0d free tags", tile, tags_allocated[tile] - allocated_before[tile],
                               expected[tile]));
      for (int tag = 1; tag < NUM_PREGS; tag++)
        if (tag_count[tile][tag] == 0)
          report_error($sformatf("tile %0d: tag %0d still free after the closing fill", tile, tag));
    end
    top_segment_releases();
    fill_exact("top-segment");
    retire_hold = 0;
    drain();
  endtask

  // Each tag of the top segment in turn goes back as the last of ten releases that all free their tags
  // while the list is full, so that all ten go to the free vector. Runs with every tag taken and retirement
  // held. The other nine are the previous tags of a group of nine allocations just before.
  task automatic top_segment_releases();
    logic [TAG_BITS-1:0] tags [$];
    logic [TAG_BITS-1:0] top [TILES][$];
    int unsigned counted [TILES];
    int unsigned seen [TILES];
    bit covered [TILES][NUM_PREGS];
    int rounds = 0;

    // tags below the top segment back, so that the list fills
    for (int tile = 0; tile < TILES; tile++) begin
      retire_all(tile, tags);
      top[tile].delete();
      foreach (tags[index])
        if (int'(tags[index]) >= TOP_SEGMENT)
          top[tile].push_back(tags[index]);
        else
          release_queue[tile].push_back(tags[index]);
    end
    wait_releases();

    // a group for every register, so that no top-segment tag stays mapped
    for (int tile = 0; tile < TILES; tile++)
      fill_left[tile] = ARCH_REGS - 1;
    wait_settled(40);
    wait_core(4);

    // Every copy but the last of a top-segment tag goes out with the other tags, so that each top-segment
    // tag then frees at its one release.
    for (int tile = 0; tile < TILES; tile++) begin
      int copies [TAGS];
      foreach (copies[tag])
        copies[tag] = 0;
      retire_all(tile, tags);
      foreach (top[tile][index])
        tags.push_back(top[tile][index]);
      top[tile].delete();
      foreach (tags[index]) begin
        copies[tags[index]]++;
        if (copies[tags[index]] >= tag_count[tile][tags[index]] && int'(tags[index]) >= TOP_SEGMENT)
          top[tile].push_back(tags[index]);
        else
          release_queue[tile].push_back(tags[index]);
      end
      counted[tile] = top_releases[tile];
    end
    wait_releases();

    // one top-segment tag a round
    for (int tile = 0; tile < TILES; tile++)
      if (top[tile].size() > rounds)
        rounds = top[tile].size();
    for (int round = 0; round < rounds; round++) begin
      for (int tile = 0; tile < TILES; tile++)
        if (top[tile].size() > round)
          fill_left[tile] = WIDTH - 1;
      wait_settled(40);
      wait_core(4);
      for (int tile = 0; tile < TILES; tile++)
        if (top[tile].size() > round) begin
          seen[tile] = top_releases[tile];
          retire_all(tile, tags);
          foreach (tags[index])
            release_queue[tile].push_back(tags[index]);
          release_queue[tile].push_back(top[tile][round]);
        end
      wait_releases();
      for (int tile = 0; tile < TILES; tile++)
        if (top[tile].size() > round)
          covered[tile][top[tile][round]] = top_releases[tile] > seen[tile];
    end

    for (int tile = 0; tile < TILES; tile++)
      for (int tag = TOP_SEGMENT; tag < NUM_PREGS; tag++)
        if (!covered[tile][tag])
          report_error($sformatf("tile %0d: tag %0d never went back last of ten releases into a full list", tile, tag));
    $display("top-segment releases into a full list: %0d %0d %0d %0d %0d %0d %0d %0d", top_releases[0] - counted[0], top_releases[1] - counted[1],
             top_releases[2] - counted[2], top_releases[3] - counted[3], top_releases[4] - counted[4], top_releases[5] - counted[5],
             top_releases[6] - counted[6], top_releases[7] - counted[7]);
  endtask

  // no group offered or on its way through the tile
  function automatic bit groups_idle(int tile);
    foreach (pending[tile][index])
      if (!pending[tile][index].wrong_path)
        return 0;
    return !offering[tile];
  endfunction

  function automatic int free_tag_count(int tile);
    int count = 0;
    for (int tag = 1; tag < NUM_PREGS; tag++)
      if (tag_count[tile][tag] == 0)
        count++;
    return count;
  endfunction

  task automatic wait_settled(int patience);
    bit settled;
    last_delivery = edge_number;
    do begin
      wait_core(1);
      settled = 1;
      for (int tile = 0; tile < TILES; tile++)
        settled &= tile_settled(tile);
    end while (!settled && edge_number - last_delivery < patience);
  endtask

  function automatic bit tile_settled(int tile);
    foreach (pending[tile][index])
      if (!pending[tile][index].wrong_path)
        return 0;
    return !offering[tile] && script[tile].size() == 0 && fill_left[tile] == 0;
  endfunction

  // With retirement held, groups that allocate exactly the tags with no mapping left must all commit,
  // and then every tag below NUM_PREGS holds a mapping. A tag that leaked stalls the last group, and
  // one freed while still mapped is caught when it is allocated again.
  task automatic fill_exact(string label);
    int expected [TILES];
    int unsigned allocated_before [TILES];
    retire_hold = 1;
    wait_core(4);
    for (int tile = 0; tile < TILES; tile++) begin
      expected[tile] = 0;
      for (int tag = 1; tag < NUM_PREGS; tag++)
        if (tag_count[tile][tag] == 0)
          expected[tile]++;
      allocated_before[tile] = tags_allocated[tile];
      fill_left[tile] = expected[tile];
    end
    wait_settled(40);
    for (int tile = 0; tile < TILES; tile++) begin
      int unsigned taken = tags_allocated[tile] - allocated_before[tile];
      fill_left[tile] = 0;
      if (taken != expected[tile])
        report_error($sformatf("tile %0d: %s fill allocated %0d of the %0d free tags", tile, label, taken, expected[tile]));
      for (int tag = 1; tag < NUM_PREGS; tag++)
        if (tag_count[tile][tag] == 0)
          report_error($sformatf("tile %0d: tag %0d still free after the %s fill", tile, tag, label));
    end
    $display("%s fill: %0d free tags in tile 0 at edge %0d", label, expected[0], edge_number);
  endtask

  // prev tags of every op that has not retired, in ascending order
  function automatic void retire_all(int tile, output logic [TAG_BITS-1:0] tags [$]);
    tags.delete();
    while (retiring[tile].size() > 0) begin
      retire_t entry = retiring[tile].pop_front();
      if (entry.has_dest && entry.prev != 0)
        tags.push_back(entry.prev);
    end
    tags.sort();
  endfunction

  // Releases go out ten a cycle in ascending order, so every lane carries tags of every segment,
  // while the tags with the given two low bits stay mapped until release_held.
  function automatic void release_sorted(int tile, int hold_low);
    logic [TAG_BITS-1:0] tags [$];
    retire_all(tile, tags);
    foreach (tags[index])
      if (hold_low >= 0 && int'(tags[index][1:0]) == hold_low)
        held_back[tile].push_back(tags[index]);
      else
        release_queue[tile].push_back(tags[index]);
  endfunction

  function automatic void release_held(int tile);
    while (held_back[tile].size() > 0)
      release_queue[tile].push_back(held_back[tile].pop_front());
  endfunction

  task automatic wait_releases();
    bit empty;
    int cycles = 0;
    do begin
      wait_core(1);
      empty = 1;
      for (int tile = 0; tile < TILES; tile++)
        empty &= release_queue[tile].size() == 0;
      cycles++;
    end while (!empty && cycles < 100);
    wait_core(6);
  endtask

  // A group of ten allocations waits in A with no tag free while a group of one waits behind it.
  // Tags then come back one a cycle, so the list holds fewer than ten for several cycles.
  task automatic starve_list();
    logic [TAG_BITS-1:0] tags [TILES][$];
    int unsigned delivered_before [TILES];
    for (int tile = 0; tile < TILES; tile++) begin
      delivered_before[tile] = groups_delivered[tile];
      script[tile].push_back(plain_group(tile, WIDTH));
      script[tile].push_back(plain_group(tile, 1));
    end
    wait_core(16);
    for (int tile = 0; tile < TILES; tile++) begin
      if (groups_delivered[tile] != delivered_before[tile])
        report_error($sformatf("tile %0d: a group committed with no tag free", tile));
      retire_all(tile, tags[tile]);
    end
    for (int cycle = 0; cycle < 14; cycle++) begin
      for (int tile = 0; tile < TILES; tile++)
        if (tags[tile].size() > 0)
          release_queue[tile].push_back(tags[tile].pop_front());
      wait_core(1);
    end
    for (int tile = 0; tile < TILES; tile++)
      while (tags[tile].size() > 0)
        release_queue[tile].push_back(tags[tile].pop_front());
    wait_releases();
    for (int tile = 0; tile < TILES; tile++)
      if (groups_delivered[tile] != delivered_before[tile] + 2)
        report_error($sformatf("tile %0d: %0d of the two starved groups delivered", tile, groups_delivered[tile] - delivered_before[tile]));
  endtask

  function automatic int unsigned total_groups();
    int unsigned total = 0;
    for (int tile = 0; tile < TILES; tile++)
      total += groups_delivered[tile];
    return total;
  endfunction

  task automatic set_traffic(bit on);
    for (int tile = 0; tile < TILES; tile++)
      traffic_on[tile] = on;
  endtask

  // runs
  task automatic test_bus();
    core_start();
    bus_on = 1;
    bus_rate = 80;
    wait_core(200);
    bus_rate = 100;
    wait_core(150);
    bus_rate = 25;
    wait_core(150);
    bus_on = 0;
    wait_core(ROW_STAGES + 2);
    for (int row = 0; row < ROWS; row++) begin
      $display("row %0d: %0d words sent, %0d received", row, words_sent[row], words_received[row]);
      if (words_received[row] != words_sent[row] || words_sent[row] < 150)
        report_error($sformatf("row %0d: %0d of %0d words arrived", row, words_received[row], words_sent[row]));
    end
  endtask

  task automatic test_apb();
    logic [31:0] values [6] = '{32'h0000_0000, 32'h0000_00A5, 32'h0000_005A, 32'hFFFF_FF3C, 32'hFFFF_FFFF, 32'h0000_00FF};
    logic [11:0] unmapped [6] = '{12'h010, 12'h014, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
    apb_start();
    apb_read(ADDR_ID);
    apb_read(ADDR_ELIM_EN);
    apb_read(ADDR_ZERO_EN);
    apb_read(ADDR_SCRATCH);
    foreach (values[index]) begin
      apb_write(ADDR_ELIM_EN, values[index]);
      apb_write(ADDR_ZERO_EN, ~values[index]);
      apb_read(ADDR_ELIM_EN);
      apb_read(ADDR_ZERO_EN);
    end
    for (int index = 0; index < 8; index++) begin
      apb_write(ADDR_SCRATCH, index < 4 ? values[index + 2] ^ {4{8'h5A}} : random_word());
      apb_read(ADDR_SCRATCH);
    end
    apb_write(ADDR_ID, 32'h0);
    apb_read(ADDR_ID);
    foreach (unmapped[index]) begin
      apb_read(unmapped[index]);
      apb_write(unmapped[index], 32'hFFFF_FFFF);
    end
    apb_read(ADDR_ELIM_EN);
    apb_read(ADDR_ZERO_EN);
    apb_read(ADDR_SCRATCH);
    apb_read(ADDR_ID);
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    logic error;
    core_start();
    pattern = 1;
    ren_ready_rate = 70;
    set_traffic(1);
    apb_write(ADDR_ELIM_EN, 32'h00);
    apb_write(ADDR_ZERO_EN, 32'h00);
    apb_write(ADDR_SCRATCH, 32'h1234_5678);
    wait_core(20);

    // reset asserted between edges: pready falls at once
    @(posedge apb_clk);
    #3;
    set_apb_reset(0);
    #1;
    if (apb_pready !== 1'b0)
      report_error("apb: pready high just after the apb reset was asserted");

    // an access started in reset waits and is then dropped, so nothing is written
    @(posedge apb_clk);
    #1;
    apb_setup(1, ADDR_SCRATCH, 32'hBAD0_BAD0);
    @(posedge apb_clk);
    #1;
    apb_penable = 1;
    repeat (2)
      @(posedge apb_clk);
    #3;
    set_apb_reset(1);
    @(posedge apb_clk);

    // setup in the last reset cycle, access phase in the first cycle after it
    #1;
    apb_setup(1, ADDR_ZERO_EN, 32'h3C);
    @(posedge apb_clk);
    #1;
    apb_penable = 1;
    @(negedge apb_clk);
    data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1)
      report_error("apb: access in the first cycle after the apb reset waited");
    @(posedge apb_clk);
    apb_complete(1, ADDR_ZERO_EN, 32'h3C, data, error);
    #1;
    apb_idle();

    apb_read(ADDR_SCRATCH);
    apb_read(ADDR_ELIM_EN);
    apb_read(ADDR_ZERO_EN);
    apb_read(ADDR_ID);
    wait_core(30);
    for (int tile = 0; tile < TILES; tile++)
      if (pattern_elim_off[tile] == 0 || pattern_elim_on[tile] == 0 || pattern_zero_off[tile] == 0)
        report_error($sformatf("tile %0d: enables never seen both ways (%0d/%0d groups)", tile, pattern_elim_on[tile], pattern_elim_off[tile]));
  endtask

  function automatic void check_first_transfers();
    for (int tile = 0; tile < TILES; tile++)
      if (first_transfer_after_reset[tile] != first_cycle_after_reset)
        report_error($sformatf("tile %0d: first transfer after reset at edge %0d, first ready cycle %0d", tile,
                               first_transfer_after_reset[tile], first_cycle_after_reset));
  endfunction

  task automatic test_core_reset();
    core_start();
    pattern = 1;
    ren_ready_rate = 85;
    bus_on = 1;
    bus_rate = 90;
    set_traffic(1);
    apb_write(ADDR_ELIM_EN, 32'h00);
    apb_write(ADDR_ZERO_EN, 32'h00);
    apb_write(ADDR_SCRATCH, 32'hCAFE_F00D);
    wait_core(20);

    // core reset alone, every port held valid, the apb goes on
    hold_in_reset = 1;
    core_rst_n = 0;
    apb_read(ADDR_SCRATCH);
    ren_ready_rate = 100;
    @(posedge core_clk);
    #(2 * drive_delay);
    core_rst_n = 1;
    wait_core(60);
    check_first_transfers();

    // a one-cycle pulse is seen for exactly one cycle
    core_rst_n = 0;
    wait_core(1);
    core_rst_n = 1;
    wait_core(40);
    check_first_transfers();
    hold_in_reset = 0;
    apb_read(ADDR_ELIM_EN);
    apb_read(ADDR_ZERO_EN);
    apb_read(ADDR_SCRATCH);
    for (int tile = 0; tile < TILES; tile++)
      if (pattern_elim_off[tile] == 0 || pattern_zero_off[tile] == 0 || pattern_elim_on[tile] < 2)
        report_error($sformatf("tile %0d: enables not seen both ways (%0d/%0d groups)", tile, pattern_elim_on[tile], pattern_elim_off[tile]));
  endtask

  task automatic test_bus_reset();
    int unsigned groups_before;
    core_start();
    latency_bound = 1;
    ren_ready_rate = 60;
    bus_on = 1;
    bus_rate = 100;
    set_traffic(1);
    wait_core(30);

    // bus reset alone: renaming goes on
    groups_before = total_groups();
    bus_rst_n = 0;
    wait_core(10);
    bus_rst_n = 1;
    wait_core(3);
    if (total_groups() - groups_before < 5 * TILES)
      report_error($sformatf("renaming stalled in the bus reset: %0d groups", total_groups() - groups_before));
    wait_core(20);

    // one-cycle pulse
    bus_rst_n = 0;
    wait_core(1);
    bus_rst_n = 1;
    wait_core(20);
    for (int row = 0; row < ROWS; row++) begin
      $display("row %0d: %0d words received, %0d dropped in reset", row, words_received[row], words_dropped[row]);
      if (words_received[row] < 50)
        report_error($sformatf("row %0d: only %0d words arrived", row, words_received[row]));
    end
  endtask

  task automatic test_config();
    core_start();
    pattern = 1;
    latency_bound = 1;
    bus_on = 1;
    bus_rate = 50;
    set_traffic(1);
    wait_core(10);
    apb_write(ADDR_ELIM_EN, 32'hDF);
    wait_core(20);
    apb_write(ADDR_ZERO_EN, 32'hFB);
    wait_core(20);
    apb_write(ADDR_ELIM_EN, 32'hFF);
    apb_write(ADDR_ZERO_EN, 32'hFF);
    wait_core(20);
    for (int tile = 0; tile < TILES; tile++) begin
      if ((pattern_elim_off[tile] != 0) != (tile == 5) || pattern_elim_on[tile] < 20)
        report_error($sformatf("tile %0d: %0d groups with elimination off, %0d on", tile, pattern_elim_off[tile], pattern_elim_on[tile]));
      if ((pattern_zero_off[tile] != 0) != (tile == 2))
        report_error($sformatf("tile %0d: %0d groups with zero idioms off", tile, pattern_zero_off[tile]));
    end
  endtask

  task automatic test_workload();
    int unsigned start_ops;
    int unsigned start_edge;
    core_start();
    trst_n = 1;
    bus_on = 1;
    bus_rate = 100;
    dec_rate = 100;
    op_rate = 100;
    move_rate = 30;
    zero_rate = 5;
    branch_rate = 30;
    mispredict_rate = 10;
    set_traffic(1);
    wait_core(20);
    start_ops = ops_delivered;
    start_edge = edge_number;
    wait_core(2500);
    $display("workload: %0d ops in %0d cycles over %0d tiles, %0d moves eliminated, %0d mispredicts", ops_delivered - start_ops,
             edge_number - start_edge, TILES, moves_eliminated, mispredicts);
    $display("workload: %.2f ops per cycle per tile", real'(ops_delivered - start_ops) / real'(edge_number - start_edge) / TILES);
    if (mispredicts < 10 || moves_eliminated < 1000)
      report_error("workload: too few mispredicts or eliminations");
    for (int tile = 0; tile < TILES; tile++)
      if (checkpoints_used[tile] != '1)
        report_error($sformatf("tile %0d: checkpoints used %b", tile, checkpoints_used[tile]));
  endtask

  // every tag taken, its count dropped and taken again, with a core reset while all are taken
  task automatic test_capacity();
    core_start();
    ren_ready_rate = 100;
    ascending_after_reset = 1;
    for (int tile = 0; tile < TILES; tile++)
      next_fresh_tag[tile] = ARCH_REGS;
    fill_exact("first");
    ascending_after_reset = 0;
    for (int tile = 0; tile < TILES; tile++)
      next_fresh_tag[tile] = -1;
    starve_list();

    // Every tag whose two low bits are 2 stays mapped while the others are released and taken again.
    // The tags mapped at the end of a fill are the highest it took, so they are released in a second round.
    for (int tile = 0; tile < TILES; tile++)
      release_sorted(tile, 2);
    wait_releases();
    fill_exact("held-back");
    for (int tile = 0; tile < TILES; tile++)
      release_sorted(tile, 2);
    wait_releases();
    fill_exact("second held-back");
    for (int tile = 0; tile < TILES; tile++) begin
      release_sorted(tile, -1);
      release_held(tile);
    end
    wait_releases();
    fill_exact("refill");

    // core reset with no tag free, then every tag again in ascending order
    ascending_after_reset = 1;
    core_rst_n = 0;
    wait_core(3);
    core_rst_n = 1;
    wait_core(4);
    fill_exact("after-reset");
    ascending_after_reset = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      next_fresh_tag[tile] = -1;
      release_sorted(tile, -1);
    end
    wait_releases();
    retire_hold = 0;
  endtask

  // x and y are written by the first group, and x's tag is then shared by two moves
  function automatic void stall_round(int tile, int round);
    int register [WIDTH];
    group_t group;
    for (int index = 0; index < WIDTH; index++)
      register[index] = (round * 11 + index * 3) % (ARCH_REGS - 1) + 1;
    group = '0;
    for (int slot = 0; slot < WIDTH; slot++)
      set_op(group, slot, 0, register[slot], pick(0, ARCH_REGS - 1), pick(0, ARCH_REGS - 1));
    script[tile].push_back(group);

    // group 1: two moves onto x
    group = '0;
    set_op(group, 0, 1, register[2], register[0], 0);
    set_op(group, 1, 1, register[3], register[0], 0);
    script[tile].push_back(group);

    // group 2, held in A: a move onto x that must allocate, two onto y that are eliminated
    group = '0;
    set_op(group, 2, 1, register[4], register[0], 0);
    set_op(group, 3, 1, register[5], register[1], 0);
    set_op(group, 4, 1, register[6], register[1], 0);
    script[tile].push_back(group);

    // group 3, held behind it: a move onto y that must allocate, lanes 3 and 4 with no source
    group = '0;
    set_op(group, 2, 1, register[7], register[1], 0);
    set_op(group, 3, 0, register[8], 0, 0);
    set_op(group, 4, 0, register[9], 0, 0);
    script[tile].push_back(group);
  endfunction

  // a move in lane 4 eliminated onto a register of the group before, then a chain from lane 7 on a
  // register read from the table, which must be eliminated twice
  function automatic void chain_round(int tile, int round);
    int register [WIDTH];
    group_t group;
    for (int index = 0; index < WIDTH; index++)
      register[index] = (round * 11 + index * 3) % (ARCH_REGS - 1) + 1;
    group = '0;
    for (int slot = 0; slot < WIDTH; slot++)
      set_op(group, slot, 0, register[slot], pick(0, ARCH_REGS - 1), pick(0, ARCH_REGS - 1));
    script[tile].push_back(group);

    group = '0;
    set_op(group, 4, 1, register[2], register[0], 0);
    script[tile].push_back(group);

    group = '0;
    set_op(group, 7, 1, register[3], register[1], 0);
    if (round % 2 == 0)
      set_op(group, 8, 1, register[4], register[3], 0);
    else
      set_op(group, 8, 0, register[5], 0, 0);
    set_op(group, 9, 1, register[6], register[3], 0);
    script[tile].push_back(group);
  endfunction

  task automatic test_stall();
    int unsigned allowances_before;
    core_start();
    dec_rate = 100;
    ren_ready_rate = 100;
    for (int tile = 0; tile < TILES; tile++)
      for (int count = 0; count < 3; count++)
        script[tile].push_back(plain_group(tile, WIDTH));
    wait_core(12);

    // consecutive groups with no stall, judged against the allowance
    allowances_before = allowances_checked;
    for (int round = 0; round < 8; round++) begin
      for (int tile = 0; tile < TILES; tile++)
        chain_round(tile, round);
      wait_core(12);
    end
    if (allowances_checked - allowances_before < 8 * TILES * 3)
      report_error($sformatf("stall: only %0d allowances judged in the chain rounds", allowances_checked - allowances_before));

    // the output storage fills with the first two groups and the third waits in A
    for (int round = 0; round < 8; round++) begin
      ren_ready_rate = 0;
      for (int tile = 0; tile < TILES; tile++)
        stall_round(tile, round + 3);
      wait_core(18);
      ren_ready_rate = 100;
      wait_core(10);
    end
  endtask

  task automatic test_tap();
    #3;
    trst_n = 1;
    tap_model.reset();
    tap_move(0);
    tap_idcode();

    // bypass, and every other code
    tap_instruction(4'b1111);
    tap_bypass();
    tap_bypass();
    tap_instruction(4'b0000);
    tap_bypass();
    tap_instruction(4'b0101);
    tap_bypass();
    tap_instruction(4'b1010);
    tap_bypass();
    tap_instruction(4'b0001, 1);
    tap_idcode(20);

    // five tms-high clocks from the middle of a shift
    tap_instruction(4'b1111);
    tap_move(1);
    tap_move(0);
    tap_move(0);
    repeat (3)
      tap_move(0);
    tap_logic_reset();
    tap_idcode();

    // random walk, then back to reset
    repeat (200)
      tap_move(chance(45));
    tap_logic_reset();
    tap_idcode();

    // trst_n between edges, in the middle of an instruction scan
    tap_instruction(4'b1111);
    tap_move(1);
    tap_move(1);
    tap_move(0);
    @(negedge tck);
    #0.4;
    trst_n = 0;
    tap_model.reset();
    repeat (3)
      tap_move(random_word() % 2);
    @(negedge tck);
    #0.4;
    trst_n = 1;
    tap_move(0);
    tap_idcode();
    if (tap_bits_checked < 400)
      report_error($sformatf("tap: only %0d tdo bits checked", tap_bits_checked));
  endtask

  task automatic test_scan();
    tck = 0;
    scan_in = '0;
    scan_model.set_scan_in('0);

    // a few core_clk cycles put the tiles into reset, where they stay while core_clk stands low
    repeat (4) begin
      #(core_period / 2);
      core_clk = 1;
      scan_model.set_core_clk(1);
      #(core_period / 2);
      core_clk = 0;
      scan_model.set_core_clk(0);
    end
    functional_scan_path();
    if (!scan_path_known)
      return;
    if (!chains_stitched)
      $display("scan: chains direct, scan_out checked against the model at every tck edge");
    repeat (4)
      tck_cycle(0);
    functional_scan_path();

    // shift mode from the pins; scan_in holds until the phases run
    scan_en = 1;
    #1;
    test_mode = 1;
    scan_model.set_test_mode(1);
    repeat (4)
      tck_cycle(0);
    repeat (60)
      tck_cycle(1);

    // capture for one phase period and back, tck stopped around each scan_en change
    tck_until_phase3(1);
    #5;
    scan_en = 0;
    #5;
    repeat (4)
      tck_cycle(1);
    tck_until_phase3(1);
    #5;
    scan_en = 1;
    #5;
    if (chains_stitched) begin
      stream_on = 1;
      while (stream_in.size() < STREAM_PERIODS)
        tck_cycle(1);
      stream_on = 0;
      check_stitched_chains();
    end else
      repeat (40)
        tck_cycle(1);

    // out of test mode with every latch holding scan_in
    repeat (4)
      tck_cycle(0);
    tck_until_phase3(0);
    test_mode = 0;
    scan_model.set_test_mode(0);
    scan_en = 0;
    repeat (6)
      tck_cycle(0);
    functional_scan_path();
    if (scan_samples < 120)
      report_error($sformatf("scan: only %0d samples", scan_samples));
  endtask

  // clocks
  initial begin
    core_clk = 0;
    wait (clocks_started);
    if (core_clock_on)
      forever begin
        #(core_period / 2);
        core_clk = 1;
        #(core_period / 2);
        core_clk = 0;
      end
  end

  initial begin
    apb_clk = 0;
    wait (clocks_started);
    #0.25;
    if (apb_clock_on)
      forever begin
        #(APB_PERIOD / 2);
        apb_clk = 1;
        #(APB_PERIOD / 2);
        apb_clk = 0;
      end
  end

  initial begin
    tck = 0;
    wait (clocks_started);
    #0.6;
    if (tck_clock_on)
      forever begin
        #(TCK_PERIOD / 2);
        tck = 1;
        #(TCK_PERIOD / 2);
        tck = 0;
      end
  end

  // watchdog
  initial begin
    wait (clocks_started);
    #20000;
    report_error($sformatf("watchdog: %s still running at %0t ns", test_name, $realtime));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    random_state = 32'h2545_F491;
    if ($value$plusargs("seed=%d", seed))
      random_state ^= 32'(seed) * 32'h9E37_79B9;
    drive_delay = core_period / 8;
    $timeformat(-9, 3, " ns", 0);

    core_sync = new();
    bus_sync = new();
    foreach (rows[row])
      rows[row] = new();
    apb_model = new();
    config_model = new();
    tap_model = new();
    scan_model = new();
    for (int tile = 0; tile < TILES; tile++) begin
      tile_reset_state(tile);
      serial_count[tile] = 0;
      offering[tile] = 0;
      offered[tile] = '0;
      traffic_on[tile] = 0;
      holding[tile] = 0;
      releases_offered[tile] = 0;
      last_ready_low[tile] = 0;
      first_transfer_after_reset[tile] = 0;
      fill_left[tile] = 0;
      filling_left[tile] = 0;
      fill_register[tile] = 0;
      groups_delivered[tile] = 0;
      groups_squashed[tile] = 0;
      tags_allocated[tile] = 0;
      top_releases[tile] = 0;
      checkpoints_used[tile] = '0;
      pattern_elim_on[tile] = 0;
      pattern_elim_off[tile] = 0;
      pattern_zero_off[tile] = 0;
    end
    foreach (latency_seen[index])
      latency_seen[index] = 0;
    for (int row = 0; row < ROWS; row++) begin
      words_sent[row] = 0;
      words_received[row] = 0;
      words_dropped[row] = 0;
    end

    // pins; the asynchronous resets fall just after time 0 so that they are seen as edges
    core_rst_n = 0;
    bus_rst_n = 0;
    apb_rst_n = 1;
    trst_n = 1;
    tms = 1;
    tdi = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    apb_idle();
    apb_paddr = '0;
    apb_pwdata = '0;
    for (int row = 0; row < ROWS; row++) begin
      bus_in_valid[row] = 0;
      bus_in_data[row] = '0;
      bus_in_ctrl[row] = '0;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      dec_valid[tile] = 0;
      dec_op_valid[tile] = '0;
      dec_move[tile] = '0;
      dec_zero[tile] = '0;
      dec_branch[tile] = '0;
      dec_rs1[tile] = '0;
      dec_rs2[tile] = '0;
      dec_rd[tile] = '0;
      ren_ready[tile] = 0;
      rel_valid[tile] = '0;
      rel_tag[tile] = '0;
      br_valid[tile] = '0;
      br_mispredict[tile] = '0;
      br_checkpoint[tile] = '0;
      br_slot[tile] = '0;
    end

    // traffic defaults
    bus_on = 0;
    bus_rate = 0;
    dec_rate = 90;
    ren_ready_rate = 100;
    op_rate = 95;
    move_rate = 25;
    zero_rate = 5;
    branch_rate = 0;
    mispredict_rate = 0;
    pattern = 0;
    latency_bound = 0;
    hold_in_reset = 0;

    core_clock_on = test_name inside {"bus", "apb_reset", "core_reset", "bus_reset", "config", "workload", "capacity", "stall"};
    apb_clock_on = core_clock_on || test_name == "apb";
    tck_clock_on = test_name inside {"tap", "workload"};
    #0.1;
    set_apb_reset(0);
    trst_n = 0;
    clocks_started = 1;

    case (test_name)
      "bus": test_bus();
      "apb": test_apb();
      "apb_reset": test_apb_reset();
      "core_reset": test_core_reset();
      "bus_reset": test_bus_reset();
      "config": test_config();
      "workload": test_workload();
      "capacity": test_capacity();
      "stall": test_stall();
      "tap": test_tap();
      "scan": test_scan();
      default: report_error($sformatf("no run named %s", test_name));
    endcase
    if (core_clock_on) begin
      drain();
      if (test_name != "bus")
        free_capacity();
    end

    $display("%s: %0d groups renamed, %0d squashed, latency 4:%0d 5:%0d 6+:%0d, %0d allowances, %0d tdo bits, %0d scan samples",
             test_name, total_groups(), groups_squashed.sum(), latency_seen[4], latency_seen[5], latency_seen[6] + latency_seen[7],
             allowances_checked, tap_bits_checked, scan_samples);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
