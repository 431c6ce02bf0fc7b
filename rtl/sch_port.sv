// =============================================================================
// sch_port.sv : work output and command input of one port
// =============================================================================

module sch_port
  import sch_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          init_done,

  // pins
  output logic          work_valid,
  input  logic          work_ready,
  output logic [71:0]   work_data,
  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic [47:0]   cmd_data,

  // work from the core
  input  logic          deliver_valid,
  output logic          deliver_ready,
  input  work_word_t    deliver_word,

  // commands to the core
  output logic          command_valid,
  input  logic          command_ready,
  output command_word_t command_word,

  // error pulse
  output logic          command_error
);

endmodule
