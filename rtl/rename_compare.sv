module rename_compare
  import rename_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic advance,
  input  logic d_valid,
  input  logic [WIDTH-1:0] d_op_valid,
  input  logic [WIDTH-1:0] d_move,
  input  logic [WIDTH-1:0] d_zero,
  input  logic [WIDTH-1:0] d_branch,
  input  logic [WIDTH-1:0][2:0][REG_BITS-1:0] d_register,
  input  logic d_elim_en,
  input  logic d_zero_en,
  output logic c_valid,
  output logic [WIDTH-1:0] c_op_valid,
  output logic [WIDTH-1:0] c_has_dest,
  output logic [WIDTH-1:0] c_allocating,
  output logic [WIDTH-1:0] c_elim_possible,
  output logic [WIDTH-1:0] c_last_writer,
  output logic [WIDTH-1:0] c_branch,
  output logic c_has_branch,
  output logic [3:0] c_possible_count,
  output logic [WIDTH-1:0][2:0][REG_BITS-1:0] c_register,
  output logic [WIDTH-1:0][2:0][WIDTH-1:0] c_group_select,
  output logic [WIDTH-1:0][2:0][WIDTH-1:0] c_previous_select,
  output logic [WIDTH-1:0][2:0] c_table_select,
  output logic [WIDTH-1:0] c_zero_active,
  output logic [WIDTH-1:0] c_is_move,
  output logic [WIDTH-1:0][WIDTH-1:0] c_chain_end
);

  localparam int DEST = 2;

  function automatic logic [WIDTH-1:0] youngest(input logic [WIDTH-1:0] match);
    logic [WIDTH-1:0] later;
    later[WIDTH-1] = 1'b0;
    for (int j = WIDTH - 2; j >= 0; j--) begin
      later[j] = later[j + 1] | match[j + 1];
    end
    return match & ~later;
  endfunction

  function automatic logic [3:0] count_ones(input logic [WIDTH-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int j = 0; j < WIDTH; j++) begin
      total = total + {3'd0, bits[j]};
    end
    return total;
  endfunction

  logic [WIDTH-1:0] op_valid;
  logic [WIDTH-1:0] has_dest;
  logic [WIDTH-1:0] zero_active;
  logic [WIDTH-1:0] is_move;
  logic [WIDTH-1:0] allocating;
  logic [WIDTH-1:0] last_writer;
  logic [WIDTH-1:0] ahead_dest;
  logic [WIDTH-1:0][2:0][WIDTH-1:0] group_select;
  logic [WIDTH-1:0][2:0][WIDTH-1:0] previous_select;
  logic [WIDTH-1:0][2:0] table_select;

  // op classes
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      op_valid[i] = d_valid & d_op_valid[i];
      has_dest[i] = op_valid[i] & (d_register[i][DEST] != '0);
      zero_active[i] = has_dest[i] & d_zero[i] & d_zero_en;
      is_move[i] = has_dest[i] & d_move[i] & ~zero_active[i];
      allocating[i] = has_dest[i] & ~zero_active[i];
      ahead_dest[i] = c_valid & c_has_dest[i];
    end
  end

  // sources and previous destinations against older ops and the group ahead
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      for (int q = 0; q < 3; q++) begin
        logic [WIDTH-1:0] inner;
        logic [WIDTH-1:0] outer;
        logic wanted;
        wanted = (q == DEST) ? has_dest[i] : (op_valid[i] && d_register[i][q] != '0);
        for (int j = 0; j < WIDTH; j++) begin
          inner[j] = (j < i) && has_dest[j] && d_register[j][DEST] == d_register[i][q];
          outer[j] = ahead_dest[j] && c_register[j][DEST] == d_register[i][q];
        end
        group_select[i][q] = wanted ? youngest(inner) : '0;
        previous_select[i][q] = (wanted && inner == '0) ? youngest(outer) : '0;
        table_select[i][q] = wanted && inner == '0 && outer == '0;
      end
    end
  end

  // table writes
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      last_writer[i] = has_dest[i];
      for (int j = i + 1; j < WIDTH; j++) begin
        if (has_dest[j] && d_register[j][DEST] == d_register[i][DEST]) begin
          last_writer[i] = 1'b0;
        end
      end
    end
  end

  // move chains, by squaring the link matrix
  logic [WIDTH-1:0][WIDTH-1:0] link;
  logic [WIDTH-1:0][WIDTH-1:0] reach;
  logic [WIDTH-1:0][WIDTH-1:0] chain_end;
  logic [WIDTH-1:0] linked;

  always_comb begin
    logic [WIDTH-1:0][WIDTH-1:0] square;
    for (int i = 0; i < WIDTH; i++) begin
      link[i] = is_move[i] ? (group_select[i][0] & is_move) : '0;
      linked[i] = link[i] != '0;
      reach[i] = link[i];
      reach[i][i] = 1'b1;
    end
    for (int step = 0; step < 4; step++) begin
      for (int i = 0; i < WIDTH; i++) begin
        for (int j = 0; j < WIDTH; j++) begin
          square[i][j] = 1'b0;
          for (int k = 0; k < WIDTH; k++) begin
            square[i][j] = square[i][j] | (reach[i][k] & reach[k][j]);
          end
        end
      end
      reach = square;
    end
    for (int i = 0; i < WIDTH; i++) begin
      chain_end[i] = is_move[i] ? (reach[i] & ~linked) : '0;
    end
  end

  // C register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else if (flush) begin
      c_valid <= 1'b0;
    end else if (advance) begin
      c_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      c_op_valid <= op_valid;
      c_has_dest <= has_dest;
      c_allocating <= allocating;
      c_elim_possible <= is_move & {WIDTH{d_elim_en}};
      c_last_writer <= last_writer;
      c_branch <= op_valid & d_branch;
      c_has_branch <= (op_valid & d_branch) != '0;
      c_possible_count <= count_ones(allocating);
      c_register <= d_register;
      c_group_select <= group_select;
      c_previous_select <= previous_select;
      c_table_select <= table_select;
      c_zero_active <= zero_active;
      c_is_move <= is_move;
      c_chain_end <= chain_end;
    end
  end

endmodule
