// =============================================================================
// sch_tag_switch.sv : commands, grant tests and atomic waiter queues
// =============================================================================

module sch_tag_switch
  import sch_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  output logic                                 atomic_ready,

  // test
  input  bist_bus_t                            bist_short,
  output logic                                 atomic_fail,

  // commands from the ports
  input  logic [NUM_PORTS-1:0]                 port_command_valid,
  input  command_word_t [NUM_PORTS-1:0]        port_command_word,
  output logic [NUM_PORTS-1:0]                 port_command_ready,
  input  logic [NUM_PORTS-1:0][7:0]            port_command_age,
  input  logic [NUM_PORTS-1:0][5:0]            port_command_words_seen,

  // commands to the engine
  output logic                                 command_valid,
  output logic [PORT_W-1:0]                    command_port,
  output command_word_t                        command_word,
  output logic [5:0]                           command_words_seen,
  input  logic                                 command_accept,

  // grant tests
  input  logic                                 test_valid,
  input  logic [INFLIGHT_W-1:0]                test_index,
  input  logic [TAG_W-1:0]                     test_tag,
  output logic                                 test_take,
  output logic                                 test_blocked,
  output logic [INFLIGHT_W-1:0]                test_blocked_index,
  output logic                                 search_valid,
  output logic [TAG_W-1:0]                     search_tag,
  input  logic                                 search_grant,
  input  logic                                 search_done,
  input  logic                                 search_owner_b,
  input  logic                                 search_owner_engine,
  input  logic                                 search_hold,
  output logic                                 grant_valid,
  output logic [INFLIGHT_W-1:0]                grant_index,
  input  logic                                 grant_accept,

  // atomic queue memory for the engine
  output logic                                 atomic_room,
  input  logic                                 atomic_read,
  input  logic [AQUEUE_W-1:0]                  atomic_read_index,
  output queue_word_t                          atomic_data,
  input  logic                                 atomic_write,
  input  logic [AQUEUE_W-1:0]                  atomic_write_index,
  input  queue_word_t                          atomic_write_data
);

  // ---------------------------------------------------------------------------
  // Command intake, oldest at the pins first
  // ---------------------------------------------------------------------------
  // Commands of different ports take effect in their order at the pins, so
  // the intake takes the one that has waited longest. Ties, which are
  // commands of one cycle, go to the lower port.
  //
  // The age comparison of every pair of heads is registered, and it still
  // holds a cycle later because ages rise together. A head of age 0 arrived
  // at the pins in the last cycle, so it is the youngest without a
  // comparison. Any other head that is new in this cycle has no registered
  // comparison yet, and the intake then waits one cycle for it.
  localparam int PAIRS = NUM_PORTS * (NUM_PORTS - 1) / 2;

  logic [PAIRS-1:0]                    age_greater_q;
  logic [NUM_PORTS-1:0]                age_zero;
  logic [NUM_PORTS-1:0]                head_valid_q;
  logic [NUM_PORTS-1:0]                head_taken_q;
  logic [NUM_PORTS-1:0]                head_unordered;
  logic [NUM_PORTS-1:0]                older_than_all;
  logic [PORT_W-1:0]                   chosen;
  command_word_t                       chosen_word;
  logic [5:0]                          chosen_words_seen;
  logic                                chosen_valid;
  logic                                load;

  // pairwise comparison, lower port second
  always_ff @(posedge clk) begin
    for (int p = 1; p < NUM_PORTS; p++) begin
      for (int q = 0; q < p; q++) begin
        age_greater_q[p * (p - 1) / 2 + q] <= port_command_age[p] > port_command_age[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= '0;
      head_taken_q <= '0;
    end else begin
      head_valid_q <= port_command_valid;
      head_taken_q <= port_command_valid & port_command_ready;
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      age_zero[p] = port_command_age[p] == 8'd0;
    end
  end

  assign head_unordered = port_command_valid & (head_taken_q | ~head_valid_q) & ~age_zero;

  // oldest head
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      older_than_all[p] = port_command_valid[p];
      for (int q = 0; q < NUM_PORTS; q++) begin
        if (q < p) begin
          older_than_all[p] &= ~port_command_valid[q]
                             | (~age_zero[p] & (age_zero[q] | age_greater_q[p * (p - 1) / 2 + q]));
        end else if (q > p) begin
          older_than_all[p] &= ~port_command_valid[q]
                             | age_zero[q]
                             | (~age_zero[p] & ~age_greater_q[q * (q - 1) / 2 + p]);
        end
      end
    end
  end

  // At most one head is the oldest, so the choice is an OR of the offers.
  always_comb begin
    chosen            = '0;
    chosen_word       = '0;
    chosen_words_seen = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (older_than_all[p]) begin
        chosen            = chosen | PORT_W'(p);
        chosen_word       = command_word_t'(chosen_word | port_command_word[p]);
        chosen_words_seen = chosen_words_seen | port_command_words_seen[p];
      end
    end
  end

  assign chosen_valid = (|older_than_all) & ~(|head_unordered);

  // The intake holds two commands, and its room is a register, so the
  // engine's take does not reach the ports' pops. A command taken here is
  // older at the pins than every command that a port offers later, so the
  // two leave in pin order.
  logic [1:0]        intake_count;
  logic [1:0]        intake_count_next;
  logic              intake_room;
  logic [PORT_W-1:0] second_port;
  command_word_t     second_word;
  logic [5:0]        second_words_seen;

  assign load               = chosen_valid & intake_room;
  assign port_command_ready = load ? older_than_all : '0;
  assign command_valid      = intake_count != 2'd0;
  assign intake_count_next  = intake_count + 2'(load) - 2'(command_valid & command_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_count <= '0;
      intake_room  <= 1'b0;
    end else begin
      intake_count <= intake_count_next;
      intake_room  <= intake_count_next <= 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid && command_accept && intake_count == 2'd2) begin
      command_port       <= second_port;
      command_word       <= second_word;
      command_words_seen <= second_words_seen;
    end else if (load && (intake_count == 2'd0 || (intake_count == 2'd1 && command_accept))) begin
      command_port       <= chosen;
      command_word       <= chosen_word;
      command_words_seen <= chosen_words_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      second_port       <= chosen;
      second_word       <= chosen_word;
      second_words_seen <= chosen_words_seen;
    end
  end

  // ---------------------------------------------------------------------------
  // Grant test: the head waiter is granted when no entry holds its tag
  // ---------------------------------------------------------------------------
  logic                  testing;
  logic [INFLIGHT_W-1:0] testing_index;

  assign search_valid       = test_valid & ~testing & ~grant_valid;
  assign search_tag         = test_tag;
  assign test_take          = search_valid & search_grant;
  assign test_blocked       = testing & search_done & ~search_owner_b & ~search_owner_engine & search_hold;
  assign test_blocked_index = testing_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      testing     <= 1'b0;
      grant_valid <= 1'b0;
    end else begin
      testing     <= test_take | (testing & ~(search_done & ~search_owner_b & ~search_owner_engine));
      grant_valid <= (testing & search_done & ~search_owner_b & ~search_owner_engine & ~search_hold) | (grant_valid & ~grant_accept);
    end
  end

  always_ff @(posedge clk) begin
    if (test_take) begin
      testing_index <= test_index;
    end
    if (testing && search_done && !search_owner_b) begin
      grant_index <= testing_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Atomic queue heads and tails
  // ---------------------------------------------------------------------------
  logic [8:0]         clear_address;
  logic               clearing;
  logic               port_req;
  logic               port_write;
  logic [7:0]         port_address;
  logic [TABLE_W-1:0] port_wdata;
  logic [TABLE_W-1:0] macro_rdata;
  logic [TABLE_W-1:0] read_data;
  logic [3:0]         occupancy;
  logic [3:0]         pending;
  logic               side_grant;
  logic               side_valid;
  logic [TABLE_W-1:0] side_data;

  assign clearing     = ~clear_address[8];
  assign atomic_ready = ~clearing;
  assign atomic_room  = ~clearing & occupancy <= 4'd2;
  assign atomic_data  = queue_word_t'(read_data);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 9'd1;
    end
  end

  sch_memory_port #(
    .ADDRESS_W (AQUEUE_W),
    .DATA_W    (TABLE_W),
    .DEPTH     (12)
  ) u_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .main_read     (atomic_read),
    .main_address  (atomic_read_index),
    .main_data     (read_data),
    .side_read     (1'b0),
    .side_address  ('0),
    .side_grant    (side_grant),
    .side_valid    (side_valid),
    .side_data     (side_data),
    .write_valid   ({1'b0, atomic_write}),
    .write_address ({AQUEUE_W'(0), atomic_write_index}),
    .write_data    ({TABLE_W'(0), TABLE_W'(atomic_write_data)}),
    .occupancy     (occupancy),
    .pending_count (pending),
    .macro_req     (port_req),
    .macro_write   (port_write),
    .macro_address (port_address),
    .macro_wdata   (port_wdata),
    .macro_rdata   (macro_rdata)
  );

  sch_sram_256x34 u_macro (
    .clk       (clk),
    .req       (clearing | port_req),
    .write     (clearing | port_write),
    .addr      (clearing ? clear_address[7:0] : port_address),
    .wdata     (clearing ? TABLE_W'(0) : port_wdata),
    .rdata     (macro_rdata),
    .bist      (bist_short),
    .bist_fail (atomic_fail)
  );

endmodule
