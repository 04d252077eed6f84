module rename_capture
  import rename_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic advance,
  input  logic cfg_elim_en,
  input  logic cfg_zero_en,
  input  logic dec_valid,
  output logic dec_ready,
  input  logic [WIDTH-1:0] dec_op_valid,
  input  logic [WIDTH-1:0] dec_move,
  input  logic [WIDTH-1:0] dec_zero,
  input  logic [WIDTH-1:0] dec_branch,
  input  logic [WIDTH*REG_BITS-1:0] dec_rs1,
  input  logic [WIDTH*REG_BITS-1:0] dec_rs2,
  input  logic [WIDTH*REG_BITS-1:0] dec_rd,
  output logic d_valid,
  output logic [WIDTH-1:0] d_op_valid,
  output logic [WIDTH-1:0] d_move,
  output logic [WIDTH-1:0] d_zero,
  output logic [WIDTH-1:0] d_branch,
  output logic [WIDTH-1:0][2:0][REG_BITS-1:0] d_register,
  output logic d_elim_en,
  output logic d_zero_en
);

  localparam int GROUP_BITS = 4 * WIDTH + 3 * WIDTH * REG_BITS + 2;

  logic [GROUP_BITS-1:0] port_group;
  logic [GROUP_BITS-1:0] skid_group;
  logic [GROUP_BITS-1:0] stage_group;
  logic skid_valid;
  logic transfer;
  logic open;

  // the skid register keeps dec_ready a register output
  assign dec_ready = rst_n & ~skid_valid;
  assign transfer = dec_valid & dec_ready;
  assign open = advance | ~d_valid;

  assign port_group = {cfg_zero_en, cfg_elim_en, dec_rd, dec_rs2, dec_rs1, dec_branch, dec_zero, dec_move, dec_op_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (flush) begin
      d_valid <= transfer;
      skid_valid <= 1'b0;
    end else begin
      if (open) begin
        d_valid <= skid_valid | transfer;
      end
      skid_valid <= ~open & (skid_valid | transfer);
    end
  end

  always_ff @(posedge clk) begin
    if (flush || open) begin
      stage_group <= skid_valid ? skid_group : port_group;
    end
    if (!skid_valid) begin
      skid_group <= port_group;
    end
  end

  // unpack
  assign d_op_valid = stage_group[0 +: WIDTH];
  assign d_move = stage_group[WIDTH +: WIDTH];
  assign d_zero = stage_group[2 * WIDTH +: WIDTH];
  assign d_branch = stage_group[3 * WIDTH +: WIDTH];
  assign d_elim_en = stage_group[GROUP_BITS - 2];
  assign d_zero_en = stage_group[GROUP_BITS - 1];

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      for (int q = 0; q < 3; q++) begin
        d_register[i][q] = stage_group[4 * WIDTH + (q * WIDTH + i) * REG_BITS +: REG_BITS];
      end
    end
  end

endmodule
