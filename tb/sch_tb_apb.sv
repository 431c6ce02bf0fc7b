// =============================================================================
// sch_tb_apb.sv : APB master and response checks
// =============================================================================

`timescale 1ns/1ps

module sch_tb_apb (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  output logic [11:0] apb_paddr,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  localparam real DRIVE_DELAY = 1.0;
  localparam int  ACCESS_TIMEOUT = 400;

  int  failures = 0;
  int  accesses = 0;
  int  cycle = 0;
  bit  checks_on = 0;
  int  longest_access = 0;

  initial begin
    apb_paddr   = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_pwdata  = '0;
  end

  // ---------------------------------------------------------------------------
  // Outputs in reset
  // ---------------------------------------------------------------------------
  always @(posedge apb_clk) begin
    #(DRIVE_DELAY);
    cycle++;
    if (checks_on && !apb_rst_n) begin
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'd0) begin
        $display("BENCH FAIL apb: response outputs not cleared in APB reset (pready %b pslverr %b prdata %h) at apb cycle %0d",
                 apb_pready, apb_pslverr, apb_prdata, cycle);
        failures++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Access server
  // ---------------------------------------------------------------------------
  // Callers post a request and wait for it to clear, so that the access
  // sequence exists once. An access that meets an APB reset is abandoned.
  bit          request = 1'b0;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic [31:0] response_rdata;
  bit          response_error;
  bit          response_aborted;

  always begin
    int waited;
    @(posedge apb_clk);
    #(DRIVE_DELAY);
    if (request) begin
      response_rdata   = '0;
      response_error   = 1'b0;
      response_aborted = 1'b0;
      apb_paddr   = request_address;
      apb_pwrite  = request_write;
      apb_pwdata  = request_wdata;
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      @(posedge apb_clk);
      #(DRIVE_DELAY);
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        if (!apb_rst_n) begin
          response_aborted = 1'b1;
          break;
        end
        if (apb_pready === 1'b1) begin
          response_rdata = apb_prdata;
          response_error = apb_pslverr;
          if ($isunknown(apb_prdata) || $isunknown(apb_pslverr)) begin
            $display("BENCH FAIL apb: unknown response to access of 0x%03h", request_address);
            failures++;
          end
          @(posedge apb_clk);
          #(DRIVE_DELAY);
          break;
        end
        if ($isunknown(apb_pready)) begin
          $display("BENCH FAIL apb: pready unknown during access to 0x%03h", request_address);
          failures++;
        end
        waited++;
        if (waited > ACCESS_TIMEOUT) begin
          $display("BENCH FAIL apb: access to 0x%03h not answered in %0d APB cycles", request_address, ACCESS_TIMEOUT);
          failures++;
          response_aborted = 1'b1;
          break;
        end
        @(posedge apb_clk);
        #(DRIVE_DELAY);
      end
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
      accesses++;
      if (waited > longest_access) longest_access = waited;
      request = 1'b0;
    end
  end

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, output bit aborted);
    request_write   = write;
    request_address = address;
    request_wdata   = wdata;
    request         = 1'b1;
    wait (request == 1'b0);
    rdata   = response_rdata;
    error   = response_error;
    aborted = response_aborted;
  endtask

  // ---------------------------------------------------------------------------
  // Shorthands
  // ---------------------------------------------------------------------------
  task automatic read(input logic [11:0] address, output logic [31:0] rdata, output bit error);
    bit aborted;
    access(1'b0, address, 32'd0, rdata, error, aborted);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] wdata, output bit error);
    logic [31:0] rdata;
    bit aborted;
    access(1'b1, address, wdata, rdata, error, aborted);
  endtask

endmodule
