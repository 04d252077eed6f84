module rename_tile
  import rename_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic bus_rst_n,
  input  logic cfg_elim_en,
  input  logic cfg_zero_en,
  // verilator lint_off UNUSEDSIGNAL
  // test_mode only selects the tile clock at the stripe
  input  logic test_mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic dec_valid,
  output logic dec_ready,
  input  logic [WIDTH-1:0] dec_op_valid,
  input  logic [WIDTH-1:0] dec_move,
  input  logic [WIDTH-1:0] dec_zero,
  input  logic [WIDTH-1:0] dec_branch,
  input  logic [WIDTH*REG_BITS-1:0] dec_rs1,
  input  logic [WIDTH*REG_BITS-1:0] dec_rs2,
  input  logic [WIDTH*REG_BITS-1:0] dec_rd,
  output logic ren_valid,
  input  logic ren_ready,
  output logic [WIDTH-1:0] ren_op_valid,
  output logic [WIDTH-1:0] ren_eliminated,
  output logic [WIDTH*TAG_BITS-1:0] ren_src1,
  output logic [WIDTH*TAG_BITS-1:0] ren_src2,
  output logic [WIDTH*TAG_BITS-1:0] ren_dst,
  output logic [WIDTH*TAG_BITS-1:0] ren_prev,
  output logic [CHECKPOINT_BITS-1:0] ren_checkpoint,
  output logic ren_squash,
  input  logic [WIDTH-1:0] rel_valid,
  input  logic [WIDTH*TAG_BITS-1:0] rel_tag,
  output logic rel_ready,
  input  logic [RECOVERY_LANES-1:0] br_valid,
  input  logic [RECOVERY_LANES-1:0] br_mispredict,
  input  logic [RECOVERY_LANES*CHECKPOINT_BITS-1:0] br_checkpoint,
  input  logic [RECOVERY_LANES*SLOT_BITS-1:0] br_slot,
  output logic br_ready,
  input  logic [BUS_DATA_BITS-1:0] bus_in_data,
  input  logic [BUS_CTRL_BITS-1:0] bus_in_ctrl,
  input  logic bus_in_valid,
  output logic [BUS_DATA_BITS-1:0] bus_out_data,
  output logic [BUS_CTRL_BITS-1:0] bus_out_ctrl,
  output logic bus_out_valid
);

  localparam int OUTPUT_BITS = 2 * WIDTH + 4 * WIDTH * TAG_BITS + CHECKPOINT_BITS;

  logic restore;
  logic restore_write;
  logic advance;
  logic commit;

  // D stage
  logic d_valid;
  logic [WIDTH-1:0] d_op_valid;
  logic [WIDTH-1:0] d_move;
  logic [WIDTH-1:0] d_zero;
  logic [WIDTH-1:0] d_branch;
  logic [WIDTH-1:0][2:0][REG_BITS-1:0] d_register;
  logic d_elim_en;
  logic d_zero_en;

  rename_capture u_capture (
    .clk(clk),
    .rst_n(rst_n),
    .flush(restore),
    .advance(advance),
    .cfg_elim_en(cfg_elim_en),
    .cfg_zero_en(cfg_zero_en),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_op_valid(dec_op_valid),
    .dec_move(dec_move),
    .dec_zero(dec_zero),
    .dec_branch(dec_branch),
    .dec_rs1(dec_rs1),
    .dec_rs2(dec_rs2),
    .dec_rd(dec_rd),
    .d_valid(d_valid),
    .d_op_valid(d_op_valid),
    .d_move(d_move),
    .d_zero(d_zero),
    .d_branch(d_branch),
    .d_register(d_register),
    .d_elim_en(d_elim_en),
    .d_zero_en(d_zero_en)
  );

  // C stage
  logic c_valid;
  logic [WIDTH-1:0] c_op_valid;
  logic [WIDTH-1:0] c_has_dest;
  logic [WIDTH-1:0] c_allocating;
  logic [WIDTH-1:0] c_elim_possible;
  logic [WIDTH-1:0] c_last_writer;
  logic [WIDTH-1:0] c_branch;
  logic c_has_branch;
  logic [3:0] c_possible_count;
  logic [WIDTH-1:0][2:0][REG_BITS-1:0] c_register;
  logic [WIDTH-1:0][2:0][WIDTH-1:0] c_group_select;
  logic [WIDTH-1:0][2:0][WIDTH-1:0] c_previous_select;
  logic [WIDTH-1:0][2:0] c_table_select;
  logic [WIDTH-1:0] c_zero_active;
  logic [WIDTH-1:0] c_is_move;
  logic [WIDTH-1:0][WIDTH-1:0] c_chain_end;

  rename_compare u_compare (
    .clk(clk),
    .rst_n(rst_n),
    .flush(restore),
    .advance(advance),
    .d_valid(d_valid),
    .d_op_valid(d_op_valid),
    .d_move(d_move),
    .d_zero(d_zero),
    .d_branch(d_branch),
    .d_register(d_register),
    .d_elim_en(d_elim_en),
    .d_zero_en(d_zero_en),
    .c_valid(c_valid),
    .c_op_valid(c_op_valid),
    .c_has_dest(c_has_dest),
    .c_allocating(c_allocating),
    .c_elim_possible(c_elim_possible),
    .c_last_writer(c_last_writer),
    .c_branch(c_branch),
    .c_has_branch(c_has_branch),
    .c_possible_count(c_possible_count),
    .c_register(c_register),
    .c_group_select(c_group_select),
    .c_previous_select(c_previous_select),
    .c_table_select(c_table_select),
    .c_zero_active(c_zero_active),
    .c_is_move(c_is_move),
    .c_chain_end(c_chain_end)
  );

  // alias table
  logic [WIDTH-1:0][2:0][TAG_BITS-1:0] table_tag;
  logic [ARCH_REGS-1:1][TAG_BITS-1:0] table_entry;
  logic [ARCH_REGS-1:1][TAG_BITS-1:0] restore_tag;
  logic [WIDTH-1:0] r_last_writer;
  logic [WIDTH-1:0][REG_BITS-1:0] r_dest_register;
  logic [WIDTH-1:0][TAG_BITS-1:0] op_tag;

  rename_alias_table u_alias_table (
    .clk(clk),
    .rst_n(rst_n),
    .read_register(c_register),
    .read_tag(table_tag),
    .commit(commit),
    .write_valid(r_last_writer),
    .write_register(r_dest_register),
    .write_tag(op_tag),
    .restore_write(restore_write),
    .restore_tag(restore_tag),
    .entry(table_entry)
  );

  // sharing counts and free list
  logic [WIDTH-1:0] op_alloc;
  logic [WIDTH-1:0] op_elim;
  logic [3:0] alloc_count;
  // verilator lint_off UNUSEDSIGNAL
  // only the upper count bit is read, because a tag with a count of 2 or 3 takes no elimination
  logic [NUM_PREGS*COUNT_BITS-1:0] counts;
  // verilator lint_on UNUSEDSIGNAL
  logic [NUM_PREGS-1:0] count_high;
  logic [WIDTH*TAG_BITS-1:0] released_tags;
  logic [3:0] released_count;
  logic [LIST_ENTRIES*TAG_BITS-1:0] list_tags;
  logic [4:0] list_count;

  rename_share_count u_share_count (
    .clk(clk),
    .rst_n(rst_n),
    .commit(commit),
    .op_alloc(op_alloc),
    .op_elim(op_elim),
    .op_tag(op_tag),
    .rel_valid(rel_valid),
    .rel_tag(rel_tag),
    .rel_ready(rel_ready),
    .counts(counts),
    .released_tags(released_tags),
    .released_count(released_count)
  );

  always_comb begin
    for (int t = 0; t < NUM_PREGS; t++) begin
      count_high[t] = counts[COUNT_BITS * t + 1];
    end
  end

  rename_free_list u_free_list (
    .clk(clk),
    .rst_n(rst_n),
    .commit(commit),
    .alloc_count(alloc_count),
    .released_tags(released_tags),
    .released_count(released_count),
    .list_tags(list_tags),
    .list_count(list_count)
  );

  // R stage
  logic last_commit;
  logic [WIDTH-1:0][TAG_BITS-1:0] previous_tag;
  logic [WIDTH-1:0] previous_eliminated;
  logic r_valid;
  logic [WIDTH-1:0] r_op_valid;
  logic [WIDTH-1:0] r_has_dest;
  logic [WIDTH-1:0] r_allocating;
  logic [WIDTH-1:0] r_elim_possible;
  logic [WIDTH-1:0] r_branch;
  logic r_has_branch;
  logic [3:0] r_possible_count;
  logic [WIDTH-1:0] r_entry_source;
  logic [WIDTH-1:0][2:0][WIDTH-1:0] r_group_select;
  logic [WIDTH-1:0][2:0][WIDTH-1:0] r_previous_select;
  logic [WIDTH-1:0][2:0][TAG_BITS-1:0] r_table_tag;
  logic [WIDTH-1:0][WIDTH-1:0] r_root_allocating;
  logic [WIDTH-1:0][WIDTH-1:0] r_root_previous;
  logic [WIDTH-1:0][TAG_BITS-1:0] r_root_table_tag;
  logic [WIDTH-1:0] r_unlimited;
  logic [WIDTH-1:0] r_root_fresh;
  logic [WIDTH-1:0] r_table_eligible;
  logic [WIDTH-1:0][WIDTH-1:0] r_table_match;
  logic [WIDTH-1:0] r_rank_low;

  rename_read u_read (
    .clk(clk),
    .rst_n(rst_n),
    .flush(restore),
    .advance(advance),
    .c_valid(c_valid),
    .c_op_valid(c_op_valid),
    .c_has_dest(c_has_dest),
    .c_allocating(c_allocating),
    .c_elim_possible(c_elim_possible),
    .c_last_writer(c_last_writer),
    .c_branch(c_branch),
    .c_has_branch(c_has_branch),
    .c_possible_count(c_possible_count),
    .c_register(c_register),
    .c_group_select(c_group_select),
    .c_previous_select(c_previous_select),
    .c_table_select(c_table_select),
    .c_zero_active(c_zero_active),
    .c_is_move(c_is_move),
    .c_chain_end(c_chain_end),
    .table_tag(table_tag),
    .count_high(count_high),
    .last_commit(last_commit),
    .previous_tag(previous_tag),
    .previous_eliminated(previous_eliminated),
    .r_valid(r_valid),
    .r_op_valid(r_op_valid),
    .r_has_dest(r_has_dest),
    .r_allocating(r_allocating),
    .r_elim_possible(r_elim_possible),
    .r_last_writer(r_last_writer),
    .r_branch(r_branch),
    .r_has_branch(r_has_branch),
    .r_possible_count(r_possible_count),
    .r_dest_register(r_dest_register),
    .r_entry_source(r_entry_source),
    .r_group_select(r_group_select),
    .r_previous_select(r_previous_select),
    .r_table_tag(r_table_tag),
    .r_root_allocating(r_root_allocating),
    .r_root_previous(r_root_previous),
    .r_root_table_tag(r_root_table_tag),
    .r_unlimited(r_unlimited),
    .r_root_fresh(r_root_fresh),
    .r_table_eligible(r_table_eligible),
    .r_table_match(r_table_match),
    .r_rank_low(r_rank_low)
  );

  // A stage
  logic output_full;
  logic checkpoint_available;
  logic [CHECKPOINT_BITS-1:0] checkpoint_free;
  logic checkpoint_take;
  logic [CHECKPOINT_BITS-1:0] checkpoint;
  logic [WIDTH-1:0][TAG_BITS-1:0] source1_tag;
  logic [WIDTH-1:0][TAG_BITS-1:0] source2_tag;
  logic [WIDTH-1:0][TAG_BITS-1:0] previous_dest_tag;

  rename_allocate u_allocate (
    .clk(clk),
    .rst_n(rst_n),
    .restore(restore),
    .r_valid(r_valid),
    .r_has_dest(r_has_dest),
    .r_allocating(r_allocating),
    .r_elim_possible(r_elim_possible),
    .r_has_branch(r_has_branch),
    .r_possible_count(r_possible_count),
    .r_entry_source(r_entry_source),
    .r_group_select(r_group_select),
    .r_previous_select(r_previous_select),
    .r_table_tag(r_table_tag),
    .r_root_allocating(r_root_allocating),
    .r_root_previous(r_root_previous),
    .r_root_table_tag(r_root_table_tag),
    .r_unlimited(r_unlimited),
    .r_root_fresh(r_root_fresh),
    .r_table_eligible(r_table_eligible),
    .r_table_match(r_table_match),
    .r_rank_low(r_rank_low),
    .list_tags(list_tags),
    .list_count(list_count),
    .output_full(output_full),
    .checkpoint_available(checkpoint_available),
    .checkpoint_free(checkpoint_free),
    .commit(commit),
    .advance(advance),
    .alloc_count(alloc_count),
    .op_alloc(op_alloc),
    .op_elim(op_elim),
    .op_tag(op_tag),
    .source1_tag(source1_tag),
    .source2_tag(source2_tag),
    .previous_dest_tag(previous_dest_tag),
    .checkpoint(checkpoint),
    .checkpoint_take(checkpoint_take),
    .last_commit(last_commit),
    .previous_tag(previous_tag),
    .previous_eliminated(previous_eliminated)
  );

  // checkpoints and recovery
  rename_checkpoint u_checkpoint (
    .clk(clk),
    .rst_n(rst_n),
    .br_valid(br_valid),
    .br_mispredict(br_mispredict),
    .br_checkpoint(br_checkpoint),
    .br_slot(br_slot),
    .br_ready(br_ready),
    .take(checkpoint_take),
    .take_mask(r_branch),
    .snapshot(table_entry),
    .write_valid(r_has_dest),
    .write_register(r_dest_register),
    .write_tag(op_tag),
    .available(checkpoint_available),
    .free_index(checkpoint_free),
    .restore(restore),
    .restore_write(restore_write),
    .restore_tag(restore_tag)
  );

  // output storage
  logic squash;
  logic [OUTPUT_BITS-1:0] output_data;
  logic [OUTPUT_BITS-1:0] ren_data;

  assign squash = br_ready & ((br_valid & br_mispredict) != '0);
  assign output_data = {checkpoint, previous_dest_tag, op_tag, source2_tag, source1_tag, op_elim, r_op_valid};

  rename_output #(
    .DATA_BITS(OUTPUT_BITS)
  ) u_output (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(commit),
    .load_data(output_data),
    .squash(squash),
    .ren_ready(ren_ready),
    .ren_valid(ren_valid),
    .ren_data(ren_data),
    .ren_squash(ren_squash),
    .full(output_full)
  );

  assign {ren_checkpoint, ren_prev, ren_dst, ren_src2, ren_src1, ren_eliminated, ren_op_valid} = ren_data;

  // spine bus
  rename_bus_stage u_bus_stage (
    .clk(clk),
    .bus_rst_n(bus_rst_n),
    .scan_en(scan_en),
    .bus_in_data(bus_in_data),
    .bus_in_ctrl(bus_in_ctrl),
    .bus_in_valid(bus_in_valid),
    .bus_out_data(bus_out_data),
    .bus_out_ctrl(bus_out_ctrl),
    .bus_out_valid(bus_out_valid)
  );

  // chains are stitched after placement, each ending in its lockup latch
  for (genvar j = 0; j < SCAN_CHAINS; j++) begin : g_lockup
    rename_lockup_latch u_lockup (
      .clk(clk),
      .d(scan_in[j]),
      .q(scan_out[j])
    );
  end

  // checks
`ifndef SYNTHESIS
  // the checks wait for a first reset, because from a random start the
  // stripe's reset synchronizer can hold rst_n high for the first edges.
  bit reset_seen = 1'b0;
  always @(posedge clk) if (rst_n == 1'b0) reset_seen <= 1'b1;

  // The checks read the values sampled before each edge, as the properties
  // do: a disable condition would read rst_n and the registers after the
  // edge has updated them. The first cycle after reset, with the start flag
  // set, is left out, since the list is empty in it by design.
  logic checks_on;
  assign checks_on = rst_n === 1'b1 && reset_seen && !u_free_list.start_q;

  // A tag is free while its count is 0 and no committed group has taken it.
  // Every free tag is in exactly one of the list, the picker's view and
  // freed_q, and at least ten free tags mean at least ten list entries.
  logic [NUM_PREGS-1:0] free_tags;
  logic [NUM_PREGS-1:0] listed;
  logic [NUM_PREGS-1:0] viewed;
  logic [NUM_PREGS-1:0] waiting;
  logic [NUM_PREGS-1:0] overlap;

  always_comb begin
    listed = '0;
    for (int j = 0; j < LIST_ENTRIES; j++) begin
      if (5'(j) < list_count) begin
        listed[list_tags[j*TAG_BITS +: TAG_BITS]] = 1'b1;
      end
    end
    viewed = u_free_list.view;
    waiting = u_free_list.freed_q;
    for (int t = 0; t < NUM_PREGS; t++) begin
      free_tags[t] = t != 0 && counts[t*COUNT_BITS +: COUNT_BITS] == '0 && !u_share_count.allocated[t];
    end
    overlap = (listed & viewed) | (listed & waiting) | (viewed & waiting);
  end

  assert property (@(posedge clk) checks_on |-> overlap == '0 && free_tags == (listed | viewed | waiting));
  assert property (@(posedge clk) checks_on && $countones(free_tags) >= WIDTH |-> list_count >= 5'(WIDTH));
`endif

endmodule
