// =============================================================================
// sch_tap_tb.sv : TAP test data out and its enable
// =============================================================================

module sch_tap_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import sch_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and pins
  // ---------------------------------------------------------------------------
  localparam int CLK_HALF = 476;
  localparam int TCK_HALF = 10000;
  localparam int SETTLE   = 200;

  logic clk    = 1'b0;
  logic tck    = 1'b0;
  logic trst_n = 1'b0;
  logic tms    = 1'b1;
  logic tdi    = 1'b0;
  logic tdo;
  logic tdo_en;
  logic bist_start;

  always #(CLK_HALF * 1ps) clk = ~clk;
  always #(TCK_HALF * 1ps) tck = ~tck;

  sch_tap u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .tdo_en     (tdo_en),
    .clk        (clk),
    .rst_n      (1'b1),
    .bist_start (bist_start),
    .bist_done  (1'b0),
    .bist_busy  (1'b0),
    .bist_fail  ('0)
  );

  // ---------------------------------------------------------------------------
  // Controller model
  // ---------------------------------------------------------------------------
  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t next_state(tap_state_t state, bit mode);
    case (state)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR        : SHIFT_IR;
      default:          return mode ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  endfunction

  function automatic bit shifting(tap_state_t state);
    return state == SHIFT_DR || state == SHIFT_IR;
  endfunction

  // ---------------------------------------------------------------------------
  // Checking
  // ---------------------------------------------------------------------------
  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // One tck cycle from a falling edge
  // ---------------------------------------------------------------------------
  // TMS and TDI change on the falling edge. The enable must hold through the
  // rising edge that moves the controller and follow it on the falling one.
  tap_state_t state   = TEST_LOGIC_RESET;
  bit         visited [tap_state_t];

  task automatic tap_step(input bit mode);
    tap_state_t previous;
    previous = state;
    tms = mode;
    tdi = 1'($urandom);

    @(posedge tck);
    state = next_state(state, mode);
    visited[state] = 1'b1;
    #(SETTLE * 1ps);
    check(tdo_en === shifting(previous),
          $sformatf("tdo_en %b after the rising edge into %s, expected %b", tdo_en, state.name(),
                    shifting(previous)));

    @(negedge tck);
    #(SETTLE * 1ps);
    check(tdo_en === shifting(state),
          $sformatf("tdo_en %b in %s, expected %b", tdo_en, state.name(), shifting(state)));
    check(tdo_en || tdo === 1'b0, $sformatf("tdo %b with tdo_en low in %s", tdo, state.name()));
  endtask

  task automatic tap_walk(input string modes);
    foreach (modes[i]) begin
      tap_step(modes[i] == "1");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    // TAP reset from the start, with tck running
    repeat (3) begin
      @(negedge tck);
      #(SETTLE * 1ps);
      check(tdo_en === 1'b0 && tdo === 1'b0, $sformatf("tdo_en %b tdo %b in TAP reset", tdo_en, tdo));
    end
    trst_n = 1'b1;
    @(negedge tck);

    // every state, Shift-DR and Shift-IR entered from Capture and from Exit2
    tap_walk("11");
    tap_walk("0100010010111");
    tap_walk("1000101011");
    tap_walk("0101100");
    tap_walk("1111");
    for (int code = TEST_LOGIC_RESET; code <= UPDATE_IR; code++) begin
      tap_state_t listed;
      listed = tap_state_t'(code);
      check(visited.exists(listed), $sformatf("%s not visited", listed.name()));
    end

    // TAP reset in Shift-DR clears the enable at once, between tck edges
    tap_walk("0100");
    check(state == SHIFT_DR && tdo_en === 1'b1, "tdo_en high in Shift-DR");
    @(posedge tck);
    #((TCK_HALF / 2) * 1ps);
    trst_n = 1'b0;
    #1ps;
    check(tdo_en === 1'b0, $sformatf("tdo_en %b at once under trst_n", tdo_en));

    // held low through tck edges while TMS would keep shifting
    tms = 1'b0;
    repeat (8) begin
      #((TCK_HALF / 2) * 1ps);
      check(tdo_en === 1'b0 && tdo === 1'b0, $sformatf("tdo_en %b tdo %b while trst_n is low", tdo_en, tdo));
    end
    @(negedge tck);
    tms = 1'b1;
    @(posedge tck);
    #((TCK_HALF / 2) * 1ps);
    trst_n = 1'b1;
    state = TEST_LOGIC_RESET;
    @(negedge tck);

    // Shift-IR after the TAP reset
    tap_walk("01100");
    check(state == SHIFT_IR && tdo_en === 1'b1, "tdo_en high in Shift-IR after the TAP reset");
    tap_walk("11111");

    if (errors == 0) begin
      $display("TEST PASS sch_tap_tb");
    end else begin
      $display("TEST FAIL sch_tap_tb (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("watchdog");
    $finish;
  end

endmodule
