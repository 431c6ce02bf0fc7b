// =============================================================================
// sch_free_slots.sv : free lists and free-slot buffers, one per link macro
// =============================================================================

module sch_free_slots
  import sch_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // allocation
  output logic                   slot_valid,
  output logic [SLOT_W-1:0]      slot,
  input  logic                   take,
  output logic [SLOT_W:0]        free_count,

  // returned slots
  input  logic                   free_first_valid,
  input  logic [SLOT_W-1:0]      free_first_slot,
  input  logic                   free_second_valid,
  input  logic [SLOT_W-1:0]      free_second_slot,
  output logic [4:0]             return_count,

  // free-list pops through the link macros
  output logic [1:0]             pop_read,
  output logic [1:0][SLOT_W-1:0] pop_slot,
  input  logic [1:0]             pop_grant,
  input  logic [1:0]             pop_return,
  input  link_word_t [1:0]       pop_data,

  // free-list appends through the link macros
  output logic                   append_write,
  output logic [SLOT_W-1:0]      append_slot,
  output link_word_t             append_data,
  input  logic                   append_accept
);

  localparam int RETURN_DEPTH = 16;
  localparam int BUFFER_DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Returned slots, two a cycle in, one a cycle out
  // ---------------------------------------------------------------------------
  logic [RETURN_DEPTH-1:0][SLOT_W-1:0] return_store;
  logic [3:0]                          return_read;
  logic [3:0]                          return_write;
  logic [SLOT_W-1:0]                   return_slot;
  logic                                return_ready;
  logic                                return_pop;

  assign return_ready = return_count != 5'd0;
  assign return_slot  = return_store[return_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_read  <= '0;
      return_write <= '0;
      return_count <= '0;
    end else begin
      return_read  <= return_read + 4'(return_pop);
      return_write <= return_write + 4'(free_first_valid) + 4'(free_second_valid);
      return_count <= return_count + 5'(free_first_valid) + 5'(free_second_valid) - 5'(return_pop);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) return_count <= 5'(RETURN_DEPTH))
    else $error("returned-slot queue overflow");

  always_ff @(posedge clk) begin
    if (free_first_valid) begin
      return_store[return_write] <= free_first_slot;
    end
    if (free_second_valid) begin
      return_store[return_write + 4'(free_first_valid)] <= free_second_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro choice by a pseudo-random bit at each allocation
  // ---------------------------------------------------------------------------
  logic [15:0] lfsr;
  logic [1:0]  buffer_ready;
  logic        choice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= 16'hACE1;
    end else if (take) begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  always_comb begin
    choice = lfsr[0];
    if (!buffer_ready[choice]) begin
      choice = ~choice;
    end
  end

  // ---------------------------------------------------------------------------
  // Per macro: never-used counter, free list, buffer
  // ---------------------------------------------------------------------------
  logic [1:0][SLOT_W-1:0] buffer_head;
  logic [1:0]             append_request;
  logic                   append_macro;

  assign slot_valid   = |buffer_ready;
  assign slot         = buffer_head[choice];
  assign append_macro = return_slot[0];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic [BUFFER_DEPTH-1:0][SLOT_W-1:0] buffer_store;
    logic [1:0]                          buffer_read;
    logic [1:0]                          buffer_write;
    logic [2:0]                          buffer_count;
    logic [SLOT_W-1:0]                   fresh;
    logic                                fresh_left;
    logic [SLOT_W-1:0]                   list_head;
    logic [SLOT_W-1:0]                   list_tail;
    logic [SLOT_W-1:0]                   list_count;
    logic                                pop_busy;
    logic                                buffer_take;
    logic                                fill_fresh;
    logic                                fill_single;
    logic                                fill_push;
    logic [SLOT_W-1:0]                   fill_slot;
    logic                                return_here;
    logic                                return_to_buffer;
    logic                                return_to_list;
    logic                                buffer_low;
    logic                                list_leave;
    logic                                list_join;

    assign buffer_ready[m] = buffer_count != 3'd0;
    assign buffer_head[m]  = buffer_store[buffer_read];
    assign buffer_take     = take & choice == 1'(m);
    assign fresh_left      = fresh != 12'd2048;
    assign buffer_low      = buffer_count + 3'(pop_busy) < 3'd3;

    // refill from the never-used range, then from the list
    assign fill_fresh  = buffer_low & ~pop_busy & fresh_left;
    assign fill_single = buffer_low & ~pop_busy & ~fresh_left & list_count == 12'd1;
    assign pop_read[m] = buffer_low & ~pop_busy & ~fresh_left & list_count >= 12'd2;
    assign pop_slot[m] = list_head;
    assign fill_push   = fill_fresh | fill_single | pop_return[m];

    // The low bits of the never-used count select the descriptor bank, so
    // that the slots taken after a reset go to each bank in turn.
    always_comb begin
      if (pop_return[m]) begin
        fill_slot = list_head;
      end else if (fill_single) begin
        fill_slot = list_head;
      end else begin
        fill_slot = {fresh[3:0], fresh[10:4], 1'(m)};
      end
    end

    // returned slot: to the buffer if it has room, else to the list tail
    // A return waits while the buffer is being filled, so that the list head
    // and count are never changed from both ends in one cycle.
    assign return_here      = return_ready & append_macro == 1'(m) & ~fill_push;
    assign return_to_buffer = return_here & buffer_count + 3'(pop_busy) < 3'(BUFFER_DEPTH);
    assign return_to_list   = return_here & ~return_to_buffer;
    assign append_request[m] = return_to_list & list_count != 12'd0;
    assign list_leave        = fill_single | (pop_read[m] & pop_grant[m]);
    assign list_join         = return_to_list & ((list_count == 12'd0) | append_accept);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_read  <= '0;
        buffer_write <= '0;
        buffer_count <= '0;
        fresh        <= '0;
        list_count   <= '0;
        pop_busy     <= 1'b0;
      end else begin
        buffer_read  <= buffer_read + 2'(buffer_take);
        buffer_write <= buffer_write + 2'(fill_push | return_to_buffer);
        buffer_count <= buffer_count + 3'(fill_push | return_to_buffer) - 3'(buffer_take);
        fresh        <= fresh + 12'(fill_fresh);
        pop_busy     <= (pop_busy & ~pop_return[m]) | (pop_read[m] & pop_grant[m]);
        list_count   <= list_count - 12'(list_leave) + 12'(list_join);
      end
    end

    always_ff @(posedge clk) begin
      if (fill_push || return_to_buffer) begin
        buffer_store[buffer_write] <= fill_push ? fill_slot : return_slot;
      end
      if (pop_return[m]) begin
        list_head <= pop_data[m].queue_link;
      end
      if (return_to_list && list_count == 12'd0) begin
        list_head <= return_slot;
        list_tail <= return_slot;
      end else if (return_to_list && append_accept) begin
        list_tail <= return_slot;
      end
    end

    // list tail for the append write
    logic [SLOT_W-1:0] tail_view;
    assign tail_view = list_tail;
  end

  // ---------------------------------------------------------------------------
  // Return pop and list append
  // ---------------------------------------------------------------------------
  assign append_write = |append_request;
  assign append_slot  = append_macro ? g_macro[1].tail_view : g_macro[0].tail_view;

  always_comb begin
    append_data            = '0;
    append_data.queue_link = return_slot;
  end

  assign return_pop = (g_macro[0].return_to_buffer | g_macro[1].return_to_buffer)
                    | ((g_macro[0].return_to_list | g_macro[1].return_to_list)
                       & (~append_write | append_accept));

  // ---------------------------------------------------------------------------
  // Free count
  // ---------------------------------------------------------------------------
  // The sums are formed ahead of the late take, which only chooses one.
  logic [SLOT_W:0] free_returned;

  assign free_returned = free_count + (SLOT_W + 1)'(free_first_valid) + (SLOT_W + 1)'(free_second_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= (SLOT_W + 1)'(NUM_SLOTS);
    end else if (take) begin
      free_count <= free_returned - (SLOT_W + 1)'(1);
    end else begin
      free_count <= free_returned;
    end
  end

endmodule
