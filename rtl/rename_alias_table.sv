module rename_alias_table
  import rename_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0][2:0][REG_BITS-1:0] read_register,
  output logic [WIDTH-1:0][2:0][TAG_BITS-1:0] read_tag,
  input  logic commit,
  input  logic [WIDTH-1:0] write_valid,
  input  logic [WIDTH-1:0][REG_BITS-1:0] write_register,
  input  logic [WIDTH-1:0][TAG_BITS-1:0] write_tag,
  input  logic restore_write,
  input  logic [ARCH_REGS-1:1][TAG_BITS-1:0] restore_tag,
  output logic [ARCH_REGS-1:1][TAG_BITS-1:0] entry
);

  // one-hot read ports, where x0 selects nothing and reads tag 0
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      for (int q = 0; q < 3; q++) begin
        read_tag[i][q] = '0;
        for (int r = 1; r < ARCH_REGS; r++) begin
          if (read_register[i][q] == REG_BITS'(r)) begin
            read_tag[i][q] = read_tag[i][q] | entry[r];
          end
        end
      end
    end
  end

  // commit writes from the youngest writer of each register
  logic [ARCH_REGS-1:1] write_enable;
  logic [ARCH_REGS-1:1][TAG_BITS-1:0] write_data;

  always_comb begin
    for (int r = 1; r < ARCH_REGS; r++) begin
      write_enable[r] = 1'b0;
      write_data[r] = '0;
      for (int i = 0; i < WIDTH; i++) begin
        if (write_valid[i] && write_register[i] == REG_BITS'(r)) begin
          write_enable[r] = 1'b1;
          write_data[r] = write_data[r] | write_tag[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 1; r < ARCH_REGS; r++) begin
      if (!rst_n) begin
        entry[r] <= TAG_BITS'(r);
      end else if (restore_write) begin
        entry[r] <= restore_tag[r];
      end else if (commit && write_enable[r]) begin
        entry[r] <= write_data[r];
      end
    end
  end

endmodule
