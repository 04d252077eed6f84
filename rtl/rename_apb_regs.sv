module rename_apb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic [7:0]  elim_en,
  output logic [7:0]  zero_en
);

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] ELIM_EN_ADDRESS = 12'h004;
  localparam logic [11:0] ZERO_EN_ADDRESS = 12'h008;
  localparam logic [11:0] SCRATCH_ADDRESS = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h52454E31;

  logic [31:0] scratch;
  logic [31:0] read_data;
  logic        mapped;
  logic        pending;
  logic        write;

  assign pready = rst_n;

  // address decode
  always_comb begin
    mapped = 1'b1;
    read_data = '0;
    case (paddr)
      ID_ADDRESS: read_data = ID_VALUE;
      ELIM_EN_ADDRESS: read_data[7:0] = elim_en;
      ZERO_EN_ADDRESS: read_data[7:0] = zero_en;
      SCRATCH_ADDRESS: read_data = scratch;
      default: mapped = 1'b0;
    endcase
  end

  // configuration registers
  assign write = psel && penable && pwrite;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elim_en <= '1;
      zero_en <= '1;
      scratch <= '0;
    end else if (write) begin
      if (paddr == ELIM_EN_ADDRESS) begin
        elim_en <= pwdata[7:0];
      end
      if (paddr == ZERO_EN_ADDRESS) begin
        zero_en <= pwdata[7:0];
      end
      if (paddr == SCRATCH_ADDRESS) begin
        scratch <= pwdata;
      end
    end
  end

  // Read data and the error flag are registered, because a path from an APB input to an APB
  // output would take both 5 ns budgets of the 10 ns cycle. They load in every cycle of a
  // transfer that does not complete at that edge, so an access phase that starts in reset still
  // returns the addressed register.
  assign pending = psel && !(penable && pready);

  always_ff @(posedge clk) begin
    if (pending) begin
      prdata <= read_data;
      pslverr <= !mapped;
    end else begin
      prdata <= '0;
      pslverr <= 1'b0;
    end
  end

endmodule
