module rename_read
  import rename_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic advance,
  input  logic c_valid,
  input  logic [WIDTH-1:0] c_op_valid,
  input  logic [WIDTH-1:0] c_has_dest,
  input  logic [WIDTH-1:0] c_allocating,
  input  logic [WIDTH-1:0] c_elim_possible,
  input  logic [WIDTH-1:0] c_last_writer,
  input  logic [WIDTH-1:0] c_branch,
  input  logic c_has_branch,
  input  logic [3:0] c_possible_count,
  input  logic [WIDTH-1:0][2:0][REG_BITS-1:0] c_register,
  input  logic [WIDTH-1:0][2:0][WIDTH-1:0] c_group_select,
  input  logic [WIDTH-1:0][2:0][WIDTH-1:0] c_previous_select,
  input  logic [WIDTH-1:0][2:0] c_table_select,
  input  logic [WIDTH-1:0] c_zero_active,
  input  logic [WIDTH-1:0] c_is_move,
  input  logic [WIDTH-1:0][WIDTH-1:0] c_chain_end,
  input  logic [WIDTH-1:0][2:0][TAG_BITS-1:0] table_tag,
  input  logic [NUM_PREGS-1:0] count_high,
  input  logic last_commit,
  input  logic [WIDTH-1:0][TAG_BITS-1:0] previous_tag,
  input  logic [WIDTH-1:0] previous_eliminated,
  output logic r_valid,
  output logic [WIDTH-1:0] r_op_valid,
  output logic [WIDTH-1:0] r_has_dest,
  output logic [WIDTH-1:0] r_allocating,
  output logic [WIDTH-1:0] r_elim_possible,
  output logic [WIDTH-1:0] r_last_writer,
  output logic [WIDTH-1:0] r_branch,
  output logic r_has_branch,
  output logic [3:0] r_possible_count,
  output logic [WIDTH-1:0][REG_BITS-1:0] r_dest_register,
  output logic [WIDTH-1:0] r_entry_source,
  output logic [WIDTH-1:0][2:0][WIDTH-1:0] r_group_select,
  output logic [WIDTH-1:0][2:0][WIDTH-1:0] r_previous_select,
  output logic [WIDTH-1:0][2:0][TAG_BITS-1:0] r_table_tag,
  output logic [WIDTH-1:0][WIDTH-1:0] r_root_allocating,
  output logic [WIDTH-1:0][WIDTH-1:0] r_root_previous,
  output logic [WIDTH-1:0][TAG_BITS-1:0] r_root_table_tag,
  output logic [WIDTH-1:0] r_unlimited,
  output logic [WIDTH-1:0] r_root_fresh,
  output logic [WIDTH-1:0] r_table_eligible,
  output logic [WIDTH-1:0][WIDTH-1:0] r_table_match,
  output logic [WIDTH-1:0] r_rank_low
);

  localparam int DEST = 2;
  localparam int KEY_BITS = 7;

  logic [WIDTH-1:0][2:0][TAG_BITS-1:0] source_tag;
  logic [WIDTH-1:0] entry_source;
  logic [WIDTH-1:0] zero_tag;
  logic [WIDTH-1:0] eligible;
  logic [WIDTH-1:0][WIDTH-1:0] match;

  // entry mappings read from the table
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      for (int q = 0; q < 3; q++) begin
        source_tag[i][q] = c_table_select[i][q] ? table_tag[i][q] : '0;
      end
      entry_source[i] = c_table_select[i][0] | (c_previous_select[i][0] != '0);
    end
  end

  // count, history and matches of each move's source tag
  logic [NUM_SEGMENTS-1:0][SEGMENT_TAGS-1:0] count_segment;

  assign count_segment = count_high;

  always_comb begin
    for (int b = 0; b < WIDTH; b++) begin
      logic [TAG_BITS-1:0] tag;
      logic [WIDTH-1:0] same_previous;
      logic history;
      logic high_count;
      tag = table_tag[b][0];
      history = 1'b0;
      for (int p = 0; p < WIDTH; p++) begin
        same_previous[p] = previous_tag[p] == tag;
        history = history | (previous_eliminated[p] & same_previous[p]);
      end
      // entry tags of the group now in A, which commits as this group enters A
      for (int m = 0; m < WIDTH; m++) begin
        if (r_previous_select[m][0] != '0) begin
          match[b][m] = (r_previous_select[m][0] & same_previous) != '0;
        end else begin
          match[b][m] = r_table_tag[m][0] == tag;
        end
      end
      high_count = 1'b0;
      for (int h = 0; h < NUM_SEGMENTS; h++) begin
        for (int l = 0; l < SEGMENT_TAGS; l++) begin
          if (tag[TAG_BITS-1:4] == 4'(h) && tag[3:0] == 4'(l)) begin
            high_count = high_count | count_segment[h][l];
          end
        end
      end
      zero_tag[b] = tag == '0;
      eligible[b] = ~high_count & ~(last_commit & history);
    end
  end

  // roots at the end of each move chain
  logic [WIDTH-1:0] from_zero;
  logic [WIDTH-1:0] from_entry;
  logic [WIDTH-1:0][KEY_BITS-1:0] end_key;
  logic [WIDTH-1:0][KEY_BITS-1:0] root_key;
  logic [WIDTH-1:0][WIDTH-1:0] root_allocating;
  logic [WIDTH-1:0][WIDTH-1:0] root_entry;
  logic [WIDTH-1:0] root_unlimited;

  always_comb begin
    for (int b = 0; b < WIDTH; b++) begin
      logic [3:0] producer;
      producer = '0;
      for (int j = 0; j < WIDTH; j++) begin
        if (c_group_select[b][0][j]) begin
          producer = producer | 4'(j);
        end
      end
      from_zero[b] = c_register[b][0] == '0;
      from_entry[b] = entry_source[b];
      if (from_zero[b]) begin
        end_key[b] = '0;
      end else if (from_entry[b]) begin
        end_key[b] = {2'b10, c_register[b][0]};
      end else begin
        end_key[b] = {3'b010, producer};
      end
    end
    for (int i = 0; i < WIDTH; i++) begin
      logic [WIDTH-1:0] root_op;
      logic zero_root;
      root_key[i] = '0;
      root_op = '0;
      zero_root = 1'b0;
      for (int b = 0; b < WIDTH; b++) begin
        if (c_chain_end[i][b]) begin
          root_key[i] = root_key[i] | end_key[b];
          root_op = root_op | c_group_select[b][0];
          zero_root = zero_root | from_zero[b];
        end
        root_entry[i][b] = c_chain_end[i][b] & from_entry[b];
      end
      root_allocating[i] = root_op & c_allocating;
      root_unlimited[i] = zero_root | ((root_op & c_zero_active) != '0);
    end
  end

  // ranks among moves of one root
  logic [WIDTH-1:0] rank_low;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      logic [WIDTH-1:0] same;
      for (int k = 0; k < WIDTH; k++) begin
        same[k] = (k < i) && c_is_move[k] && root_key[k] == root_key[i];
      end
      rank_low[i] = (same & (same - 1'b1)) == '0;
    end
  end

  // per-root selects
  logic [WIDTH-1:0][WIDTH-1:0] root_previous;
  logic [WIDTH-1:0][TAG_BITS-1:0] root_table_tag;
  logic [WIDTH-1:0] unlimited;
  logic [WIDTH-1:0] table_eligible;
  logic [WIDTH-1:0][WIDTH-1:0] table_match;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      root_previous[i] = '0;
      root_table_tag[i] = '0;
      unlimited[i] = root_unlimited[i];
      table_eligible[i] = 1'b0;
      table_match[i] = '0;
      for (int b = 0; b < WIDTH; b++) begin
        if (root_entry[i][b]) begin
          root_previous[i] = root_previous[i] | c_previous_select[b][0];
        end
        if (root_entry[i][b] && c_table_select[b][0]) begin
          root_table_tag[i] = root_table_tag[i] | table_tag[b][0];
          unlimited[i] = unlimited[i] | zero_tag[b];
          table_eligible[i] = table_eligible[i] | eligible[b];
          table_match[i] = table_match[i] | match[b];
        end
      end
    end
  end

  // R register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else if (flush) begin
      r_valid <= 1'b0;
    end else if (advance) begin
      r_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      r_op_valid <= c_op_valid;
      r_has_dest <= c_has_dest;
      r_allocating <= c_allocating;
      r_elim_possible <= c_elim_possible;
      r_last_writer <= c_last_writer;
      r_branch <= c_branch;
      r_has_branch <= c_has_branch;
      r_possible_count <= c_possible_count;
      for (int i = 0; i < WIDTH; i++) begin
        r_dest_register[i] <= c_register[i][DEST];
        r_root_fresh[i] <= root_allocating[i] != '0;
      end
      r_entry_source <= entry_source;
      r_group_select <= c_group_select;
      r_previous_select <= c_previous_select;
      r_table_tag <= source_tag;
      r_root_allocating <= root_allocating;
      r_root_previous <= root_previous;
      r_root_table_tag <= root_table_tag;
      r_unlimited <= unlimited;
      r_table_eligible <= table_eligible;
      r_table_match <= table_match;
      r_rank_low <= rank_low;
    end
  end

endmodule
