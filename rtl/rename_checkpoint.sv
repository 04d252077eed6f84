module rename_checkpoint
  import rename_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [RECOVERY_LANES-1:0] br_valid,
  input  logic [RECOVERY_LANES-1:0] br_mispredict,
  input  logic [RECOVERY_LANES*CHECKPOINT_BITS-1:0] br_checkpoint,
  input  logic [RECOVERY_LANES*SLOT_BITS-1:0] br_slot,
  output logic br_ready,
  input  logic take,
  input  logic [WIDTH-1:0] take_mask,
  input  logic [ARCH_REGS-1:1][TAG_BITS-1:0] snapshot,
  input  logic [WIDTH-1:0] write_valid,
  input  logic [WIDTH-1:0][REG_BITS-1:0] write_register,
  input  logic [WIDTH-1:0][TAG_BITS-1:0] write_tag,
  output logic available,
  output logic [CHECKPOINT_BITS-1:0] free_index,
  output logic restore,
  output logic restore_write,
  output logic [ARCH_REGS-1:1][TAG_BITS-1:0] restore_tag
);

  logic [NUM_CHECKPOINTS-1:0] live;
  logic [NUM_CHECKPOINTS-1:0][WIDTH-1:0] mask;
  logic [NUM_CHECKPOINTS-1:0][NUM_CHECKPOINTS-1:0] older;
  logic [NUM_CHECKPOINTS-1:0][ARCH_REGS-1:1][TAG_BITS-1:0] saved_table;
  logic [NUM_CHECKPOINTS-1:0][WIDTH-1:0][REG_BITS-1:0] saved_register;
  logic [NUM_CHECKPOINTS-1:0][WIDTH-1:0][TAG_BITS-1:0] saved_tag;

  // resolutions act one edge after their transfer
  logic [RECOVERY_LANES-1:0] lane_correct;
  logic [RECOVERY_LANES-1:0] lane_wrong;
  logic [RECOVERY_LANES-1:0][NUM_CHECKPOINTS-1:0] lane_select;
  logic [RECOVERY_LANES-1:0][WIDTH-1:0] lane_keep;

  assign br_ready = rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_correct <= '0;
      lane_wrong <= '0;
    end else begin
      lane_correct <= br_valid & ~br_mispredict;
      lane_wrong <= br_valid & br_mispredict;
    end
    for (int l = 0; l < RECOVERY_LANES; l++) begin
      for (int c = 0; c < NUM_CHECKPOINTS; c++) begin
        lane_select[l][c] <= br_checkpoint[l * CHECKPOINT_BITS +: CHECKPOINT_BITS] == CHECKPOINT_BITS'(c);
      end
      for (int s = 0; s < WIDTH; s++) begin
        lane_keep[l][s] <= SLOT_BITS'(s) <= br_slot[l * SLOT_BITS +: SLOT_BITS];
      end
    end
  end

  // the older of two mispredicts acts
  logic second;
  logic [NUM_CHECKPOINTS-1:0] wrong_select;
  logic [WIDTH-1:0] wrong_keep;

  always_comb begin
    logic same;
    logic lower;
    logic elder;
    same = (lane_select[1] & lane_select[0]) != '0;
    lower = (lane_keep[0] & ~lane_keep[1]) != '0;
    elder = 1'b0;
    for (int a = 0; a < NUM_CHECKPOINTS; a++) begin
      for (int b = 0; b < NUM_CHECKPOINTS; b++) begin
        elder = elder | (lane_select[1][a] & lane_select[0][b] & older[a][b]);
      end
    end
    second = lane_wrong[1] & (~lane_wrong[0] | (same ? lower : elder));
    wrong_select = second ? lane_select[1] : lane_select[0];
    wrong_keep = second ? lane_keep[1] : lane_keep[0];
  end

  assign restore = lane_wrong != '0;

  // the table is written one edge after the restore cycle, so the merge starts from registers.
  // no group reads the table or commits before that edge.
  logic [NUM_CHECKPOINTS-1:0] restore_select;
  logic [WIDTH-1:0] restore_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_write <= 1'b0;
    end else begin
      restore_write <= restore;
    end
    restore_select <= wrong_select;
    restore_keep <= wrong_keep;
  end

  // free entry
  always_comb begin
    available = live != '1;
    free_index = '0;
    for (int c = NUM_CHECKPOINTS - 1; c >= 0; c--) begin
      if (!live[c]) begin
        free_index = CHECKPOINT_BITS'(c);
      end
    end
  end

  // masks and live entries
  logic [NUM_CHECKPOINTS-1:0][WIDTH-1:0] mask_next;
  logic [NUM_CHECKPOINTS-1:0] killed;

  always_comb begin
    for (int c = 0; c < NUM_CHECKPOINTS; c++) begin
      mask_next[c] = mask[c];
      for (int l = 0; l < RECOVERY_LANES; l++) begin
        if (lane_correct[l] && lane_select[l][c]) begin
          mask_next[c] = mask_next[c] & ~(lane_keep[l] & ~(lane_keep[l] >> 1));
        end
      end
      // slots at and above the mispredict are the ones not below it
      if (restore && wrong_select[c]) begin
        mask_next[c] = mask_next[c] & (wrong_keep >> 1);
      end
      killed[c] = 1'b0;
      for (int x = 0; x < NUM_CHECKPOINTS; x++) begin
        killed[c] = killed[c] | (restore & wrong_select[x] & older[x][c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      for (int c = 0; c < NUM_CHECKPOINTS; c++) begin
        if (take && free_index == CHECKPOINT_BITS'(c)) begin
          live[c] <= 1'b1;
        end else begin
          live[c] <= live[c] & (mask_next[c] != '0) & ~killed[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHECKPOINTS; c++) begin
      if (take && free_index == CHECKPOINT_BITS'(c)) begin
        mask[c] <= take_mask;
        saved_table[c] <= snapshot;
        for (int i = 0; i < WIDTH; i++) begin
          saved_register[c][i] <= write_valid[i] ? write_register[i] : '0;
        end
        saved_tag[c] <= write_tag;
        for (int x = 0; x < NUM_CHECKPOINTS; x++) begin
          older[x][c] <= x != c;
          older[c][x] <= 1'b0;
        end
      end else begin
        mask[c] <= mask_next[c];
      end
    end
  end

  // stored table merged with the writes of slots up to the mispredict
  logic [ARCH_REGS-1:1][TAG_BITS-1:0] chosen_table;
  logic [WIDTH-1:0][REG_BITS-1:0] chosen_register;
  logic [WIDTH-1:0][TAG_BITS-1:0] chosen_tag;

  always_comb begin
    chosen_table = '0;
    chosen_register = '0;
    chosen_tag = '0;
    for (int c = 0; c < NUM_CHECKPOINTS; c++) begin
      if (restore_select[c]) begin
        chosen_table = chosen_table | saved_table[c];
        chosen_register = chosen_register | saved_register[c];
        chosen_tag = chosen_tag | saved_tag[c];
      end
    end
  end

  always_comb begin
    for (int r = 1; r < ARCH_REGS; r++) begin
      logic [WIDTH-1:0] hit;
      logic [WIDTH-1:0] later;
      for (int s = 0; s < WIDTH; s++) begin
        hit[s] = restore_keep[s] && chosen_register[s] == REG_BITS'(r);
      end
      later[WIDTH-1] = 1'b0;
      for (int s = WIDTH - 2; s >= 0; s--) begin
        later[s] = later[s + 1] | hit[s + 1];
      end
      restore_tag[r] = (hit == '0) ? chosen_table[r] : '0;
      for (int s = 0; s < WIDTH; s++) begin
        if (hit[s] && !later[s]) begin
          restore_tag[r] = restore_tag[r] | chosen_tag[s];
        end
      end
    end
  end

endmodule
