// IEEE 1149.1 test access port with IDCODE and the memory BIST registers.
module cmu_tap #(
  parameter logic [10:0] IDCODE_MANUFACTURER = 11'h000
)
(
  input  logic        tck,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        rst_sync_n,       // trst_n released on tck
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // MEMORY BIST
  output logic        bist_start,
  input  logic        bist_done,        // from the core clock
  input  logic [42:0] bist_fail         // stable while done is set
);

  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE = {4'h1, 16'h4A10, IDCODE_MANUFACTURER, 1'b1};

  typedef enum logic [3:0] {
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

  tap_state_t  state;
  tap_state_t  state_next;
  logic        tap_rst_n;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [43:0] dr_shift;
  logic        sel_idcode;
  logic        sel_ctrl;
  logic        sel_status;
  logic        done_sync;

  // The test port reset is held inactive in test mode, like every reset synchronizer.
  assign tap_rst_n = trst_n | test_mode;

  // CONTROLLER
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  assign sel_idcode = (ir == IR_IDCODE);
  assign sel_ctrl = (ir == IR_BIST_CTRL);
  assign sel_status = (ir == IR_BIST_STATUS);

  // DATA REGISTERS
  // One shift register serves every instruction. TDI enters at the last bit
  // of the selected length (32, 44 or 1).
  cmu_sync u_done_sync (
    .clk      (tck),
    .rst_n    (rst_sync_n),
    .async_in (bist_done),
    .sync_out (done_sync)
  );

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (sel_idcode) begin
        dr_shift <= {12'd0, IDCODE};
      end else if (sel_ctrl) begin
        dr_shift <= {43'd0, bist_start};
      end else if (sel_status) begin
        dr_shift <= {bist_fail & {43{done_sync}}, done_sync};
      end else begin
        dr_shift <= 44'd0;
      end
    end else if (state == SHIFT_DR) begin
      for (int i = 0; i < 43; i++) begin
        dr_shift[i] <= dr_shift[i + 1];
      end
      dr_shift[43] <= tdi;
      if (sel_idcode) begin
        dr_shift[31] <= tdi;
      end else if (!sel_status) begin
        dr_shift[0] <= tdi;
      end
    end
  end

  // BIST START LEVEL
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      bist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_start <= 1'b0;
    end else if (state == UPDATE_DR && sel_ctrl) begin
      bist_start <= dr_shift[0];
    end
  end

  // TDO ON THE FALLING EDGE
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
