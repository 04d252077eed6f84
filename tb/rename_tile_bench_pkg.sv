package rename_tile_bench_pkg;

  import rename_pkg::*;
  import rename_tile_model_pkg::*;

  // xorshift, so that every simulator draws the same stimulus
  class random_source;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9E3779B9 ^ seed;
      if (state == 0)
        state = 32'h1;
      for (int i = 0; i < 8; i++)
        void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class rob_entry;
    int serial;
    int slot;
    int deliver_cycle;
    int resolve_cycle;
    bit has_dst;
    tag_t dst;
    tag_t prev;
    bit is_branch;
    bit resolved;
    int checkpoint;
  endclass

  // retire, squash and branch resolution of the units behind the tile
  class consumer;
    rob_entry rob [$];
    rob_entry squashed [$];
    rob_entry chosen [$];
    tag_t release_queue [$];
    int skip_release [NUM_PREGS];
    random_source random;

    int retire_latency;
    int retire_width;
    int resolve_delay;
    int mispredict_percent;
    int lane_percent;
    int ignored_release_percent;
    bit retire_enabled;
    bit releases_enabled;
    bit resolutions_enabled;

    int retired_ops;
    int released_tags;
    int squashed_ops;

    function new(random_source source);
      random = source;
      retire_latency = 2;
      retire_width = WIDTH;
      resolve_delay = 4;
      mispredict_percent = 0;
      lane_percent = 100;
      ignored_release_percent = 0;
      retire_enabled = 1'b1;
      releases_enabled = 1'b1;
      resolutions_enabled = 1'b1;
      retired_ops = 0;
      released_tags = 0;
      squashed_ops = 0;
      clear();
    endfunction

    function void clear();
      rob.delete();
      squashed.delete();
      release_queue.delete();
      for (int t = 0; t < NUM_PREGS; t++)
        skip_release[t] = 0;
    endfunction

    function void take(decoded_group g, renamed_group o, int at_cycle);
      for (int i = 0; i < WIDTH; i++) begin
        rob_entry entry;
        if (g.op_valid[i]) begin
          entry = new();
          entry.serial = g.serial;
          entry.slot = i;
          entry.deliver_cycle = at_cycle;
          entry.resolve_cycle = at_cycle + random.below(resolve_delay + 1);
          entry.has_dst = g.rd[i] != 0;
          entry.dst = o.dst[i];
          entry.prev = o.prev[i];
          entry.is_branch = g.branch[i];
          entry.resolved = 1'b0;
          entry.checkpoint = o.checkpoint;
          if (o.squash)
            squashed.push_back(entry);
          else
            rob.push_back(entry);
        end
      end
    endfunction

    function void queue_release(tag_t tag);
      if (skip_release[tag] > 0)
        skip_release[tag]--;
      else
        release_queue.push_back(tag);
    endfunction

    function void retire(int at_cycle);
      int retired = 0;
      bit blocked = 1'b0;
      if (!retire_enabled)
        return;
      while (rob.size() > 0 && retired < retire_width && !blocked) begin
        rob_entry entry = rob[0];
        if (at_cycle < entry.deliver_cycle + retire_latency || (entry.is_branch && !entry.resolved)) begin
          blocked = 1'b1;
        end else begin
          void'(rob.pop_front());
          if (entry.has_dst && entry.prev != 0)
            queue_release(entry.prev);
          retired++;
          retired_ops++;
        end
      end
    endfunction

    // a mispredicted branch squashes every younger op
    function void squash_after(rob_entry branch);
      int position = -1;
      foreach (rob[i])
        if (rob[i] == branch)
          position = i;
      if (position < 0)
        return;
      while (rob.size() > position + 1)
        squashed.push_back(rob.pop_back());
    endfunction

    function void walk();
      foreach (squashed[i]) begin
        if (squashed[i].has_dst && squashed[i].dst != 0)
          release_queue.push_back(squashed[i].dst);
        squashed_ops++;
      end
      squashed.delete();
    endfunction

    function int position_of(rob_entry entry);
      foreach (rob[i])
        if (rob[i] == entry)
          return i;
      return -1;
    endfunction

    function rob_entry find(int serial, int slot);
      foreach (rob[i])
        if (rob[i].serial == serial && rob[i].slot == slot)
          return rob[i];
      return null;
    endfunction

    function int unresolved();
      int total = 0;
      foreach (rob[i])
        if (rob[i].is_branch && !rob[i].resolved)
          total++;
      return total;
    endfunction

    // branches whose resolution time has come, in random order
    function void pick(int at_cycle, int limit);
      rob_entry ready [$];
      chosen.delete();
      foreach (rob[i])
        if (rob[i].is_branch && !rob[i].resolved && at_cycle >= rob[i].resolve_cycle)
          ready.push_back(rob[i]);
      while (ready.size() > 0 && chosen.size() < limit) begin
        int k = random.below(ready.size());
        chosen.push_back(ready[k]);
        ready.delete(k);
      end
    endfunction

    function int idle();
      return rob.size() == 0 && squashed.size() == 0 && release_queue.size() == 0;
    endfunction
  endclass

  typedef struct {
    int transfer_edge;
    int lo;
    int hi;
  } delivery_t;

  typedef struct {
    int edge_index;
    int checkpoint;
    int slot;
  } restore_t;

  class group_expectation;
    string label;
    int eliminated;
    int head_cycle;
    int checkpoint;
    int checkpoint_not;
    int squash;
    int dst [WIDTH];
    int src1 [WIDTH];

    function new(string name);
      label = name;
      eliminated = -1;
      head_cycle = -1;
      checkpoint = -1;
      checkpoint_not = -1;
      squash = -1;
      for (int i = 0; i < WIDTH; i++) begin
        dst[i] = -1;
        src1[i] = -1;
      end
    endfunction
  endclass

  typedef enum {
    QUEUED,
    RANDOM,
    WORKLOAD
  } stimulus_t;

  typedef enum {
    SCAN_PROBING,
    SCAN_DIRECT,
    SCAN_STITCHED
  } scan_path_t;

  localparam int SCAN_PROBE_CYCLES = 48;
  localparam int SCAN_SEARCH_CYCLES = 1600;

  class tile_bench;
    // port values, copied to and from the tile every cycle
    logic rst_n;
    logic bus_rst_n;
    logic cfg_elim_en;
    logic cfg_zero_en;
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
    logic test_mode;
    logic scan_en;
    logic [SCAN_CHAINS-1:0] scan_in;
    logic [SCAN_CHAINS-1:0] scan_out_high;

    event tick;

    // run settings
    string test_name;
    int seed;
    int cycle_limit;
    int max_errors;
    bit trace;

    rename_model model;
    random_source random;
    random_source scan_random;
    consumer sink;

    int cycle;
    int error_count;
    bit stop_requested;
    bit finished;

    // histories, indexed by cycle
    bit ready_history [$];
    bit decode_ready_history [$];
    bit previous_dec_ready;
    bit previous_transfer;
    int mispredict_edges [$];
    int last_reset_edge;
    bit previous_in_reset;

    // decode side
    decoded_group send_queue [$];
    decoded_group offered;
    bit offering;
    decoded_group in_flight [$];
    int next_serial;
    int dec_percent;
    stimulus_t stimulus;
    int move_percent;
    int zero_percent;
    int branch_percent;
    int x0_percent;
    int partial_percent;
    int empty_percent;
    int register_span;
    int config_toggle_percent;
    bit elim_setting;
    bit zero_setting;
    int workload_phase;
    int workload_count;
    int write_register;

    // output side
    int ren_percent;
    bit head_valid;
    renamed_group head;
    decoded_group head_group;
    int previous_head_first_cycle;
    delivery_t deliveries [$];
    int taken_at [int];
    int delivered_at [int];
    int popped_at [int];
    renamed_group outputs [int];
    group_expectation expectations [int];

    // recovery
    bit window_open;
    restore_t pending_restores [$];
    int last_mispredict_edge;
    bit chain_mispredicts;
    bit lane_valid [RECOVERY_LANES];
    rob_entry lane_entry [RECOVERY_LANES];
    bit lane_mispredict [RECOVERY_LANES];
    bit force_valid [RECOVERY_LANES];
    int force_serial [RECOVERY_LANES];
    int force_slot [RECOVERY_LANES];
    bit force_mispredict [RECOVERY_LANES];
    int last_forced_edge;

    // release
    tag_t forced_release_tags [$];
    int forced_release_cycle;

    // resets
    int core_reset_left;
    int bus_reset_left;
    bit hold_valid_in_reset;
    int bus_force_cycle;

    // scan path
    scan_path_t scan_path;
    bit scan_shift;
    int scan_checks;
    int scan_length [SCAN_CHAINS];
    bit [SCAN_CHAINS-1:0] scan_inverted;
    logic [SCAN_CHAINS-1:0] scan_in_history [$];
    logic [SCAN_CHAINS-1:0] scan_high_history [$];
    logic [SCAN_CHAINS-1:0] scan_low_history [$];

    // bus
    int bus_percent;
    bit bus_expect_valid;
    bit bus_known;
    logic [BUS_DATA_BITS-1:0] bus_expect_data;
    logic [BUS_CTRL_BITS-1:0] bus_expect_ctrl;
    int bus_words;

    // statistics
    int groups_delivered;
    int discarded_groups;
    int squashed_groups;
    int latency_checks;
    int bus_reset_cycles;
    int core_reset_cycles;
    bit window_counting;
    int window_ops;
    int window_cycles;
    int lowest_free;
    bit full_list_check;
    bit scarce_check;
    int scarce_ops;
    int scarce_cycles;
    int scarce_waits;
    int scarce_samples;
    int scarce_free_sum;
    int scarce_free_low;
    int scarce_free_high;

    // free pool held at its floor, tracked from the port timing
    bit floor_tracking;
    bit floor_window;
    int floor_count [NUM_PREGS];
    tag_event_t floor_releases [$];
    int floor_free_at [int];
    int floor_committed [int];
    int floor_window_cycles [$];

    // failures

    function void fail(string message);
      if (finished)
        return;
      error_count++;
      $display("ERROR cycle %0d: %s", cycle, message);
      if (error_count >= max_errors)
        stop_requested = 1'b1;
    endfunction

    function void note_model(string message, decoded_group g, renamed_group o);
      if (message == "")
        return;
      fail(message);
      $display("  %s", g.text());
      $display("  delivered %s", o.text());
    endfunction

    // the simulator completes the time step after $finish, so later calls do nothing
    function void finish_run();
      if (finished)
        return;
      finished = 1'b1;
      $display("%s: %0d cycles, %0d groups delivered, %0d discarded, %0d delivered squashed", test_name, cycle,
               groups_delivered, discarded_groups, squashed_groups);
      $display("%s: %0d exact allocations, %0d exact checkpoints, %0d forced move decisions, %0d latency checks",
               test_name, model.exact_allocations, model.exact_checkpoints, model.forced_moves, latency_checks);
      $display("%s: %0d ops retired, %0d squashed, %0d tags released, %0d bus words, %0d core and %0d bus reset cycles",
               test_name, sink.retired_ops, sink.squashed_ops, sink.released_tags, bus_words, core_reset_cycles,
               bus_reset_cycles);
      $display("%s: scan_out checked in %0d cycles", test_name, scan_checks);
      foreach (model.notes[i])
        $display("%s: note: %s", test_name, model.notes[i]);
      if (error_count == 0) begin
        $display("BENCH PASS");
        $finish;
        return;
      end
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
      $fatal(1, "BENCH FAIL");
    endfunction

    // stimulus building

    function decoded_group empty_group();
      decoded_group g = new();
      return g;
    endfunction

    function void alu(decoded_group g, int slot, int rd, int rs1, int rs2);
      g.op_valid[slot] = 1'b1;
      g.rd[slot] = register_t'(rd);
      g.rs1[slot] = register_t'(rs1);
      g.rs2[slot] = register_t'(rs2);
      g.move[slot] = 1'b0;
      g.zero[slot] = 1'b0;
      g.branch[slot] = 1'b0;
    endfunction

    // ops that each take a new tag, on registers in turn
    function decoded_group writing_group(int writes);
      decoded_group g = new();
      for (int i = 0; i < writes; i++) begin
        alu(g, i, write_register, 0, i + 1);
        write_register = write_register % (ARCH_REGS - 1) + 1;
      end
      return g;
    endfunction

    function void mv(decoded_group g, int slot, int rd, int rs1);
      alu(g, slot, rd, rs1, 0);
      g.move[slot] = 1'b1;
    endfunction

    function void zero_op(decoded_group g, int slot, int rd);
      alu(g, slot, rd, rd, rd);
      g.zero[slot] = 1'b1;
    endfunction

    function void branch_op(decoded_group g, int slot, int rd, int rs1, int rs2);
      alu(g, slot, rd, rs1, rs2);
      g.branch[slot] = 1'b1;
    endfunction

    function int send(decoded_group g);
      g.serial = next_serial;
      next_serial++;
      send_queue.push_back(g);
      return g.serial;
    endfunction

    function int pick_source(decoded_group g, int slot);
      int choice = random.below(100);
      if (choice < 12)
        return 0;
      if (choice < 55 && slot > 0) begin
        int j = random.below(slot);
        if (g.rd[j] != 0)
          return g.rd[j];
      end
      return 1 + random.below(register_span);
    endfunction

    function decoded_group random_group();
      decoded_group g = new();
      bit partial = random.chance(partial_percent);
      if (random.chance(empty_percent))
        return g;
      for (int i = 0; i < WIDTH; i++) begin
        int kind = random.below(100);
        g.op_valid[i] = partial ? random.chance(60) : 1'b1;
        g.rd[i] = random.chance(x0_percent) ? register_t'(0) : register_t'(1 + random.below(register_span));
        g.rs1[i] = register_t'(pick_source(g, i));
        g.rs2[i] = register_t'(pick_source(g, i));
        if (kind < move_percent) begin
          g.move[i] = 1'b1;
        end else if (kind < move_percent + zero_percent) begin
          g.zero[i] = 1'b1;
          g.move[i] = random.chance(30);
        end else if (kind < move_percent + zero_percent + branch_percent) begin
          g.branch[i] = 1'b1;
          if (random.chance(70))
            g.rd[i] = '0;
        end
      end
      return g;
    endfunction

    // Ten ops a cycle. Phase 0 eliminates five moves onto two allocations and
    // one zero root, phase 1 allocates eight tags a group. Both carry two
    // branches per group. Phase 2 allocates ten tags a group and has no
    // branch.
    function decoded_group workload_group();
      decoded_group g = new();
      int base = (workload_count * 7) % (ARCH_REGS - 1);
      int r [13];
      for (int k = 0; k < 13; k++)
        r[k] = 1 + (base + k) % (ARCH_REGS - 1);
      workload_count++;
      if (workload_phase == 0) begin
        alu(g, 0, r[0], r[10], r[11]);
        mv(g, 1, r[1], r[0]);
        mv(g, 2, r[2], r[1]);
        branch_op(g, 3, 0, r[0], r[1]);
        alu(g, 4, r[3], r[2], r[12]);
        mv(g, 5, r[4], r[3]);
        mv(g, 6, r[5], r[4]);
        branch_op(g, 7, 0, r[3], r[5]);
        mv(g, 8, r[6], 0);
        zero_op(g, 9, r[7]);
      end else if (workload_phase == 2) begin
        for (int i = 0; i < WIDTH; i++)
          alu(g, i, r[i], (i == 0) ? r[10] : r[i - 1], r[11 + i % 2]);
      end else begin
        alu(g, 0, r[0], r[10], r[11]);
        alu(g, 1, r[1], r[0], r[12]);
        alu(g, 2, r[2], r[1], r[0]);
        branch_op(g, 3, 0, r[0], r[2]);
        alu(g, 4, r[3], r[2], r[11]);
        alu(g, 5, r[4], r[3], r[10]);
        alu(g, 6, r[5], r[4], r[3]);
        branch_op(g, 7, 0, r[4], r[5]);
        alu(g, 8, r[6], r[5], r[12]);
        alu(g, 9, r[7], r[6], r[5]);
      end
      return g;
    endfunction

    // port access

    function void drive_group(decoded_group g);
      dec_op_valid = g.op_valid;
      dec_move = g.move;
      dec_zero = g.zero;
      dec_branch = g.branch;
      for (int i = 0; i < WIDTH; i++) begin
        dec_rs1[REG_BITS*i +: REG_BITS] = g.rs1[i];
        dec_rs2[REG_BITS*i +: REG_BITS] = g.rs2[i];
        dec_rd[REG_BITS*i +: REG_BITS] = g.rd[i];
      end
    endfunction

    // decode fields carry noise whenever no group is offered
    function void drive_noise();
      dec_op_valid = WIDTH'(random.next());
      dec_move = WIDTH'(random.next());
      dec_zero = WIDTH'(random.next());
      dec_branch = WIDTH'(random.next());
      dec_rs1 = {random.next(), random.next()};
      dec_rs2 = {random.next(), random.next()};
      dec_rd = {random.next(), random.next()};
    endfunction

    function renamed_group read_output();
      renamed_group o = new();
      o.op_valid = ren_op_valid;
      o.eliminated = ren_eliminated;
      for (int i = 0; i < WIDTH; i++) begin
        o.src1[i] = ren_src1[TAG_BITS*i +: TAG_BITS];
        o.src2[i] = ren_src2[TAG_BITS*i +: TAG_BITS];
        o.dst[i] = ren_dst[TAG_BITS*i +: TAG_BITS];
        o.prev[i] = ren_prev[TAG_BITS*i +: TAG_BITS];
      end
      o.checkpoint = int'(ren_checkpoint);
      o.squash = ren_squash;
      return o;
    endfunction

    // mispredicts

    function bit expected_squash(int transfer_edge, int at_cycle);
      foreach (mispredict_edges[i])
        if (mispredict_edges[i] >= transfer_edge && mispredict_edges[i] <= at_cycle - 1)
          return 1'b1;
      return 1'b0;
    endfunction

    function int first_mispredict_from(int transfer_edge);
      int first = 1 << 30;
      foreach (mispredict_edges[i])
        if (mispredict_edges[i] >= transfer_edge && mispredict_edges[i] < first)
          first = mispredict_edges[i];
      return first;
    endfunction

    // every group held at the restore has been seen, so the model restores and
    // the consumer walks the squashed ops
    function void close_window();
      if (trace)
        $display("%0d: restore window closed, %0d restores", cycle, pending_restores.size());
      foreach (pending_restores[i]) begin
        string message = model.mispredict(pending_restores[i].checkpoint, pending_restores[i].slot,
                                          pending_restores[i].edge_index);
        if (message != "")
          fail(message);
      end
      pending_restores.delete();
      sink.walk();
      while (in_flight.size() > 0 && in_flight[0].transfer_edge <= last_mispredict_edge) begin
        void'(in_flight.pop_front());
        discarded_groups++;
      end
      window_open = 1'b0;
    endfunction

    // output monitor

    function int possible_allocations(decoded_group g);
      int needed = 0;
      for (int i = 0; i < WIDTH; i++)
        if (g.op_valid[i] && g.rd[i] != 0 && !(g.zero[i] && g.zero_en))
          needed++;
      return needed;
    endfunction

    function bit stall_free(decoded_group g);
      int transfer_edge = g.transfer_edge;
      int needed = possible_allocations(g);
      int shortest;
      if (transfer_edge - 8 <= last_reset_edge)
        return 1'b0;
      for (int c = transfer_edge - 8; c <= transfer_edge + 3; c++)
        if (c >= ready_history.size() || !ready_history[c])
          return 1'b0;
      foreach (mispredict_edges[i])
        if (mispredict_edges[i] >= transfer_edge - 8 && mispredict_edges[i] <= transfer_edge + 3)
          return 1'b0;
      foreach (deliveries[i])
        if (deliveries[i].hi >= transfer_edge &&
            !(deliveries[i].lo == deliveries[i].hi && deliveries[i].hi == deliveries[i].transfer_edge + 3))
          return 1'b0;
      if (g.has_branch() && model.lowest_free_checkpoint(transfer_edge + 2) < 0)
        return 1'b0;
      shortest = model.shortest_list(transfer_edge + 3);
      if (shortest < 0 ? model.free_tags() < 5 * WIDTH : shortest < needed)
        return 1'b0;
      return 1'b1;
    endfunction

    // A group can commit at an edge when the list registered before it holds
    // its possible allocations and a checkpoint is free. The output is taken
    // every cycle here, so hi is the commit edge.
    function void check_list_wait(decoded_group g, int lo, int hi);
      int needed = possible_allocations(g);
      int held;
      if (full_list_check) begin
        held = model.shortest_list(hi);
        if (held != LIST_ENTRIES)
          fail($sformatf("group %0d committed at edge %0d with %0d tags on the list, expected a full list", g.serial,
                         hi, held));
      end
      if (scarce_check) begin
        for (int e = lo; e < hi; e++) begin
          held = model.shortest_list(e);
          if (held < 0)
            fail("bench: allocation no longer tracked in the scarce phase");
          else if (held >= needed && (!g.has_branch() || model.lowest_free_checkpoint(e - 1) >= 0))
            fail($sformatf("group %0d did not commit at edge %0d, with %0d tags on the list for %0d allocations",
                           g.serial, e, held, needed));
        end
        scarce_waits += hi - lo;
      end
    endfunction

    function void check_expectation(decoded_group g, renamed_group o);
      group_expectation e;
      if (!expectations.exists(g.serial))
        return;
      e = expectations[g.serial];
      if (e.eliminated >= 0 && o.eliminated != WIDTH'(e.eliminated))
        fail($sformatf("%s: ren_eliminated %b, expected %b", e.label, o.eliminated, WIDTH'(e.eliminated)));
      if (e.head_cycle >= 0 && cycle != e.head_cycle)
        fail($sformatf("%s: at the output in cycle %0d, expected %0d", e.label, cycle, e.head_cycle));
      if (e.checkpoint >= 0 && o.checkpoint != e.checkpoint)
        fail($sformatf("%s: checkpoint %0d, expected %0d", e.label, o.checkpoint, e.checkpoint));
      if (e.checkpoint_not >= 0 && o.checkpoint == e.checkpoint_not)
        fail($sformatf("%s: took checkpoint %0d, which is still in use", e.label, o.checkpoint));
      if (e.squash >= 0 && o.squash != e.squash[0])
        fail($sformatf("%s: ren_squash %0d, expected %0d", e.label, o.squash, e.squash));
      for (int i = 0; i < WIDTH; i++) begin
        if (e.dst[i] >= 0 && o.dst[i] != e.dst[i])
          fail($sformatf("%s: slot %0d ren_dst %0d, expected %0d", e.label, i, o.dst[i], e.dst[i]));
        if (e.src1[i] >= 0 && o.src1[i] != e.src1[i])
          fail($sformatf("%s: slot %0d ren_src1 %0d, expected %0d", e.label, i, o.src1[i], e.src1[i]));
      end
    endfunction

    function void new_head(renamed_group o);
      decoded_group g;
      bit squash_expected;
      int lo;
      int hi;
      string message;
      delivery_t record;

      // nothing taken after a mispredict can commit within three edges of it
      if (cycle > last_mispredict_edge && cycle <= last_mispredict_edge + 4 && !o.squash)
        fail("a group reached the output within four cycles of a mispredict without ren_squash");

      // groups that a restore discarded never appear
      while (in_flight.size() > 0 && !o.squash && expected_squash(in_flight[0].transfer_edge, cycle)) begin
        void'(in_flight.pop_front());
        discarded_groups++;
      end
      if (window_open && !o.squash)
        close_window();
      if (in_flight.size() == 0) begin
        fail("a group reached the output that was never taken");
        return;
      end
      g = in_flight.pop_front();

      squash_expected = expected_squash(g.transfer_edge, cycle);
      if (o.squash != squash_expected)
        fail($sformatf("group %0d arrived with ren_squash %0d, expected %0d", g.serial, o.squash, squash_expected));

      // commit window
      lo = g.transfer_edge + 3;
      if (previous_head_first_cycle > lo)
        lo = previous_head_first_cycle;
      hi = cycle - 1;
      if (squash_expected && first_mispredict_from(g.transfer_edge) < hi)
        hi = first_mispredict_from(g.transfer_edge);
      if (cycle < g.transfer_edge + 4)
        fail($sformatf("group %0d taken at edge %0d reached the output in cycle %0d", g.serial, g.transfer_edge, cycle));
      if (lo > hi) begin
        fail($sformatf("group %0d cannot have committed between edges %0d and %0d", g.serial, lo, hi));
        return;
      end

      // a commit at edge e advances the stages, so dec_ready is high in cycle e+1
      begin
        bit open = 1'b0;
        for (int e = lo; e <= hi; e++)
          if (e + 1 >= decode_ready_history.size() ? dec_ready === 1'b1 : decode_ready_history[e + 1])
            open = 1'b1;
        if (!open)
          fail($sformatf("group %0d committed between edges %0d and %0d, but dec_ready was low after each", g.serial,
                         lo, hi));
      end

      // latency when nothing stalls
      message = model.apply_releases_through(hi - 1);
      if (message != "")
        fail(message);
      if (stall_free(g)) begin
        latency_checks++;
        if (cycle != g.transfer_edge + 4)
          fail($sformatf("group %0d taken at edge %0d reached the output in cycle %0d with nothing stalled, expected %0d",
                         g.serial, g.transfer_edge, cycle, g.transfer_edge + 4));
      end

      if (full_list_check || scarce_check)
        check_list_wait(g, lo, hi);

      if (trace)
        $display("%0d: group %0d at the output, window %0d..%0d: %s", cycle, g.serial, lo, hi, o.text());
      message = model.rename(g, o, lo, hi);
      note_model(message, g, o);
      check_expectation(g, o);
      if (floor_tracking)
        floor_commit(g, o, hi);
      if (scarce_check) begin
        int free_now = model.free_tags();
        scarce_samples++;
        scarce_free_sum += free_now;
        if (free_now < scarce_free_low)
          scarce_free_low = free_now;
        if (free_now > scarce_free_high)
          scarce_free_high = free_now;
      end

      record.transfer_edge = g.transfer_edge;
      record.lo = lo;
      record.hi = hi;
      deliveries.push_back(record);
      if (deliveries.size() > 6)
        void'(deliveries.pop_front());

      head = o;
      head_group = g;
      head_valid = 1'b1;
      previous_head_first_cycle = cycle;
      delivered_at[g.serial] = cycle;
      if (expectations.exists(g.serial) || test_name != "random")
        outputs[g.serial] = o;
      groups_delivered++;
      if (o.squash)
        squashed_groups++;
      if (model.free_tags() < lowest_free)
        lowest_free = model.free_tags();
    endfunction

    function void observe_output();
      renamed_group o;
      if (ren_valid === 1'b1) begin
        if ($isunknown({ren_op_valid, ren_eliminated, ren_src1, ren_src2, ren_dst, ren_prev, ren_checkpoint, ren_squash})) begin
          fail("renamed group outputs are unknown while ren_valid is high");
          return;
        end
        o = read_output();
        if (!head_valid) begin
          new_head(o);
          return;
        end
        if (!head.same_payload(o))
          fail($sformatf("renamed group %0d changed while it waited: %s", head_group.serial, o.text()));
        if (head.squash && !o.squash)
          fail("ren_squash fell while the group waited");
        if (o.squash != expected_squash(head_group.transfer_edge, cycle))
          fail($sformatf("group %0d waiting with ren_squash %0d", head_group.serial, o.squash));
        if (o.squash && !head.squash)
          squashed_groups++;
        head.squash = o.squash;
      end else if (ren_valid === 1'b0) begin
        string message;
        if (head_valid)
          fail("ren_valid fell before the group was taken");
        head_valid = 1'b0;
        if (window_open && cycle > last_mispredict_edge)
          close_window();
        message = model.apply_releases_through(cycle - 1);
        if (message != "")
          fail(message);
      end else begin
        fail("ren_valid is unknown");
      end
    endfunction

    // The skid register fills only with a transfer at an edge where A holds a
    // group that cannot commit, and empties when the stages advance.
    function void observe_decode_ready();
      bit waiting = 1'b0;
      if (previous_in_reset || !previous_dec_ready || dec_ready === 1'b1)
        return;
      if (!previous_transfer) begin
        fail("dec_ready fell with no transfer in the cycle before");
        return;
      end
      foreach (in_flight[i])
        if (in_flight[i].transfer_edge <= cycle - 4)
          waiting = 1'b1;
      if (!waiting)
        fail($sformatf("dec_ready fell after the transfer at edge %0d with no group old enough to wait in A", cycle - 1));
    endfunction

    // scan path
    // Before stitching each scan_out is its scan_in through a latch that is
    // open while clk is low. Stitched chains are judged only while shifting,
    // by the delay and polarity at which scan_out repeats scan_in.
    function void observe_scan(logic [SCAN_CHAINS-1:0] scan_out_low);
      if (finished)
        return;
      if (scan_path == SCAN_PROBING) begin
        scan_in_history.push_back(scan_in);
        scan_high_history.push_back(scan_out_high);
        scan_low_history.push_back(scan_out_low);
        return;
      end
      if (scan_path == SCAN_DIRECT) begin
        scan_checks++;
        if (scan_out_low !== scan_in)
          fail($sformatf("scan_out %h with clk low, scan_in %h", scan_out_low, scan_in));
        if (scan_out_high !== scan_in_history[$])
          fail($sformatf("scan_out %h with clk high, scan_in %h at the rising edge", scan_out_high, scan_in_history[$]));
        scan_in_history[$] = scan_in;
      end
    endfunction

    function bit direct_scan_path();
      for (int c = 2; c < scan_in_history.size(); c++)
        if (scan_low_history[c] !== scan_in_history[c] || scan_high_history[c] !== scan_in_history[c-1])
          return 1'b0;
      return 1'b1;
    endfunction

    function void find_scan_chains();
      int total = scan_in_history.size();
      for (int j = 0; j < SCAN_CHAINS; j++) begin
        bit found = 1'b0;
        for (int n = 1; n < total - 64 && !found; n++)
          for (int polarity = 0; polarity < 2 && !found; polarity++) begin
            bit match = 1'b1;
            for (int c = n + 2; c < total && match; c++)
              if (scan_low_history[c][j] !== (scan_in_history[c-n][j] ^ polarity[0]))
                match = 1'b0;
            if (match) begin
              found = 1'b1;
              scan_length[j] = n;
              scan_inverted[j] = polarity[0];
            end
          end
        if (!found)
          fail($sformatf("scan_out[%0d] never repeats scan_in[%0d] while shifting", j, j));
      end
    endfunction

    // Shift through the reset at the start of the run. Twelve chains with no
    // flops answer at once, and stitched ones need a longer shift.
    task probe_scan();
      scan_path = SCAN_PROBING;
      scan_shift = 1'b1;
      core_reset_left = SCAN_PROBE_CYCLES + 4;
      bus_reset_left = SCAN_PROBE_CYCLES + 4;
      run_cycles(SCAN_PROBE_CYCLES);
      if (direct_scan_path()) begin
        scan_path = SCAN_DIRECT;
        scan_checks = scan_in_history.size();
        $display("%s: scan_out follows scan_in through the lockup latches", test_name);
      end else begin
        core_reset_left = SCAN_SEARCH_CYCLES - SCAN_PROBE_CYCLES + 4;
        bus_reset_left = SCAN_SEARCH_CYCLES - SCAN_PROBE_CYCLES + 4;
        run_cycles(SCAN_SEARCH_CYCLES - SCAN_PROBE_CYCLES);
        find_scan_chains();
        scan_path = SCAN_STITCHED;
        for (int j = 0; j < SCAN_CHAINS; j++)
          $display("%s: scan chain %0d repeats scan_in after %0d cycles%s", test_name, j, scan_length[j],
                   scan_inverted[j] ? ", inverted" : "");
      end
      scan_in_history = {scan_in_history[$]};
      scan_high_history.delete();
      scan_low_history.delete();
      scan_shift = 1'b0;
    endtask

    function void observe_bus();
      if (bus_out_valid !== (bus_expect_valid && bus_rst_n))
        fail($sformatf("bus_out_valid %b, expected %b", bus_out_valid, bus_expect_valid && bus_rst_n));
      if (bus_known && bus_rst_n && (bus_out_data !== bus_expect_data || bus_out_ctrl !== bus_expect_ctrl))
        fail("bus word differs from the one that entered a cycle earlier");
    endfunction

    function void observe();
      if (rst_n === 1'b0) begin
        if (dec_ready !== 1'b0 || rel_ready !== 1'b0 || br_ready !== 1'b0 || ren_valid !== 1'b0)
          fail($sformatf("in reset: dec_ready %b rel_ready %b br_ready %b ren_valid %b", dec_ready, rel_ready, br_ready,
                         ren_valid));
      end else begin
        if (rel_ready !== 1'b1 || br_ready !== 1'b1)
          fail($sformatf("rel_ready %b br_ready %b outside reset", rel_ready, br_ready));
        if (previous_in_reset && (dec_ready !== 1'b1 || ren_valid !== 1'b0))
          fail($sformatf("first cycle after reset: dec_ready %b ren_valid %b", dec_ready, ren_valid));
        if (dec_ready === 1'bx || dec_ready === 1'bz)
          fail("dec_ready is unknown");
        observe_decode_ready();
        observe_output();
      end
      observe_bus();
    endfunction

    // inputs for the coming edge

    function void drive_recovery();
      for (int l = 0; l < RECOVERY_LANES; l++) begin
        lane_valid[l] = 1'b0;
        lane_entry[l] = null;
        lane_mispredict[l] = 1'b0;
      end

      if (rst_n) begin
        bit forced = 1'b0;
        for (int l = 0; l < RECOVERY_LANES; l++)
          if (force_valid[l]) begin
            rob_entry entry = sink.find(force_serial[l], force_slot[l]);
            forced = 1'b1;
            force_valid[l] = 1'b0;
            if (entry == null) begin
              fail($sformatf("no branch of group %0d in slot %0d to resolve", force_serial[l], force_slot[l]));
            end else begin
              lane_valid[l] = 1'b1;
              lane_entry[l] = entry;
              lane_mispredict[l] = force_mispredict[l];
            end
          end
        if (forced)
          last_forced_edge = cycle;

        if (!forced && sink.resolutions_enabled) begin
          bit chain = window_open && chain_mispredicts && cycle <= last_mispredict_edge + 3;
          if (!window_open || chain) begin
            sink.pick(cycle, RECOVERY_LANES);
            foreach (sink.chosen[k]) begin
              lane_valid[k] = 1'b1;
              lane_entry[k] = sink.chosen[k];
              lane_mispredict[k] = chain || random.chance(sink.mispredict_percent);
            end
          end
        end
      end

      for (int l = 0; l < RECOVERY_LANES; l++) begin
        br_valid[l] = lane_valid[l];
        br_mispredict[l] = lane_mispredict[l];
        if (lane_valid[l]) begin
          br_checkpoint[CHECKPOINT_BITS*l +: CHECKPOINT_BITS] = CHECKPOINT_BITS'(lane_entry[l].checkpoint);
          br_slot[SLOT_BITS*l +: SLOT_BITS] = SLOT_BITS'(lane_entry[l].slot);
        end else begin
          br_checkpoint[CHECKPOINT_BITS*l +: CHECKPOINT_BITS] = CHECKPOINT_BITS'(random.next());
          br_slot[SLOT_BITS*l +: SLOT_BITS] = SLOT_BITS'(random.next());
        end
      end
      if (!rst_n && hold_valid_in_reset) begin
        br_valid = '1;
        br_mispredict = '1;
      end
    endfunction

    function void drive_release();
      rel_valid = '0;
      rel_tag = {random.next(), random.next(), random.next()};
      if (!rst_n) begin
        if (hold_valid_in_reset)
          rel_valid = '1;
        return;
      end
      if (cycle == forced_release_cycle) begin
        foreach (forced_release_tags[k]) begin
          rel_valid[k] = 1'b1;
          rel_tag[TAG_BITS*k +: TAG_BITS] = forced_release_tags[k];
        end
        forced_release_tags.delete();
        return;
      end
      if (!sink.releases_enabled)
        return;
      for (int l = 0; l < WIDTH; l++) begin
        if (sink.release_queue.size() > 0 && random.chance(sink.lane_percent)) begin
          rel_valid[l] = 1'b1;
          rel_tag[TAG_BITS*l +: TAG_BITS] = sink.release_queue.pop_front();
        end else if (random.chance(sink.ignored_release_percent)) begin
          rel_valid[l] = 1'b1;
          rel_tag[TAG_BITS*l +: TAG_BITS] = '0;
          if (NUM_PREGS < (1 << TAG_BITS) && random.chance(50))
            rel_tag[TAG_BITS*l +: TAG_BITS] = TAG_BITS'(NUM_PREGS + random.below((1 << TAG_BITS) - NUM_PREGS));
        end
      end
    endfunction

    function void drive_decode();
      if (!offering && (rst_n || hold_valid_in_reset)) begin
        if (send_queue.size() == 0 && stimulus != QUEUED) begin
          decoded_group g = (stimulus == WORKLOAD) ? workload_group() : random_group();
          void'(send(g));
        end
        if (send_queue.size() > 0 && (random.chance(dec_percent) || (!rst_n && hold_valid_in_reset))) begin
          offered = send_queue.pop_front();
          offering = 1'b1;
        end
      end
      dec_valid = offering;
      if (offering)
        drive_group(offered);
      else
        drive_noise();
    endfunction

    function void drive_bus();
      bit word = random.chance(bus_percent) || cycle == bus_force_cycle;
      bus_in_valid = word;
      for (int k = 0; k < BUS_DATA_BITS / 32; k++)
        bus_in_data[32*k +: 32] = random.next();
      bus_in_ctrl = BUS_CTRL_BITS'(random.next());
    endfunction

    function void drive();
      if (config_toggle_percent > 0) begin
        if (random.chance(config_toggle_percent))
          elim_setting = !elim_setting;
        if (random.chance(config_toggle_percent))
          zero_setting = !zero_setting;
      end
      cfg_elim_en = elim_setting;
      cfg_zero_en = zero_setting;
      test_mode = scan_shift;
      scan_en = scan_shift;
      scan_in = SCAN_CHAINS'(scan_random.next());
      drive_recovery();
      drive_release();
      drive_decode();
      ren_ready = (!rst_n && hold_valid_in_reset) ? 1'b1 : random.chance(ren_percent);
      drive_bus();
    endfunction

    // transfers at the edge that ends this cycle

    function void account_recovery();
      int acting = -1;
      for (int l = 0; l < RECOVERY_LANES; l++)
        if (lane_valid[l]) begin
          lane_entry[l].resolved = 1'b1;
          if (trace)
            $display("%0d: resolve group %0d slot %0d checkpoint %0d mispredict %0d", cycle, lane_entry[l].serial,
                     lane_entry[l].slot, lane_entry[l].checkpoint, lane_mispredict[l]);
        end

      // correct ones clear their bits, the older mispredict acts
      for (int l = 0; l < RECOVERY_LANES; l++)
        if (lane_valid[l] && !lane_mispredict[l]) begin
          string message = model.resolve_correct(lane_entry[l].checkpoint, lane_entry[l].slot, cycle);
          if (message != "")
            fail(message);
        end
      for (int l = 0; l < RECOVERY_LANES; l++)
        if (lane_valid[l] && lane_mispredict[l]) begin
          if (acting < 0)
            acting = l;
          else if (model.first_is_older(lane_entry[l].checkpoint, lane_entry[l].slot, lane_entry[acting].checkpoint,
                                        lane_entry[acting].slot))
            acting = l;
        end

      if (acting >= 0) begin
        restore_t restore;
        for (int l = 0; l < RECOVERY_LANES; l++)
          if (lane_valid[l] && lane_mispredict[l] && l != acting &&
              sink.position_of(lane_entry[l]) < sink.position_of(lane_entry[acting]))
            fail("bench: the older mispredict by program order is not the older by checkpoint age");
        restore.edge_index = cycle;
        restore.checkpoint = lane_entry[acting].checkpoint;
        restore.slot = lane_entry[acting].slot;
        pending_restores.push_back(restore);
        mispredict_edges.push_back(cycle);
        last_mispredict_edge = cycle;
        window_open = 1'b1;
        sink.squash_after(lane_entry[acting]);
      end
    endfunction

    function void account();
      if (!rst_n) begin
        model.reset(cycle);
        sink.clear();
        in_flight.delete();
        head_valid = 1'b0;
        window_open = 1'b0;
        pending_restores.delete();
        mispredict_edges.delete();
        deliveries.delete();
        previous_head_first_cycle = 0;
        last_mispredict_edge = -100;
        last_reset_edge = cycle;
        core_reset_cycles++;
        if (floor_tracking)
          floor_reset();
      end else begin
        if (dec_valid && dec_ready) begin
          offered.transfer_edge = cycle;
          offered.elim_en = cfg_elim_en;
          offered.zero_en = cfg_zero_en;
          in_flight.push_back(offered);
          if (trace)
            $display("%0d: %s", cycle, offered.text());
          taken_at[offered.serial] = cycle;
          offering = 1'b0;
        end

        if (ren_valid && ren_ready && head_valid) begin
          sink.take(head_group, head, cycle);
          popped_at[head_group.serial] = cycle;
          head_valid = 1'b0;
          if (window_counting)
            window_ops += head_group.valid_ops();
          if (scarce_check)
            scarce_ops += head_group.valid_ops();
        end

        for (int l = 0; l < WIDTH; l++)
          if (rel_valid[l]) begin
            if (trace)
              $display("%0d: release %0d", cycle, rel_tag[TAG_BITS*l +: TAG_BITS]);
            model.add_release(cycle, rel_tag[TAG_BITS*l +: TAG_BITS]);
            if (floor_tracking)
              floor_release(cycle, rel_tag[TAG_BITS*l +: TAG_BITS]);
            sink.released_tags++;
          end

        account_recovery();
        sink.retire(cycle);
      end

      if (window_counting)
        window_cycles++;
      if (scarce_check)
        scarce_cycles++;

      if (!bus_rst_n)
        bus_reset_cycles++;
      bus_expect_valid = bus_in_valid && bus_rst_n;
      if (bus_in_valid) begin
        bus_known = bus_rst_n;
        bus_expect_data = bus_in_data;
        bus_expect_ctrl = bus_in_ctrl;
        if (bus_rst_n)
          bus_words++;
      end
      previous_in_reset = !rst_n;
      previous_dec_ready = rst_n === 1'b1 && dec_ready === 1'b1;
      previous_transfer = dec_valid && dec_ready === 1'b1;
    endfunction

    // one clock cycle, in parts around the port copies

    function void begin_cycle();
      cycle++;
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: %0d cycles", cycle_limit));
        finish_run();
      end
      rst_n = core_reset_left == 0;
      if (core_reset_left > 0)
        core_reset_left--;
      bus_rst_n = bus_reset_left == 0;
      if (bus_reset_left > 0)
        bus_reset_left--;
    endfunction

    function void end_cycle();
      observe();
      if (floor_tracking && rst_n === 1'b1)
        hold_floor();
      drive();
      ready_history.push_back(ren_ready === 1'b1);
      decode_ready_history.push_back(rst_n === 1'b1 && dec_ready === 1'b1);
      account();
    endfunction

    task step();
      @(tick);
    endtask

    task run_cycles(int count);
      repeat (count)
        step();
    endtask

    task wait_delivered(int serial);
      int start = cycle;
      while (!delivered_at.exists(serial)) begin
        if (cycle - start > 400) begin
          fail($sformatf("group %0d never reached the output", serial));
          finish_run();
        end
        step();
      end
    endtask

    task wait_popped(int serial);
      int start = cycle;
      while (!popped_at.exists(serial)) begin
        if (cycle - start > 400) begin
          fail($sformatf("group %0d was never taken from the output", serial));
          finish_run();
        end
        step();
      end
    endtask

    task wait_taken(int serial);
      int start = cycle;
      while (!taken_at.exists(serial)) begin
        if (cycle - start > 400) begin
          fail($sformatf("group %0d was never taken by the tile", serial));
          finish_run();
        end
        step();
      end
    endtask

    // nothing offered, in flight or waiting at the output
    task wait_idle();
      int start = cycle;
      while (send_queue.size() > 0 || offering || in_flight.size() > 0 || head_valid || window_open) begin
        if (cycle - start > 2000) begin
          fail("the tile did not drain");
          finish_run();
        end
        step();
      end
    endtask

    task settle();
      wait_idle();
      run_cycles(4);
    endtask

    function void request_resolution(int lane, int serial, int slot, bit mispredict);
      force_valid[lane] = 1'b1;
      force_serial[lane] = serial;
      force_slot[lane] = slot;
      force_mispredict[lane] = mispredict;
    endfunction

    function group_expectation expect_group(int serial, string label);
      group_expectation e = new(label);
      expectations[serial] = e;
      return e;
    endfunction

    // two read-only groups that read every register
    task probe_mapping(output int first, output int second);
      decoded_group g;
      g = empty_group();
      for (int i = 0; i < WIDTH; i++)
        alu(g, i, 0, 1 + 2 * i, 2 + 2 * i);
      first = send(g);
      g = empty_group();
      for (int i = 0; i < WIDTH; i++)
        alu(g, i, 0, 21 + i, ARCH_REGS - 1);
      second = send(g);
      wait_delivered(second);
    endtask

    function tag_t probed(int first, int second, int number);
      if (number == 0)
        return '0;
      if (number <= 2 * WIDTH) begin
        if (number % 2 == 1)
          return outputs[first].src1[(number - 1) / 2];
        return outputs[first].src2[(number - 2) / 2];
      end
      if (number == ARCH_REGS - 1)
        return outputs[second].src2[0];
      return outputs[second].src1[number - 21];
    endfunction

    task resolve_all_correct();
      int start = cycle;
      while (sink.unresolved() > 0) begin
        int lane = 0;
        foreach (sink.rob[i])
          if (sink.rob[i].is_branch && !sink.rob[i].resolved && lane < RECOVERY_LANES) begin
            request_resolution(lane, sink.rob[i].serial, sink.rob[i].slot, 1'b0);
            lane++;
          end
        step();
        if (cycle - start > 200) begin
          fail("bench: branches left unresolved");
          finish_run();
        end
      end
    endtask

    // Every tag back: resolve and retire everything, then count the tags the
    // tile still hands out by allocating one tag a group until it stalls.
    task drain_and_count();
      int expected;
      int measured;
      int first_serial;
      int quiet;
      string message;

      stimulus = QUEUED;
      config_toggle_percent = 0;
      dec_percent = 100;
      ren_percent = 100;
      wait_idle();

      sink.resolutions_enabled = 1'b1;
      sink.mispredict_percent = 0;
      sink.resolve_delay = 0;
      sink.retire_latency = 0;
      sink.retire_enabled = 1'b1;
      sink.releases_enabled = 1'b1;
      sink.lane_percent = 100;
      foreach (sink.rob[i])
        sink.rob[i].resolve_cycle = 0;
      begin
        int start = cycle;
        while (!sink.idle() || window_open) begin
          if (cycle - start > 2000) begin
            fail("the consumer did not drain");
            finish_run();
          end
          step();
        end
      end
      run_cycles(4);
      message = model.apply_releases_through(cycle);
      if (message != "")
        fail(message);
      message = model.check_settled_counts();
      if (message != "")
        fail(message);
      if (model.busy_checkpoints() != 0)
        fail($sformatf("%0d checkpoints still in use after every branch resolved", model.busy_checkpoints()));

      expected = NUM_PREGS - 1 - model.mapped_tags();
      sink.retire_enabled = 1'b0;
      first_serial = next_serial;
      quiet = 0;
      while (quiet < 40 && cycle < cycle_limit - 10) begin
        int delivered_so_far = groups_delivered;
        if (send_queue.size() == 0 && !offering) begin
          decoded_group g = empty_group();
          alu(g, 0, 1 + (next_serial % (ARCH_REGS - 1)), 0, 0);
          void'(send(g));
        end
        step();
        quiet = (groups_delivered == delivered_so_far) ? quiet + 1 : 0;
      end
      measured = 0;
      foreach (delivered_at[serial])
        if (serial >= first_serial)
          measured++;
      $display("%s: drain finds %0d tags free, %0d expected (%0d tags, %0d mapped)", test_name, measured, expected,
               NUM_PREGS, model.mapped_tags());
      if (measured != expected)
        fail($sformatf("drain: the tile allocated %0d tags before stalling, expected %0d", measured, expected));
    endtask

    // free pool at its floor

    // Counts as the ports imply them. A release taken at edge r lowers the
    // count at r+1, and a tag is no longer free from the edge of the commit
    // that takes it.
    function void floor_reset();
      for (int t = 0; t < NUM_PREGS; t++)
        floor_count[t] = (t >= 1 && t < ARCH_REGS) ? 1 : 0;
      floor_releases.delete();
    endfunction

    function void floor_release(int at_edge, tag_t tag);
      tag_event_t item;
      if (tag == 0 || tag >= NUM_PREGS)
        return;
      item.edge_index = at_edge;
      item.tag = tag;
      floor_releases.push_back(item);
    endfunction

    function void floor_commit(decoded_group g, renamed_group o, int commit_edge);
      for (int i = 0; i < WIDTH; i++)
        if (g.op_valid[i] && g.rd[i] != 0 && o.dst[i] != 0) begin
          if (o.eliminated[i])
            floor_count[o.dst[i]]++;
          else
            floor_count[o.dst[i]] = 1;
        end
      floor_committed[commit_edge] = g.valid_ops();
    endfunction

    function int floor_free();
      int total = 0;
      for (int t = 1; t < NUM_PREGS; t++)
        if (floor_count[t] == 0)
          total++;
      return total;
    endfunction

    // Free tags at the start of this cycle, then releases for the coming
    // edge. Releases taken now are free two edges on, after two commits of
    // up to ten tags each, so the pool is topped up to ten free tags after
    // those commits.
    function void hold_floor();
      int free_now;
      int coming = 0;
      int wanted;
      int pending [NUM_PREGS];

      while (floor_releases.size() > 0 && floor_releases[0].edge_index <= cycle - 2) begin
        tag_event_t item = floor_releases.pop_front();
        if (floor_count[item.tag] > 0)
          floor_count[item.tag]--;
      end
      free_now = floor_free();
      floor_free_at[cycle] = free_now;
      if (floor_committed.exists(cycle - 1) && model.free_tags() != free_now)
        fail($sformatf("bench: %0d tags free by the port timing, the model has %0d", free_now, model.free_tags()));
      if (floor_window)
        floor_window_cycles.push_back(cycle);

      for (int t = 0; t < NUM_PREGS; t++)
        pending[t] = 0;
      foreach (floor_releases[i])
        pending[floor_releases[i].tag]++;
      for (int t = 1; t < NUM_PREGS; t++)
        if (floor_count[t] > 0 && pending[t] >= floor_count[t])
          coming++;

      wanted = 3 * WIDTH - free_now - coming;
      if (wanted > WIDTH)
        wanted = WIDTH;
      forced_release_tags.delete();
      for (int k = 0; k < wanted && sink.release_queue.size() > 0; k++)
        forced_release_tags.push_back(sink.release_queue.pop_front());
      forced_release_cycle = cycle;
    endfunction

    // tests

    task test_random();
      case (seed % 6)
        1: begin
          dec_percent = 80;
          ren_percent = 70;
          sink.mispredict_percent = 12;
          sink.retire_latency = 3;
          sink.resolve_delay = 6;
          sink.lane_percent = 70;
          sink.ignored_release_percent = 3;
        end
        2: begin
          dec_percent = 95;
          ren_percent = 45;
          register_span = 8;
          move_percent = 40;
          sink.mispredict_percent = 20;
          sink.retire_latency = 6;
          sink.resolve_delay = 3;
          sink.lane_percent = 50;
        end
        3: begin
          dec_percent = 60;
          ren_percent = 85;
          zero_percent = 15;
          x0_percent = 20;
          partial_percent = 25;
          empty_percent = 3;
          sink.mispredict_percent = 8;
          sink.retire_latency = 1;
          sink.resolve_delay = 10;
          sink.lane_percent = 90;
        end
        4: begin
          dec_percent = 70;
          ren_percent = 100;
          branch_percent = 25;
          sink.mispredict_percent = 30;
          sink.retire_latency = 4;
          sink.resolve_delay = 2;
          sink.lane_percent = 100;
        end
        default: begin
          dec_percent = 100;
          ren_percent = 92;
          register_span = 5;
          move_percent = 50;
          zero_percent = 12;
          branch_percent = 5;
          sink.mispredict_percent = 5;
          sink.retire_latency = 9;
          sink.resolve_delay = 5;
          sink.lane_percent = 40;
          sink.ignored_release_percent = 5;
        end
      endcase
      stimulus = RANDOM;
      run_cycles(6000);
      drain_and_count();
    endtask

    task test_config();
      dec_percent = 85;
      ren_percent = 80;
      move_percent = 35;
      zero_percent = 15;
      sink.mispredict_percent = 10;
      sink.retire_latency = 2;
      sink.resolve_delay = 4;
      sink.lane_percent = 80;
      stimulus = RANDOM;
      config_toggle_percent = 6;
      run_cycles(4000);
      drain_and_count();
    endtask

    task test_workload();
      int window_start;
      dec_percent = 100;
      ren_percent = 100;
      bus_percent = 100;
      sink.retire_latency = 6;
      sink.resolve_delay = 0;
      sink.mispredict_percent = 0;
      sink.lane_percent = 100;
      stimulus = WORKLOAD;
      workload_phase = 0;
      run_cycles(30);

      // measured window, no restores, list full
      window_counting = 1'b1;
      full_list_check = 1'b1;
      window_ops = 0;
      window_cycles = 0;
      lowest_free = NUM_PREGS;
      window_start = cycle;
      run_cycles(200);
      workload_phase = 1;
      run_cycles(300);
      window_counting = 1'b0;
      full_list_check = 1'b0;
      $display("workload: %0d ops in %0d cycles from cycle %0d, at least %0d tags free", window_ops, window_cycles,
               window_start, lowest_free);
      $display("FIGURE ops_per_cycle %0.2f", real'(window_ops) / real'(window_cycles));
      if (window_ops != WIDTH * window_cycles)
        fail($sformatf("sustained workload gave %0d ops in %0d cycles", window_ops, window_cycles));
      if (lowest_free < LIST_ENTRIES + 3 * WIDTH)
        fail($sformatf("bench: the window fell to %0d free tags, fewer than a full list and the release pipeline",
                       lowest_free));

      // back-to-back restores, the peak of the power analysis
      workload_phase = 0;
      sink.mispredict_percent = 35;
      sink.resolve_delay = 1;
      chain_mispredicts = 1'b1;
      $display("FIGURE peak_from_ns %0.3f", $realtime);
      run_cycles(300);
      $display("FIGURE peak_to_ns %0.3f", $realtime);
      chain_mispredicts = 1'b0;
      sink.mispredict_percent = 0;
      sink.resolve_delay = 0;
      run_cycles(40);

      // near exhaustion, measured apart
      // Late retirement keeps most tags in flight, so groups wait for the
      // list to refill.
      workload_phase = 1;
      sink.retire_latency = 14 + (NUM_PREGS - 160) / 8;
      run_cycles(80);
      scarce_check = 1'b1;
      window_start = cycle;
      run_cycles(300);
      scarce_check = 1'b0;
      $display("workload: scarce phase from cycle %0d, %0d ops in %0d cycles, %0d cycles waiting for tags", window_start,
               scarce_ops, scarce_cycles, scarce_waits);
      $display("workload: scarce phase ran with %0d to %0d tags free, %0.1f on average", scarce_free_low,
               scarce_free_high, real'(scarce_free_sum) / real'(scarce_samples));
      $display("FIGURE ops_per_cycle_scarce %0.2f", real'(scarce_ops) / real'(scarce_cycles));
      if (scarce_waits == 0)
        fail("bench: the scarce phase never waited for tags");
      drain_and_count();
    endtask

    task test_reset();
      decoded_group g;
      int special;
      int first_cycle;
      group_expectation e;

      dec_percent = 80;
      ren_percent = 75;
      sink.mispredict_percent = 10;
      sink.retire_latency = 2;
      sink.resolve_delay = 4;
      sink.lane_percent = 80;
      stimulus = RANDOM;
      run_cycles(300);

      // core reset in mid-traffic, every valid held high
      stimulus = QUEUED;
      send_queue.delete();
      while (offering)
        step();
      g = empty_group();
      for (int i = 0; i < WIDTH; i++)
        alu(g, i, 7 + i, i, 31 - i);
      special = send(g);
      begin
        hold_valid_in_reset = 1'b1;
        core_reset_left = 16;
        run_cycles(16);
        hold_valid_in_reset = 1'b0;
        first_cycle = cycle + 1;

        // a release and a transfer in the first cycle after it
        forced_release_tags.push_back(tag_t'(7));
        forced_release_cycle = first_cycle;
        e = expect_group(special, "first group after a core reset");
        e.head_cycle = first_cycle + 4;
        for (int i = 0; i < WIDTH; i++)
          e.dst[i] = ARCH_REGS + i;
        step();
        sink.skip_release[7]++;
        if (!taken_at.exists(special) || taken_at[special] != first_cycle)
          fail("the group offered through the core reset was not taken in the first cycle after it");
        wait_delivered(special);
      end

      // core resets again, with the output stalled and restores under way
      stimulus = RANDOM;
      for (int k = 0; k < 3; k++) begin
        run_cycles(400);
        ren_percent = 10;
        run_cycles(20 + 5 * k);
        hold_valid_in_reset = 1'b1;
        core_reset_left = 1 + 6 * k;
        run_cycles(1 + 6 * k);
        hold_valid_in_reset = 1'b0;
        ren_percent = 75;
      end
      run_cycles(300);

      // bus resets alone while renaming goes on
      for (int k = 0; k < 2; k++) begin
        bus_percent = 100;
        bus_reset_left = 3 + 5 * k;
        bus_force_cycle = cycle + 4 + 5 * k;
        run_cycles(3 + 5 * k);
        bus_percent = 60;
        run_cycles(300);
      end
      drain_and_count();
    endtask

    task test_review();
      decoded_group g;
      group_expectation e;
      int serial;
      int previous;

      dec_percent = 100;
      ren_percent = 100;
      stimulus = QUEUED;
      sink.resolutions_enabled = 1'b1;
      sink.resolve_delay = 0;
      sink.retire_latency = 2;
      settle();

      // back-to-back groups writing one register
      for (int k = 0; k < 4; k++) begin
        g = empty_group();
        for (int i = 0; i < WIDTH; i++)
          alu(g, i, 5, 5, 6);
        void'(send(g));
      end
      for (int k = 0; k < 3; k++) begin
        g = empty_group();
        for (int i = 0; i < WIDTH; i++)
          alu(g, i, (i % 2) ? 5 : 6, (i % 2) ? 6 : 5, 5);
        void'(send(g));
      end
      settle();

      // destination x0 and sources x0
      g = empty_group();
      alu(g, 0, 0, 2, 3);
      branch_op(g, 1, 0, 4, 5);
      branch_op(g, 2, 0, 0, 0);
      alu(g, 3, 5, 0, 0);
      alu(g, 4, 6, 0, 5);
      mv(g, 5, 7, 0);
      mv(g, 6, 0, 5);
      zero_op(g, 7, 0);
      alu(g, 8, 0, 7, 0);
      alu(g, 9, 8, 7, 6);
      serial = send(g);
      e = expect_group(serial, "destination x0");
      e.eliminated = 10'b0000100000;
      e.dst[0] = 0;
      e.dst[1] = 0;
      e.dst[2] = 0;
      e.dst[5] = 0;
      e.dst[6] = 0;
      e.dst[7] = 0;
      e.dst[8] = 0;
      e.src1[3] = 0;
      e.src1[4] = 0;
      settle();

      // chains onto a root allocated in the group
      g = empty_group();
      alu(g, 0, 1, 2, 3);
      mv(g, 1, 4, 1);
      mv(g, 2, 5, 4);
      mv(g, 3, 6, 5);
      serial = send(g);
      e = expect_group(serial, "chain of three moves on a new tag");
      e.eliminated = 10'b0000000110;
      settle();

      // chain on an entry register at count 1, then the same tag at count 3
      g = empty_group();
      mv(g, 0, 11, 10);
      mv(g, 1, 12, 11);
      mv(g, 2, 13, 12);
      serial = send(g);
      e = expect_group(serial, "chain of three moves on a tag at count 1");
      e.eliminated = 10'b0000000011;
      settle();
      g = empty_group();
      mv(g, 0, 18, 10);
      mv(g, 1, 19, 12);
      serial = send(g);
      e = expect_group(serial, "moves on a tag at count 3");
      e.eliminated = 10'b0000000000;
      settle();

      // chain on a tag at count 2
      g = empty_group();
      alu(g, 0, 14, 1, 2);
      mv(g, 1, 15, 14);
      void'(send(g));
      settle();
      g = empty_group();
      mv(g, 0, 16, 14);
      mv(g, 1, 17, 16);
      serial = send(g);
      e = expect_group(serial, "chain of two moves on a tag at count 2");
      e.eliminated = 10'b0000000000;
      settle();

      // chains across back-to-back groups
      g = empty_group();
      alu(g, 0, 20, 1, 2);
      void'(send(g));
      g = empty_group();
      mv(g, 0, 21, 20);
      mv(g, 1, 22, 21);
      mv(g, 2, 23, 22);
      mv(g, 3, 24, 23);
      serial = send(g);
      e = expect_group(serial, "chain of four moves on the previous group's tag");
      e.eliminated = 10'b0000000011;
      g = empty_group();
      mv(g, 0, 25, 23);
      mv(g, 1, 26, 21);
      serial = send(g);
      e = expect_group(serial, "moves on tags of the group before");
      e.eliminated = 10'b0000000001;
      settle();

      // a chain of four from x0
      g = empty_group();
      mv(g, 0, 26, 0);
      mv(g, 1, 27, 26);
      mv(g, 2, 28, 27);
      mv(g, 3, 29, 28);
      serial = send(g);
      e = expect_group(serial, "chain of four moves from x0");
      e.eliminated = 10'b0000001111;
      for (int i = 0; i < 4; i++)
        e.dst[i] = 0;
      settle();

      // two registers sharing one tag, moved in the very next group
      g = empty_group();
      alu(g, 0, 5, 1, 2);
      mv(g, 1, 6, 5);
      previous = send(g);
      e = expect_group(previous, "add x5 and mv x6,x5");
      e.eliminated = 10'b0000000010;
      g = empty_group();
      mv(g, 0, 7, 5);
      mv(g, 1, 8, 6);
      serial = send(g);
      e = expect_group(serial, "mv x7,x5 and mv x8,x6 in the next group");
      e.eliminated = 10'b0000000000;
      settle();

      // counts at 3
      g = empty_group();
      alu(g, 0, 9, 1, 2);
      mv(g, 1, 30, 9);
      mv(g, 2, 31, 9);
      mv(g, 3, 3, 9);
      mv(g, 4, 4, 30);
      serial = send(g);
      e = expect_group(serial, "three mappings of one tag");
      e.eliminated = 10'b0000000110;
      settle();
      g = empty_group();
      mv(g, 0, 2, 9);
      mv(g, 1, 10, 31);
      serial = send(g);
      e = expect_group(serial, "moves on a tag at count 3");
      e.eliminated = 10'b0000000000;
      settle();

      // zero idioms win over the move flag
      g = empty_group();
      zero_op(g, 0, 12);
      g.move[0] = 1'b1;
      mv(g, 1, 13, 12);
      mv(g, 2, 14, 12);
      mv(g, 3, 15, 12);
      serial = send(g);
      e = expect_group(serial, "zero idiom with the move flag and moves from it");
      e.eliminated = 10'b0000001110;
      for (int i = 0; i < 4; i++)
        e.dst[i] = 0;
      settle();

      // mixed traffic
      move_percent = 40;
      register_span = 10;
      stimulus = RANDOM;
      run_cycles(1500);
      drain_and_count();
    endtask

    task test_recovery();
      decoded_group g;
      group_expectation e;
      int ten;
      int first;
      int second;
      int before_first;
      int before_second;
      int serial;
      int group_a;
      int group_b;
      int older;
      int younger;
      int mispredict_edge;
      int holders [$];
      int waiting;
      int behind;
      tag_t original [ARCH_REGS];

      dec_percent = 100;
      ren_percent = 100;
      stimulus = QUEUED;
      sink.resolutions_enabled = 1'b0;
      sink.retire_latency = 1;
      settle();

      // a group of ten branches, mispredicted at every slot from the last
      probe_mapping(before_first, before_second);
      for (int r = 0; r < ARCH_REGS; r++)
        original[r] = probed(before_first, before_second, r);
      g = empty_group();
      for (int i = 0; i < WIDTH; i++)
        branch_op(g, i, (i % 2 == 0) ? i + 1 : 0, i + 2, i + 3);
      ten = send(g);
      wait_popped(ten);
      for (int s = WIDTH - 1; s >= 0; s--) begin
        request_resolution(0, ten, s, 1'b1);
        step();
        g = empty_group();
        branch_op(g, 0, 0, 1, 2);
        for (int i = 1; i < WIDTH; i++)
          alu(g, i, 10 + i, i, 0);
        serial = send(g);
        probe_mapping(first, second);
        for (int j = 0; j < WIDTH; j += 2) begin
          tag_t expected_tag = (j <= s) ? outputs[ten].dst[j] : original[j + 1];
          if (probed(first, second, j + 1) != expected_tag)
            fail($sformatf("after a mispredict at slot %0d x%0d reads %0d, expected %0d", s, j + 1,
                           probed(first, second, j + 1), expected_tag));
        end
      end
      resolve_all_correct();
      settle();

      // two mispredicts in one transfer, on two checkpoints
      g = empty_group();
      alu(g, 0, 3, 1, 2);
      branch_op(g, 4, 0, 3, 1);
      alu(g, 5, 4, 3, 3);
      older = send(g);
      g = empty_group();
      alu(g, 0, 5, 4, 4);
      branch_op(g, 2, 0, 5, 4);
      alu(g, 3, 6, 5, 0);
      younger = send(g);
      wait_popped(younger);
      request_resolution(0, younger, 2, 1'b1);
      request_resolution(1, older, 4, 1'b1);
      step();
      probe_mapping(first, second);
      if (probed(first, second, 4) == outputs[older].dst[5] || probed(first, second, 5) == outputs[younger].dst[0])
        fail("two mispredicts in one transfer: the younger one acted");
      settle();

      // two mispredicts in one transfer, on one checkpoint
      g = empty_group();
      alu(g, 0, 7, 1, 2);
      branch_op(g, 3, 0, 7, 1);
      alu(g, 4, 8, 7, 7);
      branch_op(g, 6, 0, 8, 7);
      alu(g, 7, 9, 8, 0);
      serial = send(g);
      wait_popped(serial);
      request_resolution(0, serial, 6, 1'b1);
      request_resolution(1, serial, 3, 1'b1);
      step();
      probe_mapping(first, second);
      if (probed(first, second, 8) == outputs[serial].dst[4])
        fail("two mispredicts on one checkpoint: the higher slot acted");
      settle();

      // a correct resolution and a mispredict in one transfer
      g = empty_group();
      branch_op(g, 1, 0, 1, 2);
      alu(g, 2, 10, 1, 2);
      branch_op(g, 8, 0, 10, 1);
      alu(g, 9, 11, 10, 0);
      serial = send(g);
      wait_popped(serial);
      request_resolution(0, serial, 1, 1'b0);
      request_resolution(1, serial, 8, 1'b1);
      step();
      settle();
      if (model.busy_checkpoints() != 0)
        fail("bench: a checkpoint is still in use after its last branch resolved");
      g = empty_group();
      branch_op(g, 0, 0, 1, 2);
      serial = send(g);
      e = expect_group(serial, "branch group after every checkpoint was freed");
      e.checkpoint = 0;
      wait_popped(serial);
      request_resolution(0, serial, 0, 1'b0);
      step();
      settle();

      // second branch of a checkpoint left unresolved by a mispredict
      probe_mapping(before_first, before_second);
      for (int r = 0; r < ARCH_REGS; r++)
        original[r] = probed(before_first, before_second, r);
      g = empty_group();
      alu(g, 0, 1, 2, 3);
      alu(g, 1, 2, 1, 3);
      branch_op(g, 2, 3, 1, 2);
      alu(g, 3, 1, 3, 2);
      alu(g, 4, 4, 1, 2);
      alu(g, 5, 5, 4, 4);
      alu(g, 6, 2, 5, 1);
      branch_op(g, 7, 6, 5, 2);
      alu(g, 8, 7, 6, 5);
      alu(g, 9, 3, 7, 7);
      group_a = send(g);
      wait_popped(group_a);
      request_resolution(0, group_a, 7, 1'b1);
      step();
      g = empty_group();
      alu(g, 0, 8, 1, 2);
      branch_op(g, 1, 0, 8, 1);
      alu(g, 2, 1, 8, 8);
      group_b = send(g);
      e = expect_group(group_b, "right-path branch group after a mispredict at slot 7");
      if (outputs.exists(group_a))
        e.checkpoint_not = outputs[group_a].checkpoint;
      wait_popped(group_b);
      request_resolution(0, group_a, 2, 1'b1);
      step();
      probe_mapping(first, second);
      for (int r = 1; r < ARCH_REGS; r++) begin
        tag_t expected_tag = (r >= 1 && r <= 3) ? outputs[group_a].dst[r - 1] : original[r];
        if (probed(first, second, r) != expected_tag)
          fail($sformatf("after the slot 2 mispredict x%0d reads %0d, the state after slot 2 has %0d", r,
                         probed(first, second, r), expected_tag));
      end
      settle();

      // squash marks with the output stalled
      g = empty_group();
      branch_op(g, 0, 0, 1, 2);
      alu(g, 1, 9, 1, 2);
      serial = send(g);
      wait_popped(serial);
      ren_percent = 0;
      begin
        int stalled [$];
        int later [$];
        for (int k = 0; k < 5; k++) begin
          g = empty_group();
          alu(g, 0, 10 + k, 9, 1);
          alu(g, 1, 20 + k, 10 + k, 2);
          stalled.push_back(send(g));
        end
        wait_taken(stalled[4]);
        run_cycles(8);

        // a decode transfer at the mispredict edge and after it
        g = empty_group();
        alu(g, 0, 15, 1, 1);
        stalled.push_back(send(g));
        g = empty_group();
        alu(g, 0, 16, 2, 2);
        g.op_valid[9] = 1'b1;
        later.push_back(send(g));
        request_resolution(0, serial, 0, 1'b1);
        step();
        mispredict_edge = last_forced_edge;
        run_cycles(6);
        ren_percent = 100;
        wait_delivered(later[0]);
        settle();
        foreach (stalled[k]) begin
          bit kept = delivered_at.exists(stalled[k]);
          bit marked = 1'b0;
          if (kept)
            marked = outputs[stalled[k]].squash;
          if (k < 2 && !(kept && marked))
            fail($sformatf("group %0d held at the output during the mispredict was not delivered squashed", stalled[k]));
          if (k >= 2 && taken_at.exists(stalled[k]) && taken_at[stalled[k]] <= mispredict_edge && kept)
            fail($sformatf("group %0d taken at edge %0d before the mispredict at %0d was delivered", stalled[k],
                           taken_at[stalled[k]], mispredict_edge));
        end
        if (taken_at.exists(stalled[5]) && taken_at[stalled[5]] == mispredict_edge)
          $display("recovery: decode transfer at the mispredict edge %0d discarded", mispredict_edge);
        if (!delivered_at.exists(later[0]) || outputs[later[0]].squash)
          fail("the first group taken after the mispredict was lost or marked");
      end

      // squash marks with the output flowing, transfers at t and t+1
      g = empty_group();
      branch_op(g, 0, 0, 1, 2);
      alu(g, 1, 9, 1, 2);
      serial = send(g);
      wait_popped(serial);
      begin
        int flowing [$];
        for (int k = 0; k < 4; k++) begin
          g = empty_group();
          alu(g, 0, 10 + k, 9, 1);
          flowing.push_back(send(g));
        end
        wait_taken(flowing[3]);
        request_resolution(0, serial, 0, 1'b1);
        g = empty_group();
        alu(g, 0, 17, 3, 3);
        flowing.push_back(send(g));
        g = empty_group();
        alu(g, 0, 18, 4, 4);
        flowing.push_back(send(g));
        step();
        mispredict_edge = last_forced_edge;
        settle();
        foreach (flowing[k]) begin
          bit kept = delivered_at.exists(flowing[k]);
          int taken = taken_at.exists(flowing[k]) ? taken_at[flowing[k]] : -1;
          if (taken > mispredict_edge && !kept)
            fail($sformatf("group %0d taken at edge %0d after the mispredict at %0d was lost", flowing[k], taken,
                           mispredict_edge));
          if (kept && taken >= 0) begin
            bit marked = outputs[flowing[k]].squash;
            if (taken <= mispredict_edge && !marked && popped_at[flowing[k]] > mispredict_edge)
              fail($sformatf("group %0d taken at edge %0d left the output unmarked after the mispredict at %0d",
                             flowing[k], taken, mispredict_edge));
            if (marked && taken + 3 > mispredict_edge)
              fail($sformatf("group %0d taken at edge %0d cannot have committed by the mispredict", flowing[k],
                             taken));
          end
        end
        if (!taken_at.exists(flowing[4]) || taken_at[flowing[4]] != mispredict_edge ||
            !taken_at.exists(flowing[5]) || taken_at[flowing[5]] != mispredict_edge + 1)
          fail("bench: the decode transfers did not fall on the mispredict edge and the one after");
      end

      // checkpoints exhausted
      holders.delete();
      for (int k = 0; k < NUM_CHECKPOINTS; k++) begin
        g = empty_group();
        branch_op(g, 0, 0, 1, 2);
        alu(g, 1, 20 + k, 1, 2);
        serial = send(g);
        e = expect_group(serial, $sformatf("branch group %0d of four", k));
        e.checkpoint = k;
        holders.push_back(serial);
      end
      g = empty_group();
      branch_op(g, 5, 0, 3, 4);
      waiting = send(g);
      g = empty_group();
      alu(g, 0, 25, 1, 2);
      behind = send(g);
      wait_popped(holders[NUM_CHECKPOINTS - 1]);
      run_cycles(12);
      if (delivered_at.exists(waiting))
        fail("a branch group was delivered with every checkpoint in use");
      request_resolution(0, holders[2], 0, 1'b0);
      e = expect_group(waiting, "branch group waiting for a checkpoint");
      e.checkpoint = 2;
      e.head_cycle = cycle + 1 + 3;
      step();
      wait_delivered(behind);

      // random branches, resolved in any order
      sink.resolutions_enabled = 1'b1;
      sink.resolve_delay = 8;
      sink.mispredict_percent = 25;
      branch_percent = 20;
      dec_percent = 90;
      ren_percent = 80;
      stimulus = RANDOM;
      run_cycles(1500);
      drain_and_count();
    endtask

    task test_tags();
      decoded_group g;
      group_expectation e;
      int serial;
      int free_now;
      int waiting;
      int release_edge;
      int transfer_edge;
      int chain [4];
      tag_t common_tag;
      tag_t fresh;
      bit seen;

      dec_percent = 100;
      ren_percent = 100;
      stimulus = QUEUED;
      sink.resolutions_enabled = 1'b1;
      sink.resolve_delay = 0;
      sink.retire_latency = 1;
      settle();

      // the free list run dry, then ten tags back in one cycle
      sink.releases_enabled = 1'b0;
      free_now = model.free_tags();
      for (int k = 0; k < free_now / WIDTH; k++) begin
        g = empty_group();
        for (int i = 0; i < WIDTH; i++)
          alu(g, i, 1 + (k * WIDTH + i) % (ARCH_REGS - 1), 0, i + 1);
        void'(send(g));
      end
      if (free_now % WIDTH != 0) begin
        g = empty_group();
        for (int i = 0; i < free_now % WIDTH; i++)
          alu(g, i, 1 + i, 2, 3);
        void'(send(g));
      end
      g = empty_group();
      for (int i = 0; i < WIDTH; i++)
        alu(g, i, 11 + i, 1, 2);
      waiting = send(g);
      wait_taken(waiting);
      run_cycles(15);
      if (delivered_at.exists(waiting))
        fail("a group allocated ten tags with the free list empty");
      if (model.free_tags() != 0)
        fail($sformatf("bench: %0d tags still free after the run-dry groups", model.free_tags()));
      if (sink.release_queue.size() < WIDTH)
        fail("bench: fewer than ten tags waiting to be released");
      if (model.shortest_list(cycle + 1) != 0)
        fail($sformatf("bench: %0d tags on the list after the run-dry groups", model.shortest_list(cycle + 1)));
      for (int k = 0; k < WIDTH; k++)
        forced_release_tags.push_back(sink.release_queue.pop_front());
      forced_release_cycle = cycle + 1;
      release_edge = forced_release_cycle;
      e = expect_group(waiting, "ten allocations after ten releases");
      e.head_cycle = release_edge + 3;
      step();
      wait_delivered(waiting);

      // ten tags back in each of four cycles, one waiting group for each
      for (int k = 0; k < 4; k++) begin
        g = empty_group();
        for (int i = 0; i < WIDTH; i++)
          alu(g, i, 1 + (3 * k + i) % (ARCH_REGS - 1), 0, i + 1);
        chain[k] = send(g);
      end
      wait_taken(chain[3]);
      run_cycles(8);
      if (delivered_at.exists(chain[0]))
        fail("a group allocated ten tags with the free list empty");
      if (sink.release_queue.size() < 4 * WIDTH)
        fail("bench: fewer than forty tags waiting to be released");
      release_edge = cycle + 1;
      for (int k = 0; k < 4; k++) begin
        e = expect_group(chain[k], $sformatf("ten allocations after the releases at edge %0d", release_edge + k));
        e.head_cycle = release_edge + k + 3;
        for (int j = 0; j < WIDTH; j++)
          forced_release_tags.push_back(sink.release_queue.pop_front());
        forced_release_cycle = cycle + 1;
        step();
      end
      wait_delivered(chain[3]);
      sink.releases_enabled = 1'b1;
      stimulus = RANDOM;
      move_percent = 10;
      run_cycles(150);
      stimulus = QUEUED;
      settle();

      // one tag released three times in one cycle
      g = empty_group();
      alu(g, 0, 5, 1, 2);
      mv(g, 1, 6, 5);
      mv(g, 2, 7, 5);
      serial = send(g);
      settle();
      common_tag = outputs[serial].dst[0];
      sink.releases_enabled = 1'b0;
      g = empty_group();
      alu(g, 0, 5, 1, 2);
      alu(g, 1, 6, 1, 2);
      alu(g, 2, 7, 1, 2);
      void'(send(g));
      settle();
      run_cycles(3);
      for (int k = sink.release_queue.size() - 1; k >= 0; k--)
        if (sink.release_queue[k] == common_tag)
          sink.release_queue.delete(k);
      forced_release_tags.push_back(common_tag);
      forced_release_tags.push_back(tag_t'(0));
      forced_release_tags.push_back(common_tag);
      forced_release_tags.push_back(common_tag);
      forced_release_cycle = cycle + 1;
      step();
      seen = 1'b0;
      while (!seen && model.free_tags() >= WIDTH) begin
        g = empty_group();
        for (int i = 0; i < WIDTH; i++)
          alu(g, i, 11 + i, 1, 2);
        serial = send(g);
        wait_delivered(serial);
        for (int i = 0; i < WIDTH; i++)
          if (outputs[serial].dst[i] == common_tag)
            seen = 1'b1;
      end
      if (!seen)
        fail($sformatf("tag %0d released three times in one cycle did not come back", common_tag));
      sink.releases_enabled = 1'b1;
      settle();

      // a release and an elimination on one tag at one edge
      g = empty_group();
      alu(g, 0, 20, 1, 2);
      serial = send(g);
      settle();
      run_cycles(4);
      fresh = outputs[serial].dst[0];
      g = empty_group();
      mv(g, 0, 21, 20);
      alu(g, 1, 20, 3, 4);
      serial = send(g);
      e = expect_group(serial, "elimination onto a tag released at its commit edge");
      e.eliminated = 10'b0000000001;
      wait_taken(serial);
      transfer_edge = taken_at[serial];
      e.head_cycle = transfer_edge + 4;
      forced_release_tags.push_back(fresh);
      forced_release_cycle = transfer_edge + 3;
      sink.skip_release[fresh]++;
      while (cycle < forced_release_cycle)
        step();
      for (int k = 0; k < 4; k++) begin
        g = empty_group();
        for (int i = 0; i < WIDTH; i++)
          alu(g, i, 1 + i, 11, 12);
        void'(send(g));
      end
      settle();

      // Ten moves eliminated onto ten tags at count 1, each tag released at
      // the commit edge. Ten rotations of the release lanes pair every lane
      // with every slot.
      for (int k = 0; k < WIDTH; k++) begin
        tag_t roots [WIDTH];
        g = empty_group();
        for (int i = 0; i < WIDTH; i++)
          alu(g, i, 1 + i, 0, 0);
        serial = send(g);
        settle();
        for (int i = 0; i < WIDTH; i++)
          roots[i] = outputs[serial].dst[i];
        g = empty_group();
        for (int i = 0; i < WIDTH; i++)
          mv(g, i, 11 + i, 1 + i);
        serial = send(g);
        e = expect_group(serial, $sformatf("ten eliminations with their tags released %0d lanes on", k));
        e.eliminated = 10'b1111111111;
        wait_taken(serial);
        transfer_edge = taken_at[serial];
        e.head_cycle = transfer_edge + 4;
        for (int l = 0; l < WIDTH; l++) begin
          forced_release_tags.push_back(roots[(l + WIDTH - k) % WIDTH]);
          sink.skip_release[roots[(l + WIDTH - k) % WIDTH]]++;
        end
        forced_release_cycle = transfer_edge + 3;
        while (cycle < forced_release_cycle)
          step();
      end
      g = empty_group();
      for (int i = 0; i < WIDTH; i++)
        alu(g, i, 1 + i, 0, 0);
      void'(send(g));
      settle();

      // A core reset with every tag allocated, so that no free tag is left in
      // the picker's view. The reset alone must bring back the segment ranks.
      sink.releases_enabled = 1'b0;
      hold_free_at(0);
      core_reset_left = 1;
      step();
      sink.releases_enabled = 1'b1;
      for (int k = 0; k < (NUM_PREGS - ARCH_REGS) / WIDTH + 1; k++)
        void'(send(writing_group(WIDTH)));
      settle();

      // mixed traffic with the free list kept short
      stimulus = RANDOM;
      move_percent = 15;
      dec_percent = 90;
      ren_percent = 85;
      sink.retire_latency = 12;
      sink.lane_percent = 60;
      run_cycles(1500);
      drain_and_count();
    endtask

    // Allocate or release until exactly target tags are free. The consumer
    // keeps its releases queued meanwhile, and they are sent from here.
    task hold_free_at(int target);
      wait_idle();
      run_cycles(6);
      while (model.free_tags() < target) begin
        int missing = target - model.free_tags();
        if (sink.release_queue.size() == 0) begin
          fail($sformatf("bench: %0d tags free and none left to release", model.free_tags()));
          finish_run();
        end
        for (int k = 0; k < WIDTH && k < missing && sink.release_queue.size() > 0; k++)
          forced_release_tags.push_back(sink.release_queue.pop_front());
        forced_release_cycle = cycle + 1;
        run_cycles(6);
      end
      while (model.free_tags() > target) begin
        int surplus = model.free_tags() - target;
        int serial = send(writing_group(surplus < WIDTH ? surplus : WIDTH));
        wait_delivered(serial);
        run_cycles(3);
      end
      run_cycles(6);
    endtask

    function void release_queued(int lanes);
      for (int k = 0; k < lanes && sink.release_queue.size() > 0; k++)
        forced_release_tags.push_back(sink.release_queue.pop_front());
      forced_release_cycle = cycle + 1;
    endfunction

    task test_list();
      decoded_group g;
      group_expectation e;
      int serial;
      int taken;
      tag_t tag;
      tag_t free_tags [$];

      dec_percent = 100;
      ren_percent = 100;
      stimulus = QUEUED;
      sink.resolutions_enabled = 1'b1;
      sink.resolve_delay = 0;
      sink.retire_latency = 1;
      settle();

      // every free tag released once more, two of them in several lanes
      for (int t = 1; t < NUM_PREGS; t++)
        if (model.count[t] == 0)
          free_tags.push_back(tag_t'(t));
      for (int k = 0; k < 3; k++)
        forced_release_tags.push_back(free_tags[0]);
      for (int k = 0; k < 2; k++)
        forced_release_tags.push_back(free_tags[$]);
      while (forced_release_tags.size() > 0 || free_tags.size() > 0) begin
        while (forced_release_tags.size() < WIDTH && free_tags.size() > 0)
          forced_release_tags.push_back(free_tags.pop_front());
        foreach (forced_release_tags[k])
          model.allow_beyond_count(forced_release_tags[k]);
        forced_release_cycle = cycle + 1;
        step();
      end
      run_cycles(6);

      // The list holds the twenty highest tags when every tag below them
      // comes back at once. Groups of ten then take them while the segment
      // counts below the list fall through 64.
      sink.releases_enabled = 1'b0;
      hold_free_at(LIST_ENTRIES);
      while (sink.release_queue.size() > 0) begin
        release_queued(WIDTH);
        step();
      end
      run_cycles(6);
      for (int k = 0; k < (NUM_PREGS - ARCH_REGS) / WIDTH - 1; k++)
        void'(send(writing_group(WIDTH)));
      settle();

      // a retired tag released in two lanes is freed once
      serial = send(writing_group(WIDTH / 2));
      wait_delivered(serial);
      run_cycles(4);
      for (int k = 0; k < WIDTH / 2; k++) begin
        tag = sink.release_queue.pop_front();
        forced_release_tags.push_back(tag);
        forced_release_tags.push_back(tag);
        model.allow_beyond_count(tag);
      end
      forced_release_cycle = cycle + 1;
      step();
      run_cycles(6);

      // A group of m runs the list down to m or m + 1 tags. Ten tags
      // released one edge after its transfer reach the list behind them at
      // the edge before its commit. Released at the commit edge instead,
      // they find the list down to zero or one entry.
      for (int m = 1; m <= WIDTH; m++)
        for (int spare = 0; spare < 2; spare++)
          for (int late = 0; late < 2; late++) begin
            hold_free_at(m + spare);
            if (sink.release_queue.size() < WIDTH)
              fail("bench: fewer than ten tags waiting to be released");
            serial = send(writing_group(m));
            wait_taken(serial);
            taken = taken_at[serial];
            e = expect_group(serial, $sformatf("%0d allocations from a list of %0d", m, m + spare));
            e.head_cycle = taken + 4;
            release_queued(WIDTH);
            forced_release_cycle = taken + 1 + 2 * late;
            wait_delivered(serial);
            while (cycle < forced_release_cycle)
              step();
          end
      sink.releases_enabled = 1'b1;
      settle();

      // one-cycle core resets one to three edges after ten tags are released
      for (int d = 1; d <= 3; d++) begin
        core_reset_left = 2;
        run_cycles(4);
        settle();
        sink.releases_enabled = 1'b0;
        g = empty_group();
        for (int i = 0; i < WIDTH; i++)
          alu(g, i, 1 + i, 0, 0);
        serial = send(g);
        wait_delivered(serial);
        run_cycles(4);
        release_queued(WIDTH);
        step();
        run_cycles(d - 1);
        core_reset_left = 1;
        step();
        sink.releases_enabled = 1'b1;
        for (int k = 0; k < (NUM_PREGS - ARCH_REGS) / WIDTH + 1; k++)
          void'(send(writing_group(WIDTH)));
        settle();
      end

      // mixed traffic
      stimulus = RANDOM;
      move_percent = 20;
      sink.retire_latency = 4;
      run_cycles(800);
      drain_and_count();
    endtask

    // Ten-op groups with the pool held at ten free tags. Each cycle that
    // starts with ten tags free must commit a group of ten.
    task test_ten_free();
      int ops = 0;
      int counted = 0;
      int missed = 0;
      int first_miss = -1;
      int low = NUM_PREGS;
      int high = 0;

      dec_percent = 100;
      ren_percent = 100;
      bus_percent = 100;
      sink.retire_latency = 2;
      sink.resolve_delay = 0;
      sink.mispredict_percent = 0;
      sink.releases_enabled = 1'b0;
      stimulus = WORKLOAD;
      workload_phase = 2;
      floor_reset();
      floor_tracking = 1'b1;
      run_cycles(60);

      floor_window = 1'b1;
      run_cycles(400);
      floor_window = 1'b0;
      run_cycles(2);

      foreach (floor_window_cycles[i]) begin
        int c = floor_window_cycles[i];
        int free_then = floor_free_at[c];
        if (free_then < low)
          low = free_then;
        if (free_then > high)
          high = free_then;
        if (free_then >= WIDTH) begin
          int done = floor_committed.exists(c) ? floor_committed[c] : 0;
          counted++;
          ops += done;
          if (done != WIDTH) begin
            missed++;
            if (first_miss < 0)
              first_miss = c;
          end
        end
      end
      $display("ten_free: window of %0d cycles from cycle %0d, %0d started with at least %0d tags free",
               floor_window_cycles.size(), floor_window_cycles[0], counted, WIDTH);
      $display("ten_free: free tags at the start of a window cycle, %0d to %0d", low, high);
      $display("ten_free: %0d ops committed in those cycles, %0d of them without a group of ten", ops, missed);
      $display("FIGURE ops_per_cycle_ten_free %0.2f", counted > 0 ? real'(ops) / real'(counted) : 0.0);
      if (missed > 0)
        fail($sformatf("%0d cycles started with at least %0d tags free and committed no group of ten, the first %0d",
                       missed, WIDTH, first_miss));
      if (low < WIDTH)
        fail($sformatf("bench: the pool fell to %0d free tags in the window", low));
      if (high > 3 * WIDTH)
        fail($sformatf("bench: the pool rose to %0d free tags in the window", high));

      floor_tracking = 1'b0;
      sink.releases_enabled = 1'b1;
      drain_and_count();
    endtask

    function new(string name, int run_seed, int error_limit);
      test_name = name;
      seed = run_seed;
      max_errors = error_limit;
      cycle_limit = 20000;
      core_reset_left = 0;
      bus_reset_left = 0;
      finished = 1'b0;
      trace = 1'b0;

      random = new(seed);
      scan_random = new(seed + 7919);
      sink = new(random);
      model = new();

      cycle = 0;
      error_count = 0;
      stop_requested = 1'b0;
      ready_history.push_back(1'b0);
      decode_ready_history.push_back(1'b0);
      previous_dec_ready = 1'b0;
      previous_transfer = 1'b0;
      last_reset_edge = 0;
      previous_in_reset = 1'b1;
      offering = 1'b0;
      next_serial = 0;
      dec_percent = 100;
      stimulus = QUEUED;
      move_percent = 25;
      zero_percent = 8;
      branch_percent = 10;
      x0_percent = 12;
      partial_percent = 10;
      empty_percent = 1;
      register_span = ARCH_REGS - 1;
      config_toggle_percent = 0;
      elim_setting = 1'b1;
      zero_setting = 1'b1;
      workload_phase = 0;
      workload_count = 0;
      ren_percent = 100;
      head_valid = 1'b0;
      previous_head_first_cycle = 0;
      window_open = 1'b0;
      last_mispredict_edge = -100;
      chain_mispredicts = 1'b0;
      for (int l = 0; l < RECOVERY_LANES; l++) begin
        force_valid[l] = 1'b0;
        lane_valid[l] = 1'b0;
      end
      last_forced_edge = -1;
      forced_release_cycle = -1;
      hold_valid_in_reset = 1'b0;
      bus_force_cycle = -1;
      scan_path = SCAN_PROBING;
      scan_shift = 1'b0;
      scan_checks = 0;
      test_mode = 1'b0;
      scan_en = 1'b0;
      scan_in = '0;
      scan_out_high = '0;
      write_register = 1;
      bus_percent = 70;
      bus_expect_valid = 1'b0;
      bus_known = 1'b0;
      bus_words = 0;
      groups_delivered = 0;
      discarded_groups = 0;
      squashed_groups = 0;
      latency_checks = 0;
      bus_reset_cycles = 0;
      core_reset_cycles = 0;
      window_counting = 1'b0;
      window_ops = 0;
      window_cycles = 0;
      lowest_free = NUM_PREGS;
      full_list_check = 1'b0;
      scarce_check = 1'b0;
      scarce_ops = 0;
      scarce_cycles = 0;
      scarce_waits = 0;
      scarce_samples = 0;
      scarce_free_sum = 0;
      scarce_free_low = NUM_PREGS;
      scarce_free_high = 0;
      floor_tracking = 1'b0;
      floor_window = 1'b0;

      rst_n = 1'b0;
      bus_rst_n = 1'b0;
      cfg_elim_en = 1'b1;
      cfg_zero_en = 1'b1;
      dec_valid = 1'b0;
      ren_ready = 1'b0;
      rel_valid = '0;
      rel_tag = '0;
      br_valid = '0;
      br_mispredict = '0;
      br_checkpoint = '0;
      br_slot = '0;
      bus_in_valid = 1'b0;
      bus_in_data = '0;
      bus_in_ctrl = '0;
      drive_noise();

    endfunction

    task run_test();
      case (test_name)
        "random": test_random();
        "config": test_config();
        "workload": test_workload();
        "reset": test_reset();
        "review": test_review();
        "recovery": test_recovery();
        "tags": test_tags();
        "list": test_list();
        "ten_free": test_ten_free();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

    // A second test may follow in the same run, after a core reset that
    // takes back every tag the drain left allocated.
    task run();
      string next_test;
      probe_scan();
      run_cycles(6);
      run_test();
      if ($value$plusargs("then=%s", next_test)) begin
        send_queue.delete();
        offering = 1'b0;
        core_reset_left = 4;
        run_cycles(6);
        sink.retire_enabled = 1'b1;
        sink.releases_enabled = 1'b1;
        test_name = next_test;
        run_test();
      end
      finish_run();
    endtask
  endclass

endpackage
