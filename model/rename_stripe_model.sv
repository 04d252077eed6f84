package rename_stripe_model;

  import rename_pkg::*;

  localparam int STRIPE_TILES = 8;
  localparam int STRIPE_ROWS = 2;
  localparam int ROW_STAGES = 6;
  localparam logic [31:0] STRIPE_ID = 32'h52454E31;
  localparam logic [7:0] ENABLE_DEFAULT = 8'hFF;
  localparam logic [31:0] TAP_IDCODE = 32'h15AE0001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam int CHAIN_ORDER [STRIPE_TILES] = '{0, 4, 1, 5, 2, 6, 3, 7};

  // register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_ELIM_EN = 12'h004;
  localparam logic [11:0] ADDR_ZERO_EN = 12'h008;
  localparam logic [11:0] ADDR_SCRATCH = 12'h00C;

  typedef enum int {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  // two-register data synchronizer on core_clk
  class reset_synchronizer;
    bit first;
    bit second;

    function new();
      first = 0;
      second = 0;
    endfunction

    // value the logic sees in the current cycle
    function bit value();
      return second;
    endfunction

    function void clock(bit pin);
      second = first;
      first = pin;
    endfunction
  endclass

  // west register, four tiles, east register
  class bus_row;
    bit valid [ROW_STAGES];
    logic [BUS_DATA_BITS-1:0] data [ROW_STAGES];
    logic [BUS_CTRL_BITS-1:0] ctrl [ROW_STAGES];

    function new();
      foreach (valid[stage]) begin
        valid[stage] = 0;
        data[stage] = '0;
        ctrl[stage] = '0;
      end
    endfunction

    function bit out_valid();
      return valid[ROW_STAGES-1];
    endfunction

    function logic [BUS_DATA_BITS-1:0] out_data();
      return data[ROW_STAGES-1];
    endfunction

    function logic [BUS_CTRL_BITS-1:0] out_ctrl();
      return ctrl[ROW_STAGES-1];
    endfunction

    // every stage clears its valid bit at an edge that ends a cycle with the synchronized reset low
    function void clock(bit reset_n, bit in_valid, logic [BUS_DATA_BITS-1:0] in_data, logic [BUS_CTRL_BITS-1:0] in_ctrl);
      if (!reset_n) begin
        foreach (valid[stage])
          valid[stage] = 0;
        return;
      end
      for (int stage = ROW_STAGES - 1; stage > 0; stage--) begin
        valid[stage] = valid[stage-1];
        data[stage] = data[stage-1];
        ctrl[stage] = ctrl[stage-1];
      end
      valid[0] = in_valid;
      data[0] = in_data;
      ctrl[0] = in_ctrl;
    endfunction
  endclass

  // apb slave, asserted asynchronously, released after two apb_clk edges
  class apb_registers;
    bit pin;
    bit sync_first;
    bit sync_second;
    logic [7:0] elim_en;
    logic [7:0] zero_en;
    logic [31:0] scratch;
    logic [7:0] elim_unsure;
    logic [7:0] zero_unsure;

    function new();
      defaults();
      set_pin(0);
    endfunction

    function void defaults();
      elim_en = ENABLE_DEFAULT;
      zero_en = ENABLE_DEFAULT;
      scratch = '0;
      elim_unsure = '0;
      zero_unsure = '0;
    endfunction

    // the registers may take their defaults at the assertion or at the next apb_clk edge
    function void set_pin(bit value);
      pin = value;
      if (!value) begin
        sync_first = 0;
        sync_second = 0;
        elim_unsure = elim_en ^ ENABLE_DEFAULT;
        zero_unsure = zero_en ^ ENABLE_DEFAULT;
      end
    endfunction

    function bit in_reset();
      return !sync_second;
    endfunction

    function void clock();
      if (in_reset())
        defaults();
      if (!pin)
        return;
      sync_second = sync_first;
      sync_first = 1;
    endfunction

    function bit mapped(logic [11:0] address);
      return address inside {ADDR_ID, ADDR_ELIM_EN, ADDR_ZERO_EN, ADDR_SCRATCH};
    endfunction

    function logic [31:0] read(logic [11:0] address);
      case (address)
        ADDR_ID: return STRIPE_ID;
        ADDR_ELIM_EN: return {24'b0, elim_en};
        ADDR_ZERO_EN: return {24'b0, zero_en};
        ADDR_SCRATCH: return scratch;
        default: return '0;
      endcase
    endfunction

    // a transfer that completes at an edge with pready high
    function void write(logic [11:0] address, logic [31:0] value);
      case (address)
        ADDR_ELIM_EN: elim_en = value[7:0];
        ADDR_ZERO_EN: zero_en = value[7:0];
        ADDR_SCRATCH: scratch = value;
        default: ;
      endcase
    endfunction
  endclass

  // enable bits to the tiles, two registers each on core_clk, with the bits that are not known yet
  class config_synchronizer;
    logic [STRIPE_TILES-1:0] elim_first;
    logic [STRIPE_TILES-1:0] elim_second;
    logic [STRIPE_TILES-1:0] zero_first;
    logic [STRIPE_TILES-1:0] zero_second;
    logic [STRIPE_TILES-1:0] elim_first_unsure;
    logic [STRIPE_TILES-1:0] elim_second_unsure;
    logic [STRIPE_TILES-1:0] zero_first_unsure;
    logic [STRIPE_TILES-1:0] zero_second_unsure;

    function new();
      reset();
    endfunction

    function void reset();
      elim_first = '1;
      elim_second = '1;
      zero_first = '1;
      zero_second = '1;
      elim_first_unsure = '0;
      elim_second_unsure = '0;
      zero_first_unsure = '0;
      zero_second_unsure = '0;
    endfunction

    function bit elim(int tile);
      return elim_second[tile];
    endfunction

    function bit zero(int tile);
      return zero_second[tile];
    endfunction

    function bit elim_known(int tile);
      return !elim_second_unsure[tile];
    endfunction

    function bit zero_known(int tile);
      return !zero_second_unsure[tile];
    endfunction

    function void clock(bit core_reset_n, apb_registers registers);
      if (!core_reset_n) begin
        reset();
        return;
      end
      elim_second = elim_first;
      zero_second = zero_first;
      elim_second_unsure = elim_first_unsure;
      zero_second_unsure = zero_first_unsure;
      elim_first = registers.elim_en;
      zero_first = registers.zero_en;
      elim_first_unsure = registers.elim_unsure;
      zero_first_unsure = registers.zero_unsure;
    endfunction
  endclass

  // tap with a 4-bit instruction register, idcode and bypass
  class tap_controller;
    tap_state_t state;
    logic [3:0] ir;
    logic [3:0] ir_shift;
    logic [31:0] dr_shift;

    function new();
      reset();
    endfunction

    function void reset();
      state = TEST_LOGIC_RESET;
      ir = IR_IDCODE;
      ir_shift = '0;
      dr_shift = '0;
    endfunction

    function bit shifting();
      return state inside {SHIFT_DR, SHIFT_IR};
    endfunction

    function bit tdo();
      if (state == SHIFT_IR)
        return ir_shift[0];
      return dr_shift[0];
    endfunction

    function tap_state_t next(bit tms);
      case (state)
        TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
        RUN_TEST_IDLE: return tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
        CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
        SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
        EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
        PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
        EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
        UPDATE_DR: return tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_IR: return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
        CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
        SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
        EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
        PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
        EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
        default: return tms ? SELECT_DR : RUN_TEST_IDLE;
      endcase
    endfunction

    // rising edge of tck
    function void clock(bit tms, bit tdi);
      case (state)
        CAPTURE_DR: dr_shift = (ir == IR_IDCODE) ? TAP_IDCODE : 32'b0;
        SHIFT_DR: begin
          if (ir == IR_IDCODE)
            dr_shift = {tdi, dr_shift[31:1]};
          else
            dr_shift[0] = tdi;
        end
        CAPTURE_IR: ir_shift = IR_CAPTURE;
        SHIFT_IR: ir_shift = {tdi, ir_shift[3:1]};
        UPDATE_IR: ir = ir_shift;
        default: ;
      endcase
      state = next(tms);
      if (state == TEST_LOGIC_RESET)
        ir = IR_IDCODE;
    endfunction
  endclass

  // unstitched test path: scan_in, the eight lockup latches in chain order, scan_out
  class scan_path;
    bit test_mode;
    bit core_clk;
    bit sync_first;
    bit sync_second;
    bit phase_a;
    bit phase_b;
    logic [SCAN_CHAINS-1:0] scan_in;
    logic [SCAN_CHAINS-1:0] latch [STRIPE_TILES];

    function new();
      test_mode = 0;
      core_clk = 0;
      sync_first = 0;
      sync_second = 0;
      phase_a = 0;
      phase_b = 0;
      scan_in = '0;
      foreach (latch[position])
        latch[position] = '0;
    endfunction

    function bit phase(int number);
      case (number)
        0: return phase_a;
        1: return phase_b;
        2: return !phase_a;
        default: return !phase_b;
      endcase
    endfunction

    function bit tile_clock(int tile);
      return test_mode ? phase(3 - tile % 4) : core_clk;
    endfunction

    // a latch that closes at this instant keeps the value it had before the instant
    function void settle();
      foreach (latch[position])
        if (!tile_clock(CHAIN_ORDER[position]))
          latch[position] = (position == 0) ? scan_in : latch[position-1];
    endfunction

    function logic [SCAN_CHAINS-1:0] scan_out();
      return latch[STRIPE_TILES-1];
    endfunction

    // rising edge of tck: johnson counter held at 00 while the synchronized test_mode is low
    function void tck_rise();
      bit next_a;
      bit next_b;
      next_a = sync_second ? !phase_b : 1'b0;
      next_b = sync_second ? phase_a : 1'b0;
      sync_second = sync_first;
      sync_first = test_mode;
      phase_a = next_a;
      phase_b = next_b;
      settle();
    endfunction

    function void set_test_mode(bit value);
      test_mode = value;
      settle();
    endfunction

    function void set_core_clk(bit value);
      core_clk = value;
      settle();
    endfunction

    function void set_scan_in(logic [SCAN_CHAINS-1:0] value);
      scan_in = value;
      settle();
    endfunction
  endclass

endpackage
