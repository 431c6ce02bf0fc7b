// =============================================================================
// sch_port.sv : work output and command input of one port
// =============================================================================

module sch_port
  import sch_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pin_rst_n,
  input  logic          bist_next,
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

  // check result of the word in the pin register
  output logic          arrival_bad,

  // error pulse
  output logic          command_error
);

  // ---------------------------------------------------------------------------
  // Work output skid buffer
  // ---------------------------------------------------------------------------
  // Pin gating: the reset pin at once, and a BIST run from the edge at which
  // it starts, through a register of the port's own
  logic pin_enable_q;
  logic pin_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_enable_q <= 1'b0;
    end else begin
      pin_enable_q <= ~bist_next;
    end
  end

  assign pin_enable = pin_enable_q & pin_rst_n;

  logic       work_accept_q;
  logic       work_take;
  logic       work_pop;
  logic       work_main_valid_q;
  work_word_t work_main_q;
  logic       work_skid_valid_q;
  work_word_t work_skid_q;
  logic       work_skid_valid_next;

  assign deliver_ready = work_accept_q;
  assign work_take     = deliver_valid & work_accept_q;
  assign work_valid    = work_main_valid_q & pin_enable;
  assign work_data     = work_main_q;
  assign work_pop      = work_valid & work_ready;

  assign work_skid_valid_next = work_skid_valid_q ? ~work_pop : (work_take & work_main_valid_q & ~work_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_accept_q     <= 1'b0;
      work_main_valid_q <= 1'b0;
      work_skid_valid_q <= 1'b0;
    end else begin
      work_accept_q     <= ~work_skid_valid_next;
      work_main_valid_q <= work_skid_valid_q | work_take | (work_main_valid_q & ~work_pop);
      work_skid_valid_q <= work_skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (work_skid_valid_q && work_pop) begin
      work_main_q <= work_skid_q;
    end else if (work_take && (work_pop || !work_main_valid_q)) begin
      work_main_q <= deliver_word;
    end
  end

  always_ff @(posedge clk) begin
    if (work_take && work_main_valid_q && !work_pop) begin
      work_skid_q <= deliver_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Command pin registers
  // ---------------------------------------------------------------------------
  // The word and its check result load whenever the port is ready, so the
  // pins reach no enable and no register past these.
  command_word_t pin_command;
  logic          pin_bad;
  logic          command_accept_q;
  logic          command_take;
  logic          arrival_valid_q;
  logic          arrival_bad_q;
  command_word_t arrival_q;

  assign pin_command  = command_word_t'(cmd_data);
  assign pin_bad      = command_check(cmd_data[43:0]) != pin_command.check
                      || (pin_command.opcode != CMD_SWITCH && pin_command.opcode != CMD_COMPLETE)
                      || (pin_command.opcode == CMD_SWITCH && pin_command.tag_type != TAG_ATOMIC);
  assign cmd_ready    = command_accept_q & pin_enable;
  assign command_take = cmd_valid & cmd_ready;

  always_ff @(posedge clk) begin
    if (command_accept_q) begin
      arrival_bad_q <= pin_bad;
      arrival_q     <= pin_command;
    end
  end

  assign arrival_bad = arrival_bad_q;

  // ---------------------------------------------------------------------------
  // Command queue
  // ---------------------------------------------------------------------------
  // The held register is the head when it is full, and the arrival register
  // waits behind it. A command that fails its checks leaves as soon as it is
  // at the head.
  logic          held_valid_q;
  logic          held_bad_q;
  command_word_t held_q;
  logic          head_valid;
  logic          head_bad;
  logic          command_pop;
  logic          arrival_move;
  logic          arrival_stay;
  logic          held_valid_next;
  logic          arrival_valid_next;

  assign head_valid         = held_valid_q | arrival_valid_q;
  assign head_bad           = held_valid_q ? held_bad_q : arrival_bad_q;
  assign command_pop        = head_valid & (command_ready | head_bad);
  assign arrival_move       = arrival_valid_q & (held_valid_q ? command_pop : ~command_pop);
  assign arrival_stay       = arrival_valid_q & held_valid_q & ~command_pop;
  assign held_valid_next    = arrival_move | (held_valid_q & ~command_pop);
  assign arrival_valid_next = command_take | arrival_stay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_accept_q <= 1'b0;
      held_valid_q     <= 1'b0;
      arrival_valid_q  <= 1'b0;
    end else begin
      command_accept_q <= init_done & ~(held_valid_next & arrival_valid_next);
      held_valid_q     <= held_valid_next;
      arrival_valid_q  <= arrival_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_move) begin
      held_bad_q <= arrival_bad_q;
      held_q     <= arrival_q;
    end
  end

  assign command_valid = head_valid & ~head_bad;
  assign command_word  = held_valid_q ? held_q : arrival_q;

  // ---------------------------------------------------------------------------
  // Error pulse
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_error <= 1'b0;
    end else begin
      command_error <= head_valid & head_bad;
    end
  end

endmodule
