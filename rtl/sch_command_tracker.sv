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
  input  logic [NUM_PORTS-1:0]                 pin_command_bad,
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
  //
  // The transfers are registered at the pins, the check result is the port's
  // own pin register, and a command is recorded one cycle later with an age
  // of 1. In that cycle an empty record shows the arriving command itself at
  // age 0, so the age seen by the intake is the same as if it had been
  // recorded at the pins.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic            arrival_q;
    logic            work_q;
    logic [5:0]      words_out;
    logic [1:0][7:0] command_age;
    logic [1:0][5:0] command_seen;
    logic            read_slot;
    logic            write_slot;
    logic            command_write;
    logic            arrival_head;

    // pin registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrival_q <= 1'b0;
        work_q    <= 1'b0;
      end else begin
        arrival_q <= pin_command[p];
        work_q    <= pin_work[p];
      end
    end

    // records
    assign command_write = arrival_q & ~pin_command_bad[p];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        words_out  <= '0;
        read_slot  <= 1'b0;
        write_slot <= 1'b0;
      end else begin
        words_out  <= words_out + 6'(work_q);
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
          command_age[k] <= 8'd1;
        end else if (command_age[k] != 8'hFF) begin
          command_age[k] <= command_age[k] + 8'd1;
        end
      end
    end

    // head
    // A port that holds an arriving command holds at most one other, so equal
    // slots then mean that the records are empty.
    assign arrival_head       = command_write & (read_slot == write_slot);
    assign head_age[p]        = arrival_head ? 8'd0 : command_age[read_slot];
    assign head_words_seen[p] = arrival_head ? words_out : command_seen[read_slot];
  end

endmodule
