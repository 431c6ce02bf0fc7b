// =============================================================================
// sch_memory_port.sv : macro port with posted writes and read forwarding
// =============================================================================

module sch_memory_port #(
  parameter int ADDRESS_W = 11,
  parameter int DATA_W    = 39,
  parameter int DEPTH     = 12,
  parameter int COUNT_W   = $clog2(DEPTH + 1)
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // main reader, served in the cycle it asks
  input  logic                      main_read,
  input  logic [ADDRESS_W-1:0]      main_address,
  output logic [DATA_W-1:0]         main_data,

  // side reader, served when the main reader is idle
  input  logic                      side_read,
  input  logic [ADDRESS_W-1:0]      side_address,
  output logic                      side_grant,
  output logic                      side_valid,
  output logic [DATA_W-1:0]         side_data,

  // posted writes, port 0 from registers, port 1 the younger
  input  logic [1:0]                write_valid,
  input  logic [1:0][ADDRESS_W-1:0] write_address,
  input  logic [1:0][DATA_W-1:0]    write_data,
  output logic [COUNT_W-1:0]        occupancy,
  output logic [COUNT_W-1:0]        pending_count,

  // macro
  output logic                      macro_req,
  output logic                      macro_write,
  output logic [ADDRESS_W-1:0]      macro_address,
  output logic [DATA_W-1:0]         macro_wdata,
  input  logic [DATA_W-1:0]         macro_rdata
);

  // ---------------------------------------------------------------------------
  // Write buffer, entry 0 the youngest
  // ---------------------------------------------------------------------------
  // An entry stays two cycles after its write reaches the macro, so that a
  // read presented before the write still finds it when its data returns.
  logic [DEPTH-1:0]                entry_valid;
  logic [DEPTH-1:0]                entry_pending;
  logic [DEPTH-1:0][1:0]           entry_age;
  logic [DEPTH-1:0][ADDRESS_W-1:0] entry_address;
  logic [DEPTH-1:0][DATA_W-1:0]    entry_data;

  // ---------------------------------------------------------------------------
  // Port use
  // ---------------------------------------------------------------------------
  logic                 write_turn;
  logic                 write_urgent;
  logic [DEPTH-1:0]     oldest_pending;
  logic                 any_pending;
  logic [ADDRESS_W-1:0] oldest_address;
  logic [DATA_W-1:0]    oldest_data;

  assign any_pending  = |entry_pending;
  assign write_urgent = pending_count >= COUNT_W'(DEPTH / 2);

  always_comb begin
    oldest_pending = '0;
    oldest_address = '0;
    oldest_data    = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (entry_pending[i] && oldest_pending == '0) begin
        oldest_pending[i] = 1'b1;
        oldest_address    = entry_address[i];
        oldest_data       = entry_data[i];
      end
    end
  end

  assign side_grant = side_read & ~main_read & ~(write_urgent & any_pending);
  assign write_turn = any_pending & ~main_read & ~side_grant;

  always_comb begin
    macro_req     = main_read | side_grant | write_turn;
    macro_write   = write_turn;
    macro_address = main_read ? main_address : (side_grant ? side_address : oldest_address);
    macro_wdata   = oldest_data;
  end

  // ---------------------------------------------------------------------------
  // Buffer update
  // ---------------------------------------------------------------------------
  logic [DEPTH-1:0]                kept_valid;
  logic [DEPTH-1:0]                kept_pending;
  logic [DEPTH-1:0][1:0]           kept_age;
  logic [1:0]                      push_count;

  assign push_count = {1'b0, write_valid[0]} + {1'b0, write_valid[1]};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      kept_valid[i]   = entry_valid[i];
      kept_pending[i] = entry_pending[i];
      kept_age[i]     = entry_age[i];
      if (write_turn && oldest_pending[i]) begin
        kept_pending[i] = 1'b0;
        kept_age[i]     = 2'd2;
      end else if (entry_valid[i] && !entry_pending[i]) begin
        kept_age[i] = entry_age[i] - 2'd1;
        if (entry_age[i] == 2'd1) begin
          kept_valid[i] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      entry_pending <= '0;
    end else begin
      case (push_count)
        2'd0: begin
          entry_valid   <= kept_valid;
          entry_pending <= kept_pending;
        end
        2'd1: begin
          entry_valid   <= {kept_valid[DEPTH-2:0], 1'b1};
          entry_pending <= {kept_pending[DEPTH-2:0], 1'b1};
        end
        default: begin
          entry_valid   <= {kept_valid[DEPTH-3:0], 2'b11};
          entry_pending <= {kept_pending[DEPTH-3:0], 2'b11};
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (push_count)
      2'd0: begin
        entry_age     <= kept_age;
      end
      2'd1: begin
        entry_age     <= {kept_age[DEPTH-2:0], 2'd0};
        entry_address <= {entry_address[DEPTH-2:0], write_valid[1] ? write_address[1] : write_address[0]};
        entry_data    <= {entry_data[DEPTH-2:0], write_valid[1] ? write_data[1] : write_data[0]};
      end
      default: begin
        entry_age     <= {kept_age[DEPTH-3:0], 4'd0};
        entry_address <= {entry_address[DEPTH-3:0], write_address[0], write_address[1]};
        entry_data    <= {entry_data[DEPTH-3:0], write_data[0], write_data[1]};
      end
    endcase
  end

  // no write is pushed out of the buffer before it has been made
  assert property (@(posedge clk) disable iff (!rst_n)
    (push_count == 2'd0) || (push_count == 2'd1 && !kept_valid[DEPTH-1])
    || (push_count == 2'd2 && kept_valid[DEPTH-1:DEPTH-2] == 2'b00))
    else $error("memory port write buffer overflow");

  // ---------------------------------------------------------------------------
  // Fill levels
  // ---------------------------------------------------------------------------
  // Both are taken from the registers alone and lag the buffer by a cycle, so
  // that no late write reaches them. Writers leave room for the lag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy     <= '0;
      pending_count <= '0;
    end else begin
      occupancy     <= COUNT_W'($countones(entry_valid));
      pending_count <= COUNT_W'($countones(entry_pending));
    end
  end

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------
  logic [2:0]                side_stage;
  logic [2:0][ADDRESS_W-1:0] read_address;
  logic [DATA_W-1:0]         read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_stage <= '0;
    end else begin
      side_stage <= {side_stage[1:0], side_grant};
    end
  end

  always_ff @(posedge clk) begin
    read_address <= {read_address[1:0], main_read ? main_address : side_address};
    read_data    <= macro_rdata;
  end

  // ---------------------------------------------------------------------------
  // Forwarding
  // ---------------------------------------------------------------------------
  // The buffer is searched while the macro returns its data, youngest match
  // first. Writes pushed in that cycle are the newest buffer entries in the
  // next, and are compared there by themselves.
  logic              forward_hit;
  logic [DATA_W-1:0] forward_data;
  logic              forward_hit_q;
  logic [DATA_W-1:0] forward_data_q;
  logic [1:0]        fresh_count;
  logic              fresh_first;
  logic              fresh_second;

  always_comb begin
    forward_hit  = 1'b0;
    forward_data = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (entry_valid[i] && entry_address[i] == read_address[1]) begin
        forward_hit  = 1'b1;
        forward_data = entry_data[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_count <= '0;
    end else begin
      fresh_count <= push_count;
    end
  end

  always_ff @(posedge clk) begin
    forward_hit_q  <= forward_hit;
    forward_data_q <= forward_data;
  end

  assign fresh_first  = fresh_count != 2'd0 & entry_address[0] == read_address[2];
  assign fresh_second = fresh_count == 2'd2 & entry_address[1] == read_address[2];

  // Port 0 writes come from registers and are compared before they enter.
  logic incoming;

  assign incoming = write_valid[0] & write_address[0] == read_address[2];

  always_comb begin
    if (incoming) begin
      main_data = write_data[0];
    end else if (fresh_first) begin
      main_data = entry_data[0];
    end else if (fresh_second) begin
      main_data = entry_data[1];
    end else if (forward_hit_q) begin
      main_data = forward_data_q;
    end else begin
      main_data = read_data;
    end
  end

  assign side_valid = side_stage[2];
  assign side_data  = main_data;

endmodule
