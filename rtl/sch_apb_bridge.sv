// =============================================================================
// sch_apb_bridge.sv : APB slave and handshake into the core domain
// =============================================================================

module sch_apb_bridge (
  // APB
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        scan_mode,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core domain
  input  logic        clk,
  output logic        request_valid,
  output logic        request_write,
  output logic [11:2] request_address,
  output logic [31:0] request_wdata,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  // ===========================================================================
  // APB domain
  // ===========================================================================
  logic        apb_sync_rst_n;
  logic        request_q;
  logic        write_q;
  logic [11:2] address_q;
  logic [31:0] wdata_q;
  logic        ready_q;
  logic        error_q;
  logic [31:0] rdata_q;
  logic        acknowledge_apb;
  logic        access;
  logic        request_core;
  logic        acknowledge_q;
  logic        error_core_q;
  logic [31:0] rdata_core_q;

  sch_reset_sync u_apb_reset_sync (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (apb_sync_rst_n)
  );

  // The acknowledge is level coded, so a new request is raised only after the
  // last one has been seen to drop. A reset of either side alone then leaves
  // no edge pending.
  assign access = apb_psel & apb_penable & ~ready_q;

  always_ff @(posedge apb_clk) begin
    if (!apb_sync_rst_n) begin
      request_q <= 1'b0;
      ready_q   <= 1'b0;
    end else begin
      request_q <= request_q ? ~acknowledge_apb : (access & ~acknowledge_apb);
      ready_q   <= request_q & acknowledge_apb;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!request_q) begin
      write_q   <= apb_pwrite;
      address_q <= apb_paddr[11:2];
      wdata_q   <= apb_pwdata;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (request_q && acknowledge_apb) begin
      error_q <= error_core_q;
      rdata_q <= rdata_core_q;
    end
  end

  // Outputs fall with the pin, ahead of the synchronized reset.
  assign apb_pready  = ready_q & apb_rst_n;
  assign apb_pslverr = ready_q & error_q & apb_rst_n;
  assign apb_prdata  = rdata_q & {32{ready_q & apb_rst_n}};

  sch_sync_bit u_acknowledge_sync (
    .clk      (apb_clk),
    .data_in  (acknowledge_q),
    .data_out (acknowledge_apb)
  );

  // ===========================================================================
  // Core domain
  // ===========================================================================
  sch_sync_bit u_request_sync (
    .clk      (clk),
    .data_in  (request_q),
    .data_out (request_core)
  );

  assign request_valid   = request_core & ~acknowledge_q;
  assign request_write   = write_q;
  assign request_address = address_q;
  assign request_wdata   = wdata_q;

  // No reset here: the core reset must not stop the answer, because an access
  // during the core reset ends with an error that the register block gives.
  always_ff @(posedge clk) begin
    acknowledge_q <= request_core & (acknowledge_q | response_valid);
  end

  always_ff @(posedge clk) begin
    if (request_valid && response_valid) begin
      error_core_q <= response_error;
      rdata_core_q <= response_data;
    end
  end

endmodule
