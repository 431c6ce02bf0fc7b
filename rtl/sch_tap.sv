// =============================================================================
// sch_tap.sv : IEEE 1149.1 TAP with IDCODE, BYPASS and BIST
// =============================================================================

module sch_tap
  import sch_pkg::*;
(
  // TAP pins
  input  logic                  tck,
  input  logic                  trst_n,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,
  output logic                  tdo_en,

  // core clock and synchronized core reset
  input  logic                  clk,
  input  logic                  rst_n,

  // BIST controller, core domain
  output logic                  bist_start,
  input  logic                  bist_done,
  input  logic                  bist_busy,
  input  logic [NUM_MACROS-1:0] bist_fail
);

  // ---------------------------------------------------------------------------
  // Codes
  // ---------------------------------------------------------------------------
  localparam logic [3:0]  INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0]  INSTRUCTION_BIST   = 4'b1000;
  localparam logic [31:0] IDCODE             = 32'h15C4_D001;
  localparam int          BIST_LENGTH        = NUM_MACROS + 2;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR        = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR        = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  // ---------------------------------------------------------------------------
  // Controller
  // ---------------------------------------------------------------------------
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------
  logic [3:0] instruction_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= INSTRUCTION_IDCODE;
      instruction       <= INSTRUCTION_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction       <= INSTRUCTION_IDCODE;
        CAPTURE_IR:       instruction_shift <= 4'b0001;
        SHIFT_IR:         instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction       <= instruction_shift;
        default:          ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Status from the core
  // ---------------------------------------------------------------------------
  logic                   core_running;
  logic                   done_sync;
  logic                   done_tck;
  logic                   busy_tck;
  logic [NUM_MACROS-1:0]  fail_tck;
  logic [BIST_LENGTH-1:0] bist_status;

  sch_sync_bit u_reset_sync (
    .clk      (tck),
    .data_in  (rst_n),
    .data_out (core_running)
  );

  sch_sync_bit u_done_sync (
    .clk      (tck),
    .data_in  (bist_done),
    .data_out (done_sync)
  );

  sch_sync_bit u_busy_sync (
    .clk      (tck),
    .data_in  (bist_busy),
    .data_out (busy_tck)
  );

  for (genvar macro = 0; macro < NUM_MACROS; macro++) begin : g_fail_sync
    sch_sync_bit u_fail_sync (
      .clk      (tck),
      .data_in  (bist_fail[macro]),
      .data_out (fail_tck[macro])
    );
  end

  // DONE takes one stage more than the fail flags, which settle in the core
  // before it rises, so that a capture never shows DONE with stale flags.
  always_ff @(posedge tck) begin
    done_tck <= done_sync;
  end

  assign bist_status = core_running ? {fail_tck, busy_tck, done_tck} : '0;

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------
  // One shift register serves all three. Its length follows the instruction
  // by where tdi enters.
  logic [31:0] data_shift;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        INSTRUCTION_IDCODE: data_shift <= IDCODE;
        INSTRUCTION_BIST:   data_shift <= {6'd0, bist_status};
        default:            data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        INSTRUCTION_IDCODE: data_shift       <= {tdi, data_shift[31:1]};
        INSTRUCTION_BIST:   data_shift[25:0] <= {tdi, data_shift[25:1]};
        default:            data_shift[0]    <= tdi;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Test data out, on the falling edge
  // ---------------------------------------------------------------------------
  logic tdo_q;
  logic tdo_enable_q;

  always_ff @(negedge tck) begin
    case (state)
      SHIFT_IR: tdo_q <= instruction_shift[0];
      SHIFT_DR: tdo_q <= data_shift[0];
      default:  tdo_q <= 1'b0;
    endcase
  end

  // pad enable, driving only while shifting
  always_ff @(negedge tck) begin
    tdo_enable_q <= state == SHIFT_IR || state == SHIFT_DR;
  end

  assign tdo    = tdo_q & trst_n;
  assign tdo_en = tdo_enable_q & trst_n;

  // ---------------------------------------------------------------------------
  // Start handshake
  // ---------------------------------------------------------------------------
  logic start_request;
  logic start_acknowledge;
  logic start_acknowledge_tck;
  logic start_request_core;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_request <= 1'b0;
    end else if (start_request) begin
      start_request <= ~start_acknowledge_tck;
    end else begin
      start_request <= state == UPDATE_DR && instruction == INSTRUCTION_BIST && data_shift[0]
                       && core_running && !start_acknowledge_tck;
    end
  end

  sch_sync_bit u_request_sync (
    .clk      (clk),
    .data_in  (start_request),
    .data_out (start_request_core)
  );

  // The acknowledge follows the request through the core reset as well, so a
  // START that arrives during the reset is consumed there and ignored.
  always_ff @(posedge clk) begin
    start_acknowledge <= start_request_core;
  end

  assign bist_start = start_request_core & ~start_acknowledge & rst_n;

  sch_sync_bit u_acknowledge_sync (
    .clk      (tck),
    .data_in  (start_acknowledge),
    .data_out (start_acknowledge_tck)
  );

endmodule
