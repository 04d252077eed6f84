module rename_allocate
  import rename_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic restore,
  input  logic r_valid,
  input  logic [WIDTH-1:0] r_has_dest,
  input  logic [WIDTH-1:0] r_allocating,
  input  logic [WIDTH-1:0] r_elim_possible,
  input  logic r_has_branch,
  input  logic [3:0] r_possible_count,
  input  logic [WIDTH-1:0] r_entry_source,
  input  logic [WIDTH-1:0][2:0][WIDTH-1:0] r_group_select,
  input  logic [WIDTH-1:0][2:0][WIDTH-1:0] r_previous_select,
  input  logic [WIDTH-1:0][2:0][TAG_BITS-1:0] r_table_tag,
  input  logic [WIDTH-1:0][WIDTH-1:0] r_root_allocating,
  input  logic [WIDTH-1:0][WIDTH-1:0] r_root_previous,
  input  logic [WIDTH-1:0][TAG_BITS-1:0] r_root_table_tag,
  input  logic [WIDTH-1:0] r_unlimited,
  input  logic [WIDTH-1:0] r_root_fresh,
  input  logic [WIDTH-1:0] r_table_eligible,
  input  logic [WIDTH-1:0][WIDTH-1:0] r_table_match,
  input  logic [WIDTH-1:0] r_rank_low,
  input  logic [LIST_ENTRIES*TAG_BITS-1:0] list_tags,
  input  logic [4:0] list_count,
  input  logic output_full,
  input  logic checkpoint_available,
  input  logic [CHECKPOINT_BITS-1:0] checkpoint_free,
  output logic commit,
  output logic advance,
  output logic [3:0] alloc_count,
  output logic [WIDTH-1:0] op_alloc,
  output logic [WIDTH-1:0] op_elim,
  output logic [WIDTH-1:0][TAG_BITS-1:0] op_tag,
  output logic [WIDTH-1:0][TAG_BITS-1:0] source1_tag,
  output logic [WIDTH-1:0][TAG_BITS-1:0] source2_tag,
  output logic [WIDTH-1:0][TAG_BITS-1:0] previous_dest_tag,
  output logic [CHECKPOINT_BITS-1:0] checkpoint,
  output logic checkpoint_take,
  output logic last_commit,
  output logic [WIDTH-1:0][TAG_BITS-1:0] previous_tag,
  output logic [WIDTH-1:0] previous_eliminated
);

  function automatic logic [3:0] count_ones(input logic [WIDTH-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int j = 0; j < WIDTH; j++) begin
      total = total + {3'd0, bits[j]};
    end
    return total;
  endfunction

  logic [WIDTH-1:0] previous_zero;
  logic [WIDTH-1:0] previous_fresh;
  logic [WIDTH-1:0] previous_entry_eliminated;

  // commit
  logic can_commit;

  assign can_commit = ~output_full & (~r_has_branch | checkpoint_available) & ({1'b0, r_possible_count} <= list_count) & ~restore;
  assign commit = r_valid & can_commit;
  assign advance = ~r_valid | can_commit;
  assign checkpoint_take = commit & r_has_branch;
  assign checkpoint = r_has_branch ? checkpoint_free : '0;

  // allowance and elimination
  logic [WIDTH-1:0] unlimited;
  logic [WIDTH-1:0] allow_two;
  logic [WIDTH-1:0] eliminated;
  logic [WIDTH-1:0] allocated;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      logic entry_taken;
      entry_taken = (r_table_match[i] & previous_entry_eliminated) != '0;
      unlimited[i] = r_unlimited[i] | ((r_root_previous[i] & previous_zero) != '0);
      allow_two[i] = r_root_fresh[i] | ((r_root_previous[i] & previous_fresh) != '0) | (r_table_eligible[i] & ~entry_taken);
      eliminated[i] = r_elim_possible[i] & (unlimited[i] | (r_rank_low[i] & allow_two[i]));
      allocated[i] = r_allocating[i] & ~eliminated[i];
    end
  end

  // compaction onto the list
  logic [WIDTH-1:0][TAG_BITS-1:0] list_entry;
  logic [WIDTH-1:0][WIDTH-1:0] position;
  logic [WIDTH-1:0][TAG_BITS-1:0] fresh_tag;

  always_comb begin
    for (int k = 0; k < WIDTH; k++) begin
      list_entry[k] = list_tags[k * TAG_BITS +: TAG_BITS];
    end
    for (int i = 0; i < WIDTH; i++) begin
      logic [3:0] rank;
      rank = count_ones(allocated & WIDTH'((1 << i) - 1));
      fresh_tag[i] = '0;
      for (int k = 0; k < WIDTH; k++) begin
        position[i][k] = rank == 4'(k);
        if (position[i][k]) begin
          fresh_tag[i] = fresh_tag[i] | list_entry[k];
        end
      end
    end
  end

  // final tags
  logic [WIDTH-1:0][TAG_BITS-1:0] dest_tag;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      logic [TAG_BITS-1:0] root_tag;
      root_tag = r_root_table_tag[i];
      for (int p = 0; p < WIDTH; p++) begin
        if (r_root_previous[i][p]) begin
          root_tag = root_tag | previous_tag[p];
        end
      end
      for (int j = 0; j < WIDTH; j++) begin
        if (r_root_allocating[i][j]) begin
          root_tag = root_tag | fresh_tag[j];
        end
      end
      if (allocated[i]) begin
        dest_tag[i] = fresh_tag[i];
      end else if (eliminated[i]) begin
        dest_tag[i] = root_tag;
      end else begin
        dest_tag[i] = '0;
      end
    end
  end

  // source and previous tags
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      logic [2:0][TAG_BITS-1:0] found;
      for (int q = 0; q < 3; q++) begin
        found[q] = r_table_tag[i][q];
        for (int j = 0; j < WIDTH; j++) begin
          if (r_group_select[i][q][j]) begin
            found[q] = found[q] | dest_tag[j];
          end
          if (r_previous_select[i][q][j]) begin
            found[q] = found[q] | previous_tag[j];
          end
        end
      end
      source1_tag[i] = found[0];
      source2_tag[i] = found[1];
      previous_dest_tag[i] = found[2];
    end
  end

  assign op_alloc = allocated;
  assign op_elim = eliminated;
  assign op_tag = dest_tag;
  assign alloc_count = commit ? count_ones(allocated) : '0;

  // previous group
  logic [WIDTH-1:0] taken_fresh;

  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      taken_fresh[j] = 1'b0;
      for (int i = 0; i < WIDTH; i++) begin
        taken_fresh[j] = taken_fresh[j] | (eliminated[i] & r_root_allocating[i][j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_commit <= 1'b0;
      previous_zero <= '0;
      previous_fresh <= '0;
      previous_eliminated <= '0;
      previous_entry_eliminated <= '0;
    end else begin
      last_commit <= commit;
      if (advance || restore) begin
        previous_zero <= {WIDTH{commit}} & r_has_dest & (~r_allocating | (eliminated & unlimited));
        previous_fresh <= {WIDTH{commit}} & allocated & ~taken_fresh;
        previous_eliminated <= {WIDTH{commit}} & eliminated;
        previous_entry_eliminated <= {WIDTH{commit}} & eliminated & r_entry_source;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      previous_tag <= dest_tag;
    end
  end

endmodule
