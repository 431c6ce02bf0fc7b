// =============================================================================
// sch_tb_tap.sv : IEEE 1149.1 TAP master
// =============================================================================

`timescale 1ns/1ps

module sch_tb_tap (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  int  failures = 0;
  int  cycle = 0;
  bit  checks_on = 0;
  bit  abort = 0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // TDO in TAP reset
  // ---------------------------------------------------------------------------
  always @(posedge tck) begin
    cycle++;
    if (checks_on && !trst_n && tdo !== 1'b0) begin
      $display("BENCH FAIL tap: tdo is %b while trst_n is asserted, tck cycle %0d", tdo, cycle);
      failures++;
    end
  end

  // ---------------------------------------------------------------------------
  // Scan server
  // ---------------------------------------------------------------------------
  // A request walks TMS and TDI through a pattern of up to 80 cycles and
  // collects TDO. TMS and TDI change on the falling edge and TDO is sampled
  // on the rising one. While abort is set the pattern ends at once with TMS
  // high.
  bit          request = 1'b0;
  int          request_length;
  logic [79:0] request_tms;
  logic [79:0] request_tdi;
  logic [79:0] response_tdo;

  always begin
    @(negedge tck);
    if (request) begin
      response_tdo = '0;
      for (int i = 0; i < request_length; i++) begin
        if (abort) break;
        tms = request_tms[i];
        tdi = request_tdi[i];
        @(posedge tck);
        response_tdo[i] = tdo;
        if (i < request_length - 1) @(negedge tck);
      end
      if (abort) tms = 1'b1;
      request = 1'b0;
    end
  end

  task automatic run(input int length, input logic [79:0] tms_bits, input logic [79:0] tdi_bits,
                     output logic [79:0] tdo_bits);
    request_length = length;
    request_tms    = tms_bits;
    request_tdi    = tdi_bits;
    request        = 1'b1;
    wait (request == 1'b0);
    tdo_bits = response_tdo;
  endtask

  // ---------------------------------------------------------------------------
  // Sequences from and back to Run-Test/Idle
  // ---------------------------------------------------------------------------
  task automatic idle(input int cycles);
    logic [79:0] unused;
    run(cycles, 80'd0, 80'd0, unused);
  endtask

  // TMS is held high while trst_n rises, so the controller stays in
  // Test-Logic-Reset through the release
  task automatic hold_tms_high();
    tms = 1'b1;
  endtask

  task automatic reset_by_tms();
    logic [79:0] unused;
    run(6, 80'b011111, 80'd0, unused);
  endtask

  // Each scan starts with one cycle of TMS low, which also leaves
  // Test-Logic-Reset. Then Select-DR, Select-IR, Capture-IR, Shift-IR, four
  // bits, Update-IR and Run-Test/Idle.
  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [79:0] tdo_bits;
    run(11, 80'b011_0000_0110, {69'd0, 2'b00, instruction, 5'b00000}, tdo_bits);
    captured = tdo_bits[8:5];
  endtask

  // Idle, Select-DR, Capture-DR, Shift-DR, length bits, Update-DR, idle
  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic [79:0] tms_bits;
    logic [79:0] tdi_bits;
    logic [79:0] tdo_bits;
    tms_bits = 80'b10;
    tms_bits[length + 3] = 1'b1;
    tms_bits[length + 4] = 1'b1;
    tdi_bits = {16'd0, data_in} << 4;
    run(length + 6, tms_bits, tdi_bits, tdo_bits);
    data_out = 64'(tdo_bits >> 4);
    if (length < 64) data_out &= (64'd1 << length) - 64'd1;
  endtask

  // Instruction scan that pauses after two bits, returns to Shift-IR through
  // Exit2-IR, and pauses again before Update-IR
  task automatic shift_ir_paused(input logic [3:0] instruction, output logic [3:0] captured);
    logic [79:0] tdo_bits;
    logic [79:0] tdi_bits;
    tdi_bits = '0;
    tdi_bits[5]  = instruction[0];
    tdi_bits[6]  = instruction[1];
    tdi_bits[11] = instruction[2];
    tdi_bits[12] = instruction[3];
    run(17, 80'b0_1101_0010_0100_0110, tdi_bits, tdo_bits);
    captured = {tdo_bits[12], tdo_bits[11], tdo_bits[6], tdo_bits[5]};
  endtask

  // Data scan of length bits with a pause after the first split bits; it
  // leaves Pause-DR for Shift-DR, and at the end for Update-DR
  task automatic shift_dr_paused(input int length, input int split, input logic [63:0] data_in,
                                 output logic [63:0] data_out);
    logic [79:0] tms_bits;
    logic [79:0] tdi_bits;
    logic [79:0] tdo_bits;
    int edge_index;
    tms_bits = 80'b10;
    tdi_bits = '0;
    data_out = '0;
    for (int i = 0; i < split; i++) tdi_bits[4 + i] = data_in[i];
    tms_bits[3 + split] = 1'b1;
    tms_bits[6 + split] = 1'b1;
    for (int i = split; i < length; i++) tdi_bits[8 + i] = data_in[i];
    edge_index = 7 + length;
    tms_bits[edge_index] = 1'b1;
    tms_bits[edge_index + 3] = 1'b1;
    tms_bits[edge_index + 4] = 1'b1;
    run(edge_index + 6, tms_bits, tdi_bits, tdo_bits);
    for (int i = 0; i < split; i++) data_out[i] = tdo_bits[4 + i];
    for (int i = split; i < length; i++) data_out[i] = tdo_bits[8 + i];
  endtask

  // Capture-DR straight to Exit1-DR and Update-DR, with no shift
  task automatic capture_only();
    logic [79:0] unused;
    run(6, 80'b01_1010, 80'd0, unused);
  endtask

endmodule
