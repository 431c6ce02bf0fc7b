// =============================================================================
// sch_march_sequencer.sv : March C- address and operation sequencer
// =============================================================================

module sch_march_sequencer
  import sch_pkg::*;
#(
  parameter int ADDRESS_W = 8
) (
  input  logic      clk,
  input  logic      rst_n,
  input  logic      start,
  output bist_bus_t bist,
  output logic      finished
);

  // ---------------------------------------------------------------------------
  // Elements: {w0} up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) {r0}
  // ---------------------------------------------------------------------------
  localparam logic [2:0]           LAST_ELEMENT = 3'd5;
  localparam logic [ADDRESS_W-1:0] TOP_ADDRESS  = '1;

  logic                 running;
  logic [2:0]           element;
  logic [ADDRESS_W-1:0] address;
  logic                 second;
  logic                 paired;
  logic                 down;
  logic                 write_op;
  logic                 value;
  logic                 address_done;
  logic                 element_done;

  assign paired       = element != 3'd0 && element != LAST_ELEMENT;
  assign down         = element == 3'd3 || element == 3'd4;
  assign write_op     = element == 3'd0 || second;
  assign address_done = !paired || second;
  assign element_done = address_done && address == (down ? '0 : TOP_ADDRESS);

  // The read of a pair expects what the element before it wrote, and the
  // write stores its complement.
  assign value = second ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);

  // ---------------------------------------------------------------------------
  // Step
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= '0;
      address <= '0;
      second  <= 1'b0;
    end else if (!running) begin
      running <= start;
      element <= '0;
      address <= '0;
      second  <= 1'b0;
    end else if (!address_done) begin
      second <= 1'b1;
    end else if (element_done) begin
      running <= element != LAST_ELEMENT;
      element <= element + 3'd1;
      address <= (element == 3'd2 || element == 3'd3) ? TOP_ADDRESS : '0;
      second  <= 1'b0;
    end else begin
      address <= down ? address - 1'b1 : address + 1'b1;
      second  <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Bus register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist.active <= 1'b0;
      bist.clear  <= 1'b0;
      bist.read   <= 1'b0;
      bist.write  <= 1'b0;
      bist.check  <= 1'b0;
      finished    <= 1'b0;
    end else begin
      bist.active <= running;
      bist.clear  <= 1'b0;
      bist.read   <= running & ~write_op;
      bist.write  <= running & write_op;
      bist.check  <= running & ~write_op;
      finished    <= running & element_done & element == LAST_ELEMENT;
    end
  end

  always_ff @(posedge clk) begin
    bist.address  <= 11'(address);
    bist.data     <= value;
    bist.expected <= value;
  end

endmodule
