// IEEE 1149.1 test access port
module crg_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_run,
  output logic [17:0] bist_select,
  input  logic [17:0] bist_fail,
  input  logic        bist_done,
  input  logic        bist_running
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR        = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR        = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  localparam logic [3:0] IDCODE      = 4'b0001;
  localparam logic [3:0] BIST_CTRL   = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;

  localparam logic [31:0] IDCODE_VALUE = 32'h10C2_0001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  ir_shift_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_next;
  logic [31:0] dr_shift;
  logic [31:0] dr_shift_next;
  logic [19:0] bist_ctrl;
  logic [19:0] bist_ctrl_next;
  logic        tdo_next;
  logic        tck_inverted;
  logic [1:0]  done_sync;
  logic [1:0]  running_sync;

  // Follow TMS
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

  // Shift and update the instruction
  always_comb begin
    ir_shift_next = ir_shift;
    if (state == CAPTURE_IR)
      ir_shift_next = 4'b0001;
    else if (state == SHIFT_IR)
      ir_shift_next = {tdi, ir_shift[3:1]};
  end

  always_comb begin
    instruction_next = instruction;
    if (state == TEST_LOGIC_RESET)
      instruction_next = IDCODE;
    else if (state == UPDATE_IR)
      instruction_next = ir_shift;
  end

  // Capture and shift the selected data register
  // One shift register serves every data register, with TDI entering at the
  // top bit of the selected length.
  always_comb begin
    dr_shift_next = dr_shift;
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:      dr_shift_next = IDCODE_VALUE;
        BIST_CTRL:   dr_shift_next = {12'd0, bist_ctrl};
        BIST_STATUS: dr_shift_next = {12'd0, running_sync[1], done_sync[1], bist_fail};
        default:     dr_shift_next = 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:      dr_shift_next = {tdi, dr_shift[31:1]};
        BIST_CTRL:   dr_shift_next = {dr_shift[31:20], tdi, dr_shift[19:1]};
        BIST_STATUS: dr_shift_next = {dr_shift[31:20], tdi, dr_shift[19:1]};
        default:     dr_shift_next = {dr_shift[31:1], tdi};
      endcase
    end
  end

  // Load BIST control
  // Test-Logic-Reset clears it as tap_trst_n does, which aborts a run.
  always_comb begin
    bist_ctrl_next = bist_ctrl;
    if (state == TEST_LOGIC_RESET)
      bist_ctrl_next = 20'd0;
    else if (state == UPDATE_DR && instruction == BIST_CTRL)
      bist_ctrl_next = dr_shift[19:0];
  end

  // Drive TDO
  always_comb begin
    if (state == SHIFT_IR)
      tdo_next = ir_shift[0];
    else if (state == SHIFT_DR)
      tdo_next = dr_shift[0];
    else
      tdo_next = 1'b0;
  end

  // Hold the state in reset flops
  // tap_trst_n must reset the port with TCK stopped, so every TAP flop has an
  // asynchronous reset and stays off the scan chains.
  crg_tap_flop #(
    .WIDTH       (4),
    .RESET_VALUE (TEST_LOGIC_RESET)
  ) u_state (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (state_next),
    .q     (state)
  );

  crg_tap_flop #(
    .WIDTH       (4),
    .RESET_VALUE (4'b0001)
  ) u_ir_shift (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (ir_shift_next),
    .q     (ir_shift)
  );

  // Update the parallel outputs on the falling edge
  // IEEE 1149.1 latches the instruction in Update-IR and BIST_CTRL in
  // Update-DR on the falling edge of TCK, which a tester may stop at 0.
  assign tck_inverted = ~tck;

  crg_tap_flop #(
    .WIDTH       (4),
    .RESET_VALUE (IDCODE)
  ) u_instruction (
    .clk   (tck_inverted),
    .rst_n (trst_n),
    .d     (instruction_next),
    .q     (instruction)
  );

  crg_tap_flop #(
    .WIDTH       (32),
    .RESET_VALUE (32'd0)
  ) u_dr_shift (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (dr_shift_next),
    .q     (dr_shift)
  );

  crg_tap_flop #(
    .WIDTH       (20),
    .RESET_VALUE (20'd0)
  ) u_bist_ctrl (
    .clk   (tck_inverted),
    .rst_n (trst_n),
    .d     (bist_ctrl_next),
    .q     (bist_ctrl)
  );

  // Synchronize the BIST status
  // The fail bits settle before done rises in the clk domain, so only done
  // and running need synchronizers here.
  crg_tap_flop #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({done_sync[0], bist_done}),
    .q     (done_sync)
  );

  crg_tap_flop #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_running_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({running_sync[0], bist_running}),
    .q     (running_sync)
  );

  // Change TDO on the falling edge
  crg_tap_flop #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_tdo (
    .clk   (tck_inverted),
    .rst_n (trst_n),
    .d     (tdo_next),
    .q     (tdo)
  );

  assign bist_run = bist_ctrl[18];
  assign bist_select = bist_ctrl[17:0];

endmodule
