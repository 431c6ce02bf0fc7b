// =============================================================================
// sch_command_tracker.sv : pin order and timing of port commands
// =============================================================================

module sch_command_tracker
  import sch_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // command and work transfers at the pins
  input  logic [NUM_PORTS-1:0]                 pin_command,
  input  logic [NUM_PORTS-1:0][47:0]           pin_command_data,
  input  logic [NUM_PORTS-1:0]                 pin_work,

  // commands leaving the ports for the core
  input  logic [NUM_PORTS-1:0]                 command_take,

  // head command of each port
  output logic [NUM_PORTS-1:0][7:0]            head_age,
  output logic [NUM_PORTS-1:0][5:0]            head_words_seen
);

  // ---------------------------------------------------------------------------
  // Per port
  // ---------------------------------------------------------------------------
  // Each port holds at most two checked commands, so a two-deep record
  // follows it exactly. With each command goes the number of work words that
  // its port had transferred when the command crossed the pins. Each record
  // counts its own age, which stops at 255 and so keeps the order of commands
  // that wait longer, and leaves no subtraction on the way to the intake.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    command_word_t   command;
    logic            command_good;
    logic [5:0]      words_out;
    logic [1:0][7:0] command_age;
    logic [1:0][5:0] command_seen;
    logic            read_slot;
    logic            write_slot;
    logic            command_write;

    assign command       = command_word_t'(pin_command_data[p]);
    assign command_good  = command_check(pin_command_data[p][43:0]) == command.check
                         & (command.opcode == CMD_COMPLETE
                            | (command.opcode == CMD_SWITCH & command.tag_type == TAG_ATOMIC));
    assign command_write = pin_command[p] & command_good;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        words_out  <= '0;
        read_slot  <= 1'b0;
        write_slot <= 1'b0;
      end else begin
        words_out  <= words_out + 6'(pin_work[p]);
        read_slot  <= read_slot ^ command_take[p];
        write_slot <= write_slot ^ command_write;
      end
    end

    always_ff @(posedge clk) begin
      if (command_write) begin
        command_seen[write_slot] <= words_out;
      end
    end

    for (genvar k = 0; k < 2; k++) begin : g_age
      always_ff @(posedge clk) begin
        if (command_write && write_slot == 1'(k)) begin
          command_age[k] <= '0;
        end else if (command_age[k] != 8'hFF) begin
          command_age[k] <= command_age[k] + 8'd1;
        end
      end
    end

    assign head_age[p]        = command_age[read_slot];
    assign head_words_seen[p] = command_seen[read_slot];
  end

endmodule
