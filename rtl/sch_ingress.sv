// =============================================================================
// sch_ingress.sv : ingress skid buffer and descriptor checks
// =============================================================================

module sch_ingress
  import sch_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pin_rst_n,
  input  logic               bist_next,
  input  logic               init_done,

  // pins
  input  logic               ing_valid,
  output logic               ing_ready,
  input  logic [79:0]        ing_data,

  // to the core
  output logic               enqueue_valid,
  input  logic               enqueue_ready,
  output descriptor_t        enqueue_descriptor,
  output logic [MCAST_W-1:0] enqueue_mcast_group,

  // error pulses
  output logic               parity_error,
  output logic               format_error
);

  // ---------------------------------------------------------------------------
  // Checks at the pins
  // ---------------------------------------------------------------------------
  ingress_word_t pin_word;
  logic          pin_parity_bad;
  logic          pin_format_bad;

  assign pin_word       = ingress_word_t'(ing_data);
  assign pin_parity_bad = descriptor_parity(pin_word.descriptor) != pin_word.parity;
  logic          pin_atomic_multicast;

  // A multicast word may not be ATOMIC, since its replicas share one list place
  assign pin_atomic_multicast = (pin_word.mcast_group != '0) & (pin_word.descriptor.tag_type == TAG_ATOMIC);
  assign pin_format_bad       = (pin_word.descriptor.tag_type == TAG_GRANT) | pin_atomic_multicast;

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------
  logic               accept_q;
  logic               take;
  logic               main_valid_q;
  logic               main_parity_bad_q;
  logic               main_format_bad_q;
  descriptor_t        main_descriptor_q;
  logic [MCAST_W-1:0] main_group_q;
  logic               skid_valid_q;
  logic               skid_parity_bad_q;
  logic               skid_format_bad_q;
  descriptor_t        skid_descriptor_q;
  logic [MCAST_W-1:0] skid_group_q;
  logic               main_bad;
  logic               pop;
  logic               skid_valid_next;

  // The pin is gated by the reset pin at once, and by a BIST run from the edge
  // at which it starts, so that no word is taken at the edge where a reset or
  // a BIST hold begins.
  logic pin_enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_enable_q <= 1'b0;
    end else begin
      pin_enable_q <= ~bist_next;
    end
  end

  assign ing_ready = accept_q & pin_enable_q & pin_rst_n;
  assign take      = ing_valid & ing_ready;
  assign main_bad  = main_parity_bad_q | main_format_bad_q;
  assign pop       = main_valid_q & (enqueue_ready | main_bad);

  assign skid_valid_next = skid_valid_q ? ~pop : (take & main_valid_q & ~pop);

  // Nothing more is taken behind a multicast word until it has left for the
  // core, from when init_done covers its replication.
  logic multicast_held_q;
  logic pin_multicast;
  logic main_multicast;

  assign pin_multicast  = pin_word.mcast_group != '0;
  assign main_multicast = main_group_q != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q         <= 1'b0;
      main_valid_q     <= 1'b0;
      skid_valid_q     <= 1'b0;
      multicast_held_q <= 1'b0;
    end else begin
      accept_q         <= init_done & ~skid_valid_next & ~multicast_held_q & ~(take & pin_multicast);
      main_valid_q     <= skid_valid_q | take | (main_valid_q & ~pop);
      skid_valid_q     <= skid_valid_next;
      multicast_held_q <= (multicast_held_q & ~(pop & main_multicast)) | (take & pin_multicast);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid_q && pop) begin
      main_parity_bad_q <= skid_parity_bad_q;
      main_format_bad_q <= skid_format_bad_q;
      main_descriptor_q <= skid_descriptor_q;
      main_group_q      <= skid_group_q;
    end else if (take && (pop || !main_valid_q)) begin
      main_parity_bad_q <= pin_parity_bad;
      main_format_bad_q <= pin_format_bad;
      main_descriptor_q <= pin_word.descriptor;
      main_group_q      <= pin_word.mcast_group;
    end
  end

  always_ff @(posedge clk) begin
    if (take && main_valid_q && !pop) begin
      skid_parity_bad_q <= pin_parity_bad;
      skid_format_bad_q <= pin_format_bad;
      skid_descriptor_q <= pin_word.descriptor;
      skid_group_q      <= pin_word.mcast_group;
    end
  end

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------
  assign enqueue_valid       = main_valid_q & ~main_bad;
  assign enqueue_descriptor  = main_descriptor_q;
  assign enqueue_mcast_group = main_group_q;

  // ---------------------------------------------------------------------------
  // Error pulses
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_error <= 1'b0;
      format_error <= 1'b0;
    end else begin
      parity_error <= main_valid_q & main_parity_bad_q;
      format_error <= main_valid_q & ~main_parity_bad_q & main_format_bad_q;
    end
  end

endmodule
