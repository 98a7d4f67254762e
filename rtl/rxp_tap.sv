// IEEE 1149.1 test access port with the BIST control and status registers.
module rxp_tap #(
  parameter int STATUS_BITS = 28
) (
  input  logic        tck,
  input  logic        trst_n,          // asynchronous, active low
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_start,
  input  logic [STATUS_BITS-1:0] bist_status  // on clk, taken through synchronizers
);

  localparam logic [31:0] IDCODE_VALUE = 32'h0A57_8001;
  localparam int SHIFT_BITS = (STATUS_BITS > 32) ? STATUS_BITS : 32;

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

  typedef enum logic [3:0] {
    IR_IDCODE       = 4'b0001,
    IR_BIST_CONTROL = 4'b0010,
    IR_BIST_STATUS  = 4'b0011,
    IR_BYPASS       = 4'b1111
  } instruction_t;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [SHIFT_BITS-1:0] dr_shift;

  // STATE MACHINE
  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // STATUS SYNCHRONIZERS
  logic [STATUS_BITS-1:0] status_tck;

  for (genvar index = 0; index < STATUS_BITS; index++) begin : g_status_sync
    rxp_sync u_status_sync (
      .clk      (tck),
      .rst_n    (1'b1),
      .async_in (bist_status[index]),
      .sync_out (status_tck[index])
    );
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
      instruction <= IR_IDCODE;
    end else begin
      unique case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= instruction_t'(ir_shift);
        default:          ;
      endcase
    end
  end

  // DATA REGISTERS
  // One shift register serves every instruction, entered at the bit that
  // gives the instruction's length.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
      bist_start <= 1'b0;
    end else begin
      unique case (state)
        TEST_LOGIC_RESET: bist_start <= 1'b0;
        CAPTURE_DR: begin
          unique case (instruction)
            IR_IDCODE:       dr_shift <= SHIFT_BITS'(IDCODE_VALUE);
            IR_BIST_CONTROL: dr_shift <= SHIFT_BITS'(bist_start);
            IR_BIST_STATUS:  dr_shift <= SHIFT_BITS'(status_tck);
            default:         dr_shift <= '0;
          endcase
        end
        SHIFT_DR: begin
          unique case (instruction)
            IR_IDCODE:      dr_shift[31:0] <= {tdi, dr_shift[31:1]};
            IR_BIST_STATUS: dr_shift[STATUS_BITS-1:0] <= {tdi, dr_shift[STATUS_BITS-1:1]};
            default:        dr_shift[0] <= tdi;
          endcase
        end
        UPDATE_DR: begin
          if (instruction == IR_BIST_CONTROL) begin
            bist_start <= dr_shift[0];
          end
        end
        default: ;
      endcase
    end
  end

  // TEST DATA OUT
  // tdo changes on the falling edge of tck, as the standard requires.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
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
