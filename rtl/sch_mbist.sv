// =============================================================================
// sch_mbist.sv : March C- controller for all 24 macros
// =============================================================================

module sch_mbist
  import sch_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,

  // collars
  output bist_bus_t             bist_short,
  output bist_bus_t             bist_long,
  input  logic [NUM_MACROS-1:0] macro_fail,

  // status
  output logic                  active,
  output logic                  active_next,
  output logic                  done,
  output logic [NUM_MACROS-1:0] fail_flags,
  output logic [15:0]           cycles
);

  // ---------------------------------------------------------------------------
  // Sequencers
  // ---------------------------------------------------------------------------
  logic      launch;
  bist_bus_t short_bus;
  bist_bus_t long_bus;
  logic      long_finished;

  assign launch = start & ~active;

  sch_march_sequencer #(.ADDRESS_W(8)) u_short_sequencer (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (launch),
    .bist     (short_bus),
    .finished ()
  );

  sch_march_sequencer #(.ADDRESS_W(11)) u_long_sequencer (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (launch),
    .bist     (long_bus),
    .finished (long_finished)
  );

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------
  // The collars' flags are final three cycles after the last read leaves the
  // sequencer. The drain waits a few more before they are taken.
  localparam logic [2:0] DRAIN_CYCLES = 3'd6;

  logic       clear;
  logic [2:0] drain;
  logic       draining;

  assign draining    = drain != 3'd0;
  assign active_next = launch | (active & ~(drain == 3'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      clear  <= 1'b1;
      drain  <= '0;
    end else begin
      active <= active_next;
      clear  <= launch;
      if (long_finished) begin
        drain <= DRAIN_CYCLES;
      end else if (draining) begin
        drain <= drain - 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done       <= 1'b0;
      fail_flags <= '0;
      cycles     <= '0;
    end else if (launch) begin
      done       <= 1'b0;
      fail_flags <= '0;
      cycles     <= 16'd1;
    end else if (active) begin
      cycles <= cycles + 16'd1;
      if (drain == 3'd1) begin
        done       <= 1'b1;
        fail_flags <= macro_fail;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Buses to the collars
  // ---------------------------------------------------------------------------
  always_comb begin
    bist_short        = short_bus;
    bist_short.active = active;
    bist_short.clear  = clear;
    bist_long         = long_bus;
    bist_long.active  = active;
    bist_long.clear   = clear;
  end

endmodule
