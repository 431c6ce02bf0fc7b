// =============================================================================
// sch_descriptor_store.sv : sixteen descriptor banks and their arbiter
// =============================================================================

module sch_descriptor_store
  import sch_pkg::*;
(
  input  logic              clk,

  // test
  input  bist_bus_t         bist_short,
  output logic [15:0]       bank_fail,

  // writes, never refused, and a read gives way to a write of its bank
  input  logic              write_valid,
  input  logic [SLOT_W-1:0] write_slot,
  input  descriptor_t       write_data,

  // delivery reads
  input  logic              deliver_read,
  input  logic [SLOT_W-1:0] deliver_slot,
  output logic              deliver_grant,
  output descriptor_t       deliver_data,

  // refill reads
  input  logic              refill_read,
  input  logic [SLOT_W-1:0] refill_slot,
  output logic              refill_grant,
  output descriptor_t       refill_data
);

  // ---------------------------------------------------------------------------
  // Bank choice
  // ---------------------------------------------------------------------------
  logic [3:0] write_bank;
  logic [3:0] deliver_bank;
  logic [3:0] refill_bank;

  assign write_bank   = write_slot[11:8];
  assign deliver_bank = deliver_slot[11:8];
  assign refill_bank  = refill_slot[11:8];

  assign deliver_grant = deliver_read & ~(write_valid & write_bank == deliver_bank);
  assign refill_grant  = refill_read & ~(write_valid & write_bank == refill_bank)
                       & ~(deliver_read & deliver_bank == refill_bank);

  // ---------------------------------------------------------------------------
  // Banks, read data registered straight from the macros
  // ---------------------------------------------------------------------------
  logic [15:0][63:0] bank_data;

  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic        request;
    logic        write;
    logic [7:0]  address;
    logic [63:0] rdata;

    always_comb begin
      request = 1'b1;
      write   = 1'b0;
      address = refill_slot[7:0];
      if (write_valid && write_bank == 4'(b)) begin
        write   = 1'b1;
        address = write_slot[7:0];
      end else if (deliver_grant && deliver_bank == 4'(b)) begin
        address = deliver_slot[7:0];
      end else if (!(refill_grant && refill_bank == 4'(b))) begin
        request = 1'b0;
      end
    end

    sch_sram_256x64 u_macro (
      .clk       (clk),
      .req       (request),
      .write     (write),
      .addr      (address),
      .wdata     (write_data),
      .rdata     (rdata),
      .bist      (bist_short),
      .bist_fail (bank_fail[b])
    );

    always_ff @(posedge clk) begin
      bank_data[b] <= rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data to each client, three cycles after its grant
  // ---------------------------------------------------------------------------
  logic [2:0][3:0] deliver_stage;
  logic [2:0][3:0] refill_stage;

  always_ff @(posedge clk) begin
    deliver_stage <= {deliver_stage[1:0], deliver_bank};
    refill_stage  <= {refill_stage[1:0], refill_bank};
  end

  assign deliver_data = descriptor_t'(bank_data[deliver_stage[2]]);
  assign refill_data  = descriptor_t'(bank_data[refill_stage[2]]);

endmodule
