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

  // work words on their way to the pins
  input  logic [NUM_PORTS-1:0]                 handoff,
  input  work_word_t [NUM_PORTS-1:0]           handoff_word,
  input  logic [NUM_PORTS-1:0]                 holding,
  input  work_word_t [NUM_PORTS-1:0]           holding_word,
  input  logic                                 stage_valid,
  input  logic [PORT_W-1:0]                    stage_port,
  input  logic [INFLIGHT_W-1:0]                stage_index,
  input  logic                                 stage_first,
  input  logic [2:0]                           read_valid,
  input  logic [2:0][PORT_W-1:0]               read_port,
  input  logic [2:0][INFLIGHT_W-1:0]           read_index,

  // head command of each port
  output logic [NUM_PORTS-1:0][7:0]            head_age,
  output logic [NUM_PORTS-1:0]                 head_early_first,
  output logic [NUM_PORTS-1:0]                 head_early_grant
);

  // ---------------------------------------------------------------------------
  // Time at the pins
  // ---------------------------------------------------------------------------
  logic [7:0] now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Per port
  // ---------------------------------------------------------------------------
  // Each port holds at most two checked commands, and its work buffer at most
  // two words, so two-deep records follow both exactly.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    command_word_t           command;
    logic                    command_good;
    logic [1:0][HANDLE_W-1:0] sent_handle;
    logic [1:0]              sent_grant;
    logic [1:0]              sent_valid;
    logic [1:0][7:0]         command_time;
    logic [1:0]              command_first;
    logic [1:0]              command_grant;
    logic                    command_read;
    logic                    command_write;
    logic                    transit_first;
    logic                    transit_grant;

    assign command      = command_word_t'(pin_command_data[p]);
    assign command_good = command_check(pin_command_data[p][43:0]) == command.check
                        & (command.opcode == CMD_COMPLETE
                           | (command.opcode == CMD_SWITCH & command.tag_type == TAG_ATOMIC));

    // words handed to the port and not yet at its pins
    logic sent_read;
    logic sent_write;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sent_valid <= '0;
        sent_read  <= 1'b0;
        sent_write <= 1'b0;
      end else begin
        if (pin_work[p]) begin
          sent_valid[sent_read] <= 1'b0;
        end
        if (handoff[p]) begin
          sent_valid[sent_write] <= 1'b1;
        end
        sent_read  <= sent_read ^ pin_work[p];
        sent_write <= sent_write ^ handoff[p];
      end
    end

    always_ff @(posedge clk) begin
      if (handoff[p]) begin
        sent_handle[sent_write] <= handoff_word[p].handle;
        sent_grant[sent_write]  <= handoff_word[p].descriptor.tag_type == TAG_GRANT;
      end
    end

    // a word for the command's handle still on its way to the pins
    always_comb begin
      transit_first = 1'b0;
      transit_grant = 1'b0;
      for (int s = 0; s < 2; s++) begin
        if (sent_valid[s] && sent_handle[s] == command.handle) begin
          transit_grant |= sent_grant[s];
          transit_first |= ~sent_grant[s];
        end
      end
      if (holding[p] && holding_word[p].handle == command.handle) begin
        transit_grant |= holding_word[p].descriptor.tag_type == TAG_GRANT;
        transit_first |= holding_word[p].descriptor.tag_type != TAG_GRANT;
      end
      if (stage_valid && stage_port == PORT_W'(p) && HANDLE_W'(stage_index) == command.handle) begin
        transit_grant |= ~stage_first;
        transit_first |= stage_first;
      end
      for (int r = 0; r < 3; r++) begin
        if (read_valid[r] && read_port[r] == PORT_W'(p) && HANDLE_W'(read_index[r]) == command.handle) begin
          transit_first = 1'b1;
        end
      end
    end

    // checked commands in the port, with their time and what was in transit
    assign command_write = pin_command[p] & command_good;
    assign command_read  = command_take[p];

    logic       read_slot;
    logic       write_slot;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_slot  <= 1'b0;
        write_slot <= 1'b0;
      end else begin
        read_slot  <= read_slot ^ command_read;
        write_slot <= write_slot ^ command_write;
      end
    end

    always_ff @(posedge clk) begin
      if (command_write) begin
        command_time[write_slot]  <= now;
        command_first[write_slot] <= transit_first;
        command_grant[write_slot] <= transit_grant;
      end
    end

    assign head_age[p]         = now - command_time[read_slot];
    assign head_early_first[p] = command_first[read_slot];
    assign head_early_grant[p] = command_grant[read_slot];
  end

endmodule
