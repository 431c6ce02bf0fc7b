// =============================================================================
// sch_registers.sv : APB register block in the core domain
// =============================================================================

module sch_registers
  import sch_pkg::*;
(
  // APB
  input  logic                                 apb_clk,
  input  logic                                 apb_rst_n,
  input  logic                                 scan_mode,
  input  logic [11:0]                          apb_paddr,
  input  logic                                 apb_psel,
  input  logic                                 apb_penable,
  input  logic                                 apb_pwrite,
  input  logic [31:0]                          apb_pwdata,
  output logic [31:0]                          apb_prdata,
  output logic                                 apb_pready,
  output logic                                 apb_pslverr,

  // core clock and synchronized core reset
  input  logic                                 clk,
  input  logic                                 rst_n,

  // status
  input  logic                                 init_done,
  input  logic                                 bist_active,
  input  logic [7:0]                           inflight_count,
  input  logic [12:0]                          free_slots,
  input  logic [7:0]                           link_queue_depth,
  input  logic [15:0]                          bist_cycles,

  // events
  input  logic                                 enqueue,
  input  logic                                 dequeue,
  input  logic                                 parity_error,
  input  logic                                 format_error,
  input  logic                                 empty_group_error,
  input  logic [NUM_PORTS-1:0]                 command_error,
  input  logic [NUM_PORTS-1:0]                 handle_error,
  input  logic [NUM_PORTS-1:0]                 state_error,

  // port configuration
  output logic [NUM_PORTS-1:0][NUM_GROUPS-1:0] port_group_mask,
  output logic [NUM_PORTS-1:0][LIMIT_W-1:0]    port_limit,

  // group table access
  output logic                                 gt_req,
  output logic                                 gt_write,
  output logic [7:0]                           gt_addr,
  output logic [63:0]                          gt_wdata,
  input  logic                                 gt_ack,
  input  logic [63:0]                          gt_rdata
);

  // ---------------------------------------------------------------------------
  // Addresses (word index, byte address bits 11:2)
  // ---------------------------------------------------------------------------
  localparam logic [9:0] INDEX_ID             = 10'h000;
  localparam logic [9:0] INDEX_STATUS         = 10'h001;
  localparam logic [9:0] INDEX_FREE_SLOTS     = 10'h002;
  localparam logic [9:0] INDEX_ENQUEUE_COUNT  = 10'h004;
  localparam logic [9:0] INDEX_DEQUEUE_COUNT  = 10'h005;
  localparam logic [9:0] INDEX_ERROR_FIRST    = 10'h008;
  localparam logic [9:0] INDEX_ERROR_LAST     = 10'h00D;
  localparam logic [9:0] INDEX_PORT_FIRST     = 10'h010;
  localparam logic [9:0] INDEX_PORT_LAST      = 10'h01F;
  localparam logic [9:0] INDEX_LINK_QUEUE_MAX = 10'h020;
  localparam logic [9:0] INDEX_BIST_CYCLES    = 10'h021;

  localparam logic [31:0] BLOCK_ID = 32'h5C4D_0100;

  localparam int NUM_ERRORS = 6;

  // ---------------------------------------------------------------------------
  // Bridge from APB
  // ---------------------------------------------------------------------------
  logic        request_valid;
  logic        request_write;
  logic [11:2] request_address;
  logic [31:0] request_wdata;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_data;

  sch_apb_bridge u_bridge (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .scan_mode       (scan_mode),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  logic [9:0] index;
  logic       group_access;
  logic [7:0] group_index;
  logic       group_high;
  logic       register_write;
  logic       error_index;
  logic       port_index;

  assign index        = request_address;
  assign group_access = request_address[11];
  assign group_index  = request_address[10:3];
  assign group_high   = request_address[2];

  assign error_index = index >= INDEX_ERROR_FIRST && index <= INDEX_ERROR_LAST;
  assign port_index  = index >= INDEX_PORT_FIRST && index <= INDEX_PORT_LAST;

  assign register_write = request_valid & rst_n & request_write & ~group_access;

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------
  logic [31:0]                 enqueue_count;
  logic [31:0]                 dequeue_count;
  logic [NUM_ERRORS-1:0][15:0] error_count;
  logic [NUM_ERRORS-1:0][4:0]  error_events;

  // Sixteen ports can fail in one cycle, so the events are summed a cycle
  // ahead of the saturating add.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_events <= '0;
    end else begin
      error_events[0] <= {4'd0, parity_error};
      error_events[1] <= {4'd0, format_error};
      error_events[2] <= {4'd0, empty_group_error};
      error_events[3] <= 5'($countones(command_error));
      error_events[4] <= 5'($countones(handle_error));
      error_events[5] <= 5'($countones(state_error));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enqueue_count <= '0;
      dequeue_count <= '0;
    end else begin
      enqueue_count <= enqueue_count + 32'(enqueue);
      dequeue_count <= dequeue_count + 32'(dequeue);
    end
  end

  for (genvar error = 0; error < NUM_ERRORS; error++) begin : g_error
    logic [16:0] sum;

    assign sum = {1'b0, error_count[error]} + {12'd0, error_events[error]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        error_count[error] <= '0;
      end else if (register_write && index == INDEX_ERROR_FIRST + 10'(error)) begin
        error_count[error] <= '0;
      end else begin
        error_count[error] <= sum[15:0] | {16{sum[16]}};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Deepest link queue
  // ---------------------------------------------------------------------------
  logic [7:0] link_queue_max;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_queue_max <= '0;
    end else if (register_write && index == INDEX_LINK_QUEUE_MAX) begin
      link_queue_max <= '0;
    end else if (link_queue_depth > link_queue_max) begin
      link_queue_max <= link_queue_depth;
    end
  end

  // ---------------------------------------------------------------------------
  // Port configuration
  // ---------------------------------------------------------------------------
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_group_mask[port] <= 16'hFFFF;
        port_limit[port]      <= 4'd8;
      end else if (register_write && index == INDEX_PORT_FIRST + 10'(port)) begin
        port_group_mask[port] <= request_wdata[15:0];
        port_limit[port]      <= request_wdata[19:16];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Group table
  // ---------------------------------------------------------------------------
  logic        group_request;
  logic        group_stage_hit;
  logic        group_start;
  logic        group_abort;
  logic [31:0] write_stage;
  logic [31:0] read_stage;
  logic [7:0]  read_stage_index;
  logic        read_stage_valid;
  logic        low_read_done;

  assign group_request   = request_valid & rst_n & group_access;
  assign group_stage_hit = read_stage_valid & read_stage_index == group_index;
  assign group_abort     = gt_req & bist_active;

  // A low write and a staged high read complete without the macro.
  assign group_start = group_request & ~gt_req & ~bist_active
                     & (request_write ? group_high : ~(group_high & group_stage_hit));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gt_req <= 1'b0;
    end else begin
      gt_req <= group_start | (gt_req & ~gt_ack & ~bist_active);
    end
  end

  // The request fields stay still while the access waits, so they drive the
  // table port without a register of their own.
  assign gt_write = request_write;
  assign gt_addr  = group_index;
  assign gt_wdata = {request_wdata, write_stage};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_stage <= '0;
    end else if (group_request && request_write && !group_high) begin
      write_stage <= request_wdata;
    end
  end

  // Only a low read stages, so table writes and high reads of other words
  // leave the staged half in place.
  assign low_read_done = gt_req & gt_ack & ~gt_write & ~group_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
    end else if (low_read_done) begin
      read_stage_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (low_read_done) begin
      read_stage       <= gt_rdata[63:32];
      read_stage_index <= gt_addr;
    end
  end

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------
  logic [31:0] register_data;
  logic        register_known;

  always_comb begin
    register_data  = '0;
    register_known = 1'b1;
    if (error_index) begin
      register_data = {16'd0, error_count[3'(index - INDEX_ERROR_FIRST)]};
    end else if (port_index) begin
      register_data = {12'd0, port_limit[4'(index)], port_group_mask[4'(index)]};
    end else begin
      case (index)
        INDEX_ID:             register_data = BLOCK_ID;
        INDEX_STATUS:         register_data = {16'd0, inflight_count, 6'd0, bist_active, init_done};
        INDEX_FREE_SLOTS:     register_data = {19'd0, free_slots};
        INDEX_ENQUEUE_COUNT:  register_data = enqueue_count;
        INDEX_DEQUEUE_COUNT:  register_data = dequeue_count;
        INDEX_LINK_QUEUE_MAX: register_data = {24'd0, link_queue_max};
        INDEX_BIST_CYCLES:    register_data = {16'd0, bist_cycles};
        default:              register_known = 1'b0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------
  // During the core reset every access is answered at once with an error,
  // including one that was already waiting for the group table.
  always_comb begin
    response_valid = 1'b0;
    response_error = 1'b0;
    response_data  = '0;
    if (request_valid) begin
      if (!rst_n) begin
        response_valid = 1'b1;
        response_error = 1'b1;
      end else if (!group_access) begin
        response_valid = 1'b1;
        response_error = ~register_known;
        response_data  = register_data;
      end else if (gt_req) begin
        response_valid = gt_ack | group_abort;
        response_error = group_abort & ~gt_ack;
        response_data  = group_high ? gt_rdata[63:32] : gt_rdata[31:0];
        if (gt_write || group_abort) begin
          response_data = '0;
        end
      end else if (bist_active) begin
        response_valid = 1'b1;
        response_error = 1'b1;
      end else if (!group_start) begin
        response_valid = 1'b1;
        response_data  = request_write ? 32'd0 : read_stage;
      end
    end
  end

endmodule
