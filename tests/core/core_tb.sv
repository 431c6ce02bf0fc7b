// =============================================================================
// core_tb.sv : directed and random checks of the scheduling core
// =============================================================================

`timescale 1ns/1ps

module core_tb;
  import sch_pkg::*;

  // ===========================================================================
  // Clocks, pins
  // ===========================================================================
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic trst_n = 1'b0;

  always #0.476 clk = ~clk;
  always #5 apb_clk = ~apb_clk;
  always #10 tck = ~tck;

  logic        ing_valid = 1'b0;
  logic        ing_ready;
  logic [79:0] ing_data = '0;
  logic [15:0]       work_valid;
  logic [15:0]       work_ready = '0;
  logic [15:0][71:0] work_data;
  logic [15:0]       cmd_valid = '0;
  logic [15:0]       cmd_ready;
  logic [15:0][47:0] cmd_data = '0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic [31:0] scan_out;

  tartu_sch dut (
    .clk (clk), .rst_n (rst_n),
    .ing_valid (ing_valid), .ing_ready (ing_ready), .ing_data (ing_data),
    .port0_work_valid (work_valid[0]), .port0_work_ready (work_ready[0]), .port0_work_data (work_data[0]),
    .port0_cmd_valid (cmd_valid[0]), .port0_cmd_ready (cmd_ready[0]), .port0_cmd_data (cmd_data[0]),
    .port1_work_valid (work_valid[1]), .port1_work_ready (work_ready[1]), .port1_work_data (work_data[1]),
    .port1_cmd_valid (cmd_valid[1]), .port1_cmd_ready (cmd_ready[1]), .port1_cmd_data (cmd_data[1]),
    .port2_work_valid (work_valid[2]), .port2_work_ready (work_ready[2]), .port2_work_data (work_data[2]),
    .port2_cmd_valid (cmd_valid[2]), .port2_cmd_ready (cmd_ready[2]), .port2_cmd_data (cmd_data[2]),
    .port3_work_valid (work_valid[3]), .port3_work_ready (work_ready[3]), .port3_work_data (work_data[3]),
    .port3_cmd_valid (cmd_valid[3]), .port3_cmd_ready (cmd_ready[3]), .port3_cmd_data (cmd_data[3]),
    .port4_work_valid (work_valid[4]), .port4_work_ready (work_ready[4]), .port4_work_data (work_data[4]),
    .port4_cmd_valid (cmd_valid[4]), .port4_cmd_ready (cmd_ready[4]), .port4_cmd_data (cmd_data[4]),
    .port5_work_valid (work_valid[5]), .port5_work_ready (work_ready[5]), .port5_work_data (work_data[5]),
    .port5_cmd_valid (cmd_valid[5]), .port5_cmd_ready (cmd_ready[5]), .port5_cmd_data (cmd_data[5]),
    .port6_work_valid (work_valid[6]), .port6_work_ready (work_ready[6]), .port6_work_data (work_data[6]),
    .port6_cmd_valid (cmd_valid[6]), .port6_cmd_ready (cmd_ready[6]), .port6_cmd_data (cmd_data[6]),
    .port7_work_valid (work_valid[7]), .port7_work_ready (work_ready[7]), .port7_work_data (work_data[7]),
    .port7_cmd_valid (cmd_valid[7]), .port7_cmd_ready (cmd_ready[7]), .port7_cmd_data (cmd_data[7]),
    .port8_work_valid (work_valid[8]), .port8_work_ready (work_ready[8]), .port8_work_data (work_data[8]),
    .port8_cmd_valid (cmd_valid[8]), .port8_cmd_ready (cmd_ready[8]), .port8_cmd_data (cmd_data[8]),
    .port9_work_valid (work_valid[9]), .port9_work_ready (work_ready[9]), .port9_work_data (work_data[9]),
    .port9_cmd_valid (cmd_valid[9]), .port9_cmd_ready (cmd_ready[9]), .port9_cmd_data (cmd_data[9]),
    .port10_work_valid (work_valid[10]), .port10_work_ready (work_ready[10]), .port10_work_data (work_data[10]),
    .port10_cmd_valid (cmd_valid[10]), .port10_cmd_ready (cmd_ready[10]), .port10_cmd_data (cmd_data[10]),
    .port11_work_valid (work_valid[11]), .port11_work_ready (work_ready[11]), .port11_work_data (work_data[11]),
    .port11_cmd_valid (cmd_valid[11]), .port11_cmd_ready (cmd_ready[11]), .port11_cmd_data (cmd_data[11]),
    .port12_work_valid (work_valid[12]), .port12_work_ready (work_ready[12]), .port12_work_data (work_data[12]),
    .port12_cmd_valid (cmd_valid[12]), .port12_cmd_ready (cmd_ready[12]), .port12_cmd_data (cmd_data[12]),
    .port13_work_valid (work_valid[13]), .port13_work_ready (work_ready[13]), .port13_work_data (work_data[13]),
    .port13_cmd_valid (cmd_valid[13]), .port13_cmd_ready (cmd_ready[13]), .port13_cmd_data (cmd_data[13]),
    .port14_work_valid (work_valid[14]), .port14_work_ready (work_ready[14]), .port14_work_data (work_data[14]),
    .port14_cmd_valid (cmd_valid[14]), .port14_cmd_ready (cmd_ready[14]), .port14_cmd_data (cmd_data[14]),
    .port15_work_valid (work_valid[15]), .port15_work_ready (work_ready[15]), .port15_work_data (work_data[15]),
    .port15_cmd_valid (cmd_valid[15]), .port15_cmd_ready (cmd_ready[15]), .port15_cmd_data (cmd_data[15]),
    .apb_clk (apb_clk), .apb_rst_n (apb_rst_n), .apb_paddr (apb_paddr), .apb_psel (apb_psel),
    .apb_penable (apb_penable), .apb_pwrite (apb_pwrite), .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata), .apb_pready (apb_pready), .apb_pslverr (apb_pslverr),
    .tck (tck), .trst_n (trst_n), .tms (tms), .tdi (tdi), .tdo (tdo), .tdo_en (tdo_en),
    .scan_mode (1'b0), .scan_en (1'b0), .scan_in ('0), .scan_out (scan_out)
  );

  // ===========================================================================
  // Run state
  // ===========================================================================
  int    failures = 0;
  longint cycle = 0;
  string test_name;
  int    seed = 1;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (dut.u_list.switch_joined) last_join_cycle = cycle;
  end

  function automatic void fail(input string text);
    failures++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, text);
  endfunction

  // ===========================================================================
  // APB
  // ===========================================================================
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    @(posedge apb_clk);
    apb_paddr   <= address;
    apb_pwrite  <= write;
    apb_pwdata  <= data;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do @(posedge apb_clk); while (!apb_pready);
    result = apb_prdata;
    if (apb_pslverr) fail($sformatf("APB error at 0x%03x", address));
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, data, data);
  endtask

  task automatic set_group(input int group, input logic [63:0] word);
    apb_write(12'h800 + 12'(8 * group), word[31:0]);
    apb_write(12'h804 + 12'(8 * group), word[63:32]);
  endtask

  task automatic set_port(input int port, input logic [15:0] mask, input int limit);
    apb_write(12'h040 + 12'(4 * port), {12'd0, 4'(limit), mask});
  endtask

  // ===========================================================================
  // Scoreboard
  // ===========================================================================
  typedef struct {
    logic [31:0] tag;
    logic [1:0]  kind;
    logic [3:0]  group;
    bit          multicast;
    int          members;
    int          delivered;
    longint      arrival;
    int          order;
  } sent_t;

  typedef struct {
    int          id;
    int          port;
    logic [31:0] tag;
    bit          hold;
    bit          waiting;
    bit          listed;
    int          order;
    logic [31:0] first_tag;
    logic [3:0]  group;
    bit          done;
    logic [31:0] switch_tag;
    int          switch_number;
    bit          from_list;
  } held_t;

  sent_t       sent [int];
  held_t       held [int];
  int          holder [logic [31:0]];
  int          next_id = 1;
  int          enqueued = 0;
  int          delivered = 0;
  int          grants = 0;
  int          completes = 0;
  int          switch_count = 0;
  int          order_count [logic [35:0]];
  int          left_list [logic [35:0]][int];
  int          switch_serial = 0;
  longint      last_activity = 0;
  int          unlisted_switches [logic [11:0]][$];
  int          last_replica [16];
  longint      first_delivery_cycle = -1;
  longint      last_delivery_cycle = 0;
  int          delivery_port [int];

  // ===========================================================================
  // Ingress driver
  // ===========================================================================
  logic [79:0] send_queue [$];

  function automatic logic [79:0] make_word(input logic [31:0] tag, input logic [1:0] kind,
                                            input logic [3:0] group, input int id, input logic [7:0] mcast);
    logic [63:0] descriptor;
    descriptor = {tag, kind, group, 26'(id)};
    return {descriptor_parity(descriptor), mcast, descriptor};
  endfunction

  task automatic send(input logic [31:0] tag, input logic [1:0] kind, input logic [3:0] group,
                      input logic [7:0] mcast, input int members);
    sent_t s;
    logic [35:0] key;
    s.tag = tag; s.kind = kind; s.group = group; s.multicast = mcast != 0;
    s.members = members; s.delivered = 0; s.arrival = cycle;
    key = {group, tag};
    // An ATOMIC arrival leaves its list at its implicit switch, which the pins
    // do not show, so it is never counted as an entry ahead of another.
    s.order = -1;
    if (kind != TAG_UNTAGGED && mcast == 0) begin
      s.order = order_count.exists(key) ? order_count[key] : 0;
      order_count[key] = s.order + 1;
      if (kind == TAG_ATOMIC) left_list[key][s.order] = 1;
    end
    sent[next_id] = s;
    send_queue.push_back(make_word(tag, kind, group, next_id, mcast));
    next_id++;
  endtask

  // A word that ingress drops: one parity bit wrong, or tag type 3
  task automatic send_dropped(input bit parity_fault);
    logic [79:0] word;
    if (parity_fault) begin
      word = make_word(32'h1000, TAG_ORDERED, 4'd0, 0, 8'd0);
      word[72 + $urandom_range(0, 7)] ^= 1'b1;
    end else begin
      word = make_word(32'h1000, TAG_GRANT, 4'd0, 0, 8'd0);
    end
    send_queue.push_back(word);
  endtask

  always @(posedge clk) begin
    if (ing_valid && ing_ready) begin
      ingress_cycle[int'(ing_data[25:0])] = cycle;
      void'(send_queue.pop_front());
      enqueued++;
    end
  end

  always @(negedge clk) begin
    ing_valid = send_queue.size() != 0 && rst_n;
    ing_data  = send_queue.size() != 0 ? send_queue[0] : '0;
  end

  // ===========================================================================
  // Port models
  // ===========================================================================
  int hold_min = 20;
  int hold_max = 60;
  int switch_percent = 40;
  int reswitch_percent = 20;
  int ready_percent = 100;
  int tag_count = 8;
  longint ingress_cycle [int];
  longint last_command_cycle = 0;
  longint last_grant_cycle = 0;
  longint last_join_cycle = 0;
  bit [15:0] port_stop = '0;
  int long_hold_id = -1;
  int long_hold = 0;
  bit long_done = 0;
  bit timing_on = 0;
  longint pin_work_cycle [int];
  longint group_deliveries [16];
  longint group_first [16];
  longint group_last [16];
  logic [31:0] switch_tags [$];
  int          watch_id = -1;
  bit [15:0]   watch_ports;
  logic [2:0]  watch_copy [16];

  typedef struct {
    longint      due;
    logic [47:0] word;
  } command_t;

  command_t command_queue [16][$];

  function automatic logic [47:0] make_command(input logic [1:0] opcode, input int handle,
                                               input logic [31:0] tag);
    logic [43:0] body;
    body = {tag, opcode == CMD_SWITCH ? TAG_ATOMIC : 2'b00, 8'(handle), opcode};
    return {command_check(body), body};
  endfunction

  bit wide_switch_tags = 0;

  function automatic logic [31:0] pick_switch_tag();
    if (wide_switch_tags) return 32'h10000 + $urandom_range(0, 1023);
    return switch_tags[$urandom_range(0, switch_tags.size() - 1)];
  endfunction

  function automatic void schedule(input int port, input int handle, input bit allow_switch, input int percent);
    command_t c;
    c.due = cycle + $urandom_range(hold_min, hold_max);
    if (held[handle].id == long_hold_id) c.due = cycle + long_hold;
    if (allow_switch && $urandom_range(0, 99) < percent) begin
      c.word = make_command(CMD_SWITCH, handle, pick_switch_tag());
    end else begin
      c.word = make_command(CMD_COMPLETE, handle, 32'd0);
    end
    // The port sends its commands in the order they fall due.
    for (int i = command_queue[port].size(); i >= 0; i--) begin
      if (i == 0 || command_queue[port][i - 1].due <= c.due) begin
        if (i == 0 && command_queue[port].size() != 0 && cmd_valid[port]) begin
          command_queue[port].insert(1, c);
        end else begin
          command_queue[port].insert(i, c);
        end
        break;
      end
    end
  endfunction

  // checks when an entry comes to hold a tag
  function automatic void check_grant(input int handle, input logic [31:0] tag, input bit from_list);
    held_t e;
    logic [35:0] key;
    e = held[handle];
    if (holder.exists(tag)) begin
      fail($sformatf("tag %08x granted to %0d while %0d holds it", tag, handle, holder[tag]));
    end
    holder[tag] = handle;
    if (from_list && sent[e.id].kind != TAG_UNTAGGED && !sent[e.id].multicast) begin
      key = {e.group, e.first_tag};
      for (int order = 0; order < e.order; order++) begin
        if (!left_list[key].exists(order)) begin
          fail($sformatf("entry %0d (order %0d of %09x) granted before order %0d left the list",
                         handle, e.order, key, order));
          break;
        end
      end
      foreach (held[other]) begin
        if (other != handle && held[other].waiting && held[other].from_list
            && held[other].switch_tag == tag && !sent[held[other].id].multicast
            && sent[held[other].id].kind != TAG_UNTAGGED
            && {held[other].group, held[other].first_tag} == key && held[other].order < e.order) begin
          fail($sformatf("grant of %0d overtook earlier waiter %0d on tag %08x", handle, other, tag));
        end
      end
    end
  endfunction

  function automatic void on_work(input int port, input logic [71:0] word);
    int          handle;
    logic [1:0]  kind;
    int          id;
    held_t       e;
    handle = int'(word[71:64]);
    kind   = word[31:30];
    last_activity = cycle;
    if (kind == TAG_GRANT) begin
      if (!held.exists(handle) || !held[handle].waiting || held[handle].port != port) begin
        fail($sformatf("unexpected grant of handle %0d on port %0d", handle, port));
        return;
      end
      if (word[63:32] != held[handle].switch_tag) begin
        fail($sformatf("grant of handle %0d carries tag %08x, %08x expected", handle, word[63:32],
                       held[handle].switch_tag));
      end
      grants++;
      last_grant_cycle = cycle;
      check_grant(handle, word[63:32], held[handle].switch_number == 1 && held[handle].listed);
      if (!held[handle].from_list) check_grant_order(port, handle, word[63:32]);
      held[handle].waiting = 1'b0;
      held[handle].hold    = 1'b1;
      held[handle].tag     = word[63:32];
      held[handle].listed  = 1'b0;
      schedule(port, handle, 1'b1, reswitch_percent);
      return;
    end
    id = int'(word[25:0]);
    if (!sent.exists(id)) begin
      fail($sformatf("delivery of unknown buffer %0d", id));
      return;
    end
    if (held.exists(handle)) begin
      fail($sformatf("handle %0d delivered while still held", handle));
    end
    sent[id].delivered++;
    if (sent[id].delivered > sent[id].members) begin
      fail($sformatf("buffer %0d delivered %0d times", id, sent[id].delivered));
    end
    if (word[63:32] != sent[id].tag || kind != sent[id].kind) begin
      fail($sformatf("buffer %0d delivered with wrong tag or type", id));
    end
    if (!sent[id].multicast && word[29:26] != sent[id].group) begin
      fail($sformatf("buffer %0d delivered with wrong group", id));
    end
    delivered++;
    if (first_delivery_cycle < 0) first_delivery_cycle = cycle;
    if (!sent[id].multicast) begin
      if (group_deliveries[sent[id].group] == 0) group_first[sent[id].group] = cycle;
      group_deliveries[sent[id].group]++;
      group_last[sent[id].group] = cycle;
    end
    if (id == watch_id) begin
      watch_ports[port] = 1'b1;
      watch_copy[port]  = word[28:26];
    end
    pin_work_cycle[id] = cycle;
    last_delivery_cycle = cycle;
    delivery_port[id] = port;
    if (sent[id].multicast) begin
      if (id < last_replica[port]) begin
        fail($sformatf("replica of buffer %0d on port %0d after the replica of later buffer %0d",
                       id, port, last_replica[port]));
      end
      last_replica[port] = id;
    end
    e.id = id; e.port = port; e.tag = word[63:32]; e.hold = 1'b0; e.waiting = 1'b0;
    e.listed = kind != TAG_UNTAGGED; e.order = sent[id].order; e.first_tag = sent[id].tag;
    e.group = sent[id].group; e.done = 1'b0; e.switch_tag = '0; e.switch_number = 0; e.from_list = 1'b0;
    held[handle] = e;
    if (kind == TAG_ATOMIC) begin
      held[handle].listed = 1'b0;
      check_grant(handle, word[63:32], 1'b0);
      held[handle].hold = 1'b1;
      schedule(port, handle, 1'b1, reswitch_percent);
    end else begin
      schedule(port, handle, 1'b1, switch_percent);
    end
  endfunction

  // Switches of one port that need no list head join their waiter queue in
  // transfer order, and their grants keep that order on the port.
  function automatic void check_grant_order(input int port, input int handle, input logic [31:0] tag);
    logic [11:0] key;
    key = {4'(port), atomic_hash(tag)};
    if (unlisted_switches[key].size() == 0) return;
    if (unlisted_switches[key][0] != handle) begin
      fail($sformatf("grant of handle %0d on port %0d ahead of handle %0d, switched earlier into queue %0d",
                     handle, port, unlisted_switches[key][0], key[7:0]));
    end
    foreach (unlisted_switches[key][i]) begin
      if (unlisted_switches[key][i] == handle) begin
        unlisted_switches[key].delete(i);
        break;
      end
    end
  endfunction

  function automatic void leave_list(input int handle);
    logic [35:0] key;
    if (held[handle].listed && !sent[held[handle].id].multicast) begin
      key = {held[handle].group, held[handle].first_tag};
      left_list[key][held[handle].order] = 1;
    end
    held[handle].listed = 1'b0;
  endfunction

  function automatic void on_command(input int port, input logic [47:0] word);
    int handle;
    handle = int'(word[9:2]);
    last_activity = cycle;
    last_command_cycle = cycle;
    if (!held.exists(handle)) begin
      fail($sformatf("command for handle %0d not held", handle));
      return;
    end
    if (held[handle].hold) begin
      holder.delete(held[handle].tag);
      held[handle].hold = 1'b0;
    end
    if (word[1:0] == CMD_COMPLETE) begin
      if (held[handle].id == long_hold_id) long_done = 1'b1;
      if (held[handle].listed) leave_list(handle);
      held.delete(handle);
      completes++;
    end else begin
      held[handle].from_list = held[handle].listed;
      if (!held[handle].listed) begin
        unlisted_switches[{4'(port), atomic_hash(word[43:12])}].push_back(handle);
      end
      if (held[handle].listed) begin
        leave_list(handle);
        held[handle].listed = 1'b1;
      end
      held[handle].waiting       = 1'b1;
      held[handle].switch_tag    = word[43:12];
      held[handle].switch_number = held[handle].switch_number + 1;
      switch_count++;
    end
  endfunction

  for (genvar p = 0; p < 16; p++) begin : g_model
    always @(posedge clk) begin
      if (rst_n && work_valid[p] && work_ready[p]) begin
        on_work(p, work_data[p]);
      end
      if (rst_n && cmd_valid[p] && cmd_ready[p]) begin
        on_command(p, cmd_data[p]);
        void'(command_queue[p].pop_front());
      end
    end

    always @(negedge clk) begin
      work_ready[p] = !port_stop[p] && $urandom_range(0, 99) < ready_percent;
      cmd_valid[p]  = command_queue[p].size() != 0 && command_queue[p][0].due <= cycle;
      cmd_data[p]   = command_queue[p].size() != 0 ? command_queue[p][0].word : '0;
    end
  end

  // ===========================================================================
  // Wait of a grant at the head of its port
  // ===========================================================================
  // A grant with no older word of its port pending goes out once the port's
  // output is free, so it may see that output free for a few cycles only.
  int     grant_wait_limit = 8;
  longint pending_since [N_INFLIGHT];
  int     grant_wait [N_INFLIGHT];

  function automatic bit oldest_of_port(input int index);
    for (int j = 0; j < N_INFLIGHT; j++) begin
      if (j != index && dut.u_inflight.pending[j] && dut.u_inflight.port[j] == dut.u_inflight.port[index]
          && pending_since[j] < pending_since[index]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    for (int i = 0; i < N_INFLIGHT; i++) begin
      if (!rst_n || !dut.u_inflight.pending[i]) begin
        pending_since[i] = -1;
        grant_wait[i]    = 0;
      end else if (pending_since[i] < 0) begin
        pending_since[i] = cycle;
      end
    end
    for (int i = 0; i < N_INFLIGHT; i++) begin
      if (rst_n && dut.u_inflight.pending[i] && !dut.u_inflight.first[i]
          && !dut.port_busy[dut.u_inflight.port[i]] && oldest_of_port(i)) begin
        grant_wait[i]++;
        if (grant_wait[i] == grant_wait_limit + 1) begin
          fail($sformatf("grant of handle %0d waited over %0d cycles with port %0d free", i,
                         grant_wait_limit, dut.u_inflight.port[i]));
        end
      end
    end
  end

  // ===========================================================================
  // Words straight to a port
  // ===========================================================================
  // A direct unicast or replica never passes a word of its port that is
  // pending in the table.
  function automatic int pending_of_port(input int port);
    for (int j = 0; j < N_INFLIGHT; j++) begin
      if (dut.u_inflight.pending[j] && dut.u_inflight.port[j] == port) return j;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    int waiting;
    if (rst_n && dut.u_dispatch.direct_now) begin
      waiting = pending_of_port(dut.dispatch_port);
      if (waiting >= 0) begin
        fail($sformatf("direct unicast on port %0d ahead of pending handle %0d", dut.dispatch_port, waiting));
      end
    end
    if (rst_n && dut.u_dispatch.replica_now) begin
      waiting = pending_of_port(dut.replica_port);
      if (waiting >= 0) begin
        fail($sformatf("direct replica on port %0d ahead of pending handle %0d", dut.replica_port, waiting));
      end
    end
  end

  // ===========================================================================
  // Refused descriptor reads of deliveries
  // ===========================================================================
  // A delivery's read gives way only to a write of the same bank in the same
  // cycle, and writes spread over the banks, so refusals come in short runs.
  int read_refusal_limit = 4;
  int read_refusals = 0;

  always @(posedge clk) begin
    if (!rst_n || !dut.deliver_read || dut.deliver_grant) begin
      read_refusals = 0;
    end else begin
      read_refusals++;
      if (read_refusals == read_refusal_limit + 1) begin
        fail($sformatf("descriptor read of a delivery refused %0d cycles in a row", read_refusals));
      end
    end
  end

  // ===========================================================================
  // Ports closed by a limit of 0
  // ===========================================================================
  bit [15:0] port_closed = '0;
  bit        stall_check = 1'b0;
  bit        stall_seen = 1'b0;

  // A held entry chosen before the limit changed may still go by the old
  // value. Its choice read the room of the cycle before, which used the limit
  // of the cycle before that.
  longint limit_changed [16];
  logic [15:0][3:0] limit_seen = '0;
  longint chosen_cycle = 0;

  always @(posedge clk) begin
    int port;
    port = dut.u_dispatch.dispatch_port;
    if (dut.u_dispatch.dispatch_accept && port_closed[port] && chosen_cycle > limit_changed[port] + 1) begin
      fail($sformatf("dispatch to port %0d after its LIMIT 0 write, chosen %0d cycles after the change",
                     port, chosen_cycle - limit_changed[port]));
    end
    if (dut.u_dispatch.load || dut.u_dispatch.repick) chosen_cycle = cycle;
    for (int p = 0; p < 16; p++) begin
      if (dut.port_limit[p] != limit_seen[p]) limit_changed[p] = cycle;
      limit_seen[p] = dut.port_limit[p];
    end
    if (stall_check && !stall_seen && send_queue.size() != 0 && cycle - last_delivery_cycle > 1000) begin
      stall_seen = 1'b1;
      fail($sformatf("no delivery for 1000 cycles with ports %04x closed, %0d in flight, %0d slots free",
                     port_closed, dut.used_count, dut.free_count));
    end
  end

  // ===========================================================================
  // Room on every port
  // ===========================================================================
  // A port without room may be passed over by right, so a check of port
  // turns holds only while every port has room.
  bit turn_check = 1'b0;
  bit turn_room_lost = 1'b0;

  always @(posedge clk) begin
    if (turn_check && !turn_room_lost && dut.u_dispatch.port_room != 16'hFFFF) begin
      turn_room_lost = 1'b1;
      fail($sformatf("ports %04x without room while port turns are checked", ~dut.u_dispatch.port_room));
    end
  end

  // ===========================================================================
  // Traffic
  // ===========================================================================
  function automatic logic [1:0] random_kind(input int ordered, input int atomic);
    int draw;
    draw = $urandom_range(0, 99);
    if (draw < ordered) return TAG_ORDERED;
    if (draw < ordered + atomic) return TAG_ATOMIC;
    return TAG_UNTAGGED;
  endfunction

  task automatic random_traffic(input int count, input int ordered, input int atomic,
                                input int multicast_percent, input int groups);
    for (int i = 0; i < count; i++) begin
      while (send_queue.size() > 4) @(posedge clk);
      if ($urandom_range(0, 99) < multicast_percent) begin
        // a multicast word may not be ATOMIC
        send(32'h1000 + $urandom_range(0, tag_count - 1), random_kind(ordered + atomic, 0), 4'd0, 8'd1, 4);
      end else begin
        send(32'h1000 + $urandom_range(0, tag_count - 1), random_kind(ordered, atomic),
             4'($urandom_range(0, groups - 1)), 8'd0, 1);
      end
    end
  endtask

  task automatic drain(input int limit);
    longint start;
    start = cycle;
    while ((send_queue.size() != 0 || held.size() != 0 || enqueued_pending()) && cycle - start < limit) begin
      @(posedge clk);
      if (cycle - last_activity > 20000) begin
        fail("no progress for 20000 cycles");
        break;
      end
    end
    repeat (300) @(posedge clk);
    if (held.size() != 0) fail($sformatf("%0d entries never completed", held.size()));
    foreach (sent[id]) begin
      if (sent[id].delivered != sent[id].members) begin
        fail($sformatf("buffer %0d delivered %0d of %0d times", id, sent[id].delivered, sent[id].members));
        break;
      end
    end
    if (dut.u_list.free_count != 13'd4096) fail($sformatf("%0d slots free after the drain", dut.u_list.free_count));
    if (dut.used_count != 0) fail($sformatf("%0d in-flight entries used after the drain", dut.used_count));
    for (int i = 0; i < N_INFLIGHT; i++) begin
      if (dut.u_inflight.valid[i]) begin
        $display("left entry %0d: slot %0d node %0d listed %b head %b pending %b switch %b waiting %b first %b queue head %b hold %b retest %b granting %b atomic %b delivered %b tag %h",
                 i, dut.u_inflight.slot[i], dut.u_inflight.node[i], dut.u_inflight.listed[i], dut.u_inflight.at_head[i],
                 dut.u_inflight.pending[i], dut.u_inflight.switch_request[i], dut.u_inflight.waiting[i], dut.u_inflight.first[i],
                 dut.u_inflight.queue_head[i], dut.u_inflight.hold[i], dut.u_inflight.retest[i], dut.u_inflight.granting[i],
                 dut.u_inflight.atomic_arrival[i], dut.u_inflight.delivered[i], dut.u_inflight.tag[i]);
      end
    end
  endtask

  function automatic bit enqueued_pending();
    foreach (sent[id]) begin
      if (sent[id].delivered != sent[id].members) return 1'b1;
    end
    return 1'b0;
  endfunction

  real dequeue_rate = 0.0;

  task automatic measure_rate(input int from, input int to);
    longint enqueue_start, enqueue_end, dequeue_start, dequeue_end;
    fork
      begin
        wait (enqueued >= from);
        enqueue_start = cycle;
        wait (enqueued >= to);
        enqueue_end = cycle;
      end
      begin
        wait (delivered >= from);
        dequeue_start = cycle;
        wait (delivered >= to);
        dequeue_end = cycle;
      end
    join
    dequeue_rate = real'(dequeue_end - dequeue_start) / real'(to - from);
    $display("RATE enqueue %.3f dequeue %.3f cycles per entry",
             real'(enqueue_end - enqueue_start) / real'(to - from), dequeue_rate);
  endtask

  // ===========================================================================
  // TAP
  // ===========================================================================
  // TMS changes on the falling tck edge. tdo_en keeps its value through the
  // rising edge that moves the controller and takes the new state's on the
  // falling one.
  task automatic tap_walk(input string modes, input string enables);
    logic expected;
    expected = tdo_en;
    foreach (modes[i]) begin
      tms = modes[i] == "1";
      tdi = 1'($urandom);
      @(posedge tck);
      #5;
      if (tdo_en !== expected) fail($sformatf("tdo_en %b after rising tck edge %0d of %s", tdo_en, i, modes));
      expected = enables[i] == "1";
      @(negedge tck);
      #5;
      if (tdo_en !== expected) fail($sformatf("tdo_en %b after falling tck edge %0d of %s", tdo_en, i, modes));
      if (!tdo_en && tdo !== 1'b0) fail($sformatf("tdo %b with tdo_en low, tck edge %0d of %s", tdo, i, modes));
    end
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    logic [31:0] value;
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int t = 0; t < 16; t++) switch_tags.push_back(32'h2000 + t);
    repeat (100) @(posedge clk);
    rst_n = 1'b1; apb_rst_n = 1'b1; trst_n = 1'b1;
    wait (dut.init_done);
    repeat (10) @(posedge clk);
    last_activity = cycle;
    $display("init done at cycle %0d", cycle);

    case (test_name)
      "basic": begin
        random_traffic(600, 50, 25, 0, 4);
        drain(200000);
      end
      "multicast": begin
        set_group(1, 64'h0000_0000_9000_A0B8);
        random_traffic(400, 50, 25, 30, 4);
        drain(200000);
      end
      "headrace": begin
        // COMPLETEs of heads, of entries behind them and of replicas land
        // beside head changes of the same two lists
        set_group(1, 64'h0000_0000_9000_A0B8);
        tag_count = 2;
        switch_tags = {32'h2000};
        switch_percent = 30; reswitch_percent = 20;
        hold_min = 1; hold_max = 6;
        random_traffic(1500, 90, 5, 25, 2);
        drain(200000);
      end
      "hot": begin
        tag_count = 1;
        switch_tags = {32'h2000};
        hold_min = 2; hold_max = 12;
        random_traffic(800, 80, 10, 0, 2);
        drain(200000);
      end
      "workload": begin
        // holds near 3.55 times the in-flight count, as the sustained workload
        hold_min = 300 * N_INFLIGHT / 128; hold_max = 340 * N_INFLIGHT / 128; tag_count = 64;
        switch_percent = 50; reswitch_percent = 0; wide_switch_tags = 1;
        set_group(1, 64'h0000_0000_9000_A0B8);
        fork
          random_traffic(3000, 70, 15, 5, 16);
          measure_rate(500, 2500);
        join
        drain(400000);
      end
      "onebank": begin
        // Tags of head and tail bank 0 alone, first on 64 lists and then on
        // all 256 lists of the bank, far more than the engine keeps copies of
        logic [31:0] bank_tags [$];
        logic [9:0]  list;
        hold_min = 32; hold_max = 64; switch_percent = 50; reswitch_percent = 0;
        for (int i = 0; bank_tags.size() < 1024; i++) begin
          list = list_hash(32'h1000 + 32'(i));
          if (list[1:0] == 2'd0) bank_tags.push_back(32'h1000 + 32'(i));
        end
        fork
          for (int i = 0; i < 3000; i++) begin
            while (send_queue.size() > 4) @(posedge clk);
            send(bank_tags[$urandom_range(0, i < 1500 ? 63 : 1023)], TAG_ORDERED, 4'($urandom_range(0, 3)),
                 8'd0, 1);
          end
          begin
            measure_rate(300, 1300);
            if (dequeue_rate > 4.0) fail("64 lists of one bank slower than one dequeue every four cycles");
            measure_rate(1800, 2800);
          end
        join
        drain(200000);
      end
      "onelist": begin
        // One tag of one group, so that every entry goes through one list.
        // The window opens once the group queue has filled the slots, when
        // enqueues can only follow the slots that the list gives back.
        longint      window_start;
        longint      window_end;
        longint      last_complete;
        int          enqueued_start;
        int          delivered_start;
        logic [31:0] dequeue_start;
        logic [31:0] dequeue_end;
        real         enqueue_rate;
        real         delivery_rate;
        real         count_rate;
        bit          stream_done;
        for (int p = 0; p < 16; p++) set_port(p, 16'hFFFF, 15);
        hold_min = 40; hold_max = 80; switch_percent = 0; reswitch_percent = 0;
        stream_done = 1'b0;
        fork
          while (!stream_done) begin
            while (send_queue.size() > 4) @(posedge clk);
            send(32'h1000, TAG_ORDERED, 4'd0, 8'd0, 1);
          end
          begin
            wait (delivered >= 600);
            while (dut.u_list.free_count > 13'd512 && cycle < 40000) @(posedge clk);
            repeat (2000) @(posedge clk);
            apb_read(12'h014, dequeue_start);
            window_start    = cycle;
            enqueued_start  = enqueued;
            delivered_start = delivered;
            repeat (6000) @(posedge clk);
            apb_read(12'h014, dequeue_end);
            window_end  = cycle;
            stream_done = 1'b1;
            enqueue_rate  = real'(window_end - window_start) / real'(enqueued - enqueued_start);
            delivery_rate = real'(window_end - window_start) / real'(delivered - delivered_start);
            count_rate    = real'(window_end - window_start) / real'(dequeue_end - dequeue_start);
            $display("ONELIST from cycle %0d: enqueue %.3f first delivery %.3f DEQUEUE_COUNT %.3f cycles each, %0d in flight, %0d slots free",
                     window_start, enqueue_rate, delivery_rate, count_rate, held.size(), dut.u_list.free_count);
            if (enqueue_rate > 4.0) fail("one list slower than one enqueue every four cycles");
            if (delivery_rate > 4.0) fail("one list slower than one first delivery every four cycles");
            if (count_rate > 4.0) fail("DEQUEUE_COUNT slower than one every four cycles on one list");
          end
        join

        // finished nodes leave the list soon after the last COMPLETE
        while (held.size() != 0 || send_queue.size() != 0 || enqueued_pending()) @(posedge clk);
        last_complete = cycle;
        while (dut.u_list.free_count != 13'd4096 && cycle - last_complete < 500) @(posedge clk);
        $display("ONELIST all slots free %0d cycles after the last COMPLETE", cycle - last_complete);
        if (dut.u_list.free_count != 13'd4096) fail("slots of finished nodes still in the list");
        drain(100000);
      end
      "roundrobin": begin
        // One group open on every port, with holds long enough to fill the
        // in-flight table, so that chosen entries wait before they leave.
        // Every port keeps its room, so none may be passed over. Two choices
        // in consecutive cycles can take one port, as each group's port is
        // chosen a cycle ahead of the turn.
        int previous;
        int step;
        hold_min = 200; hold_max = 300; switch_percent = 30; reswitch_percent = 0; tag_count = 16;
        turn_check = 1'b1;
        random_traffic(800, 50, 25, 0, 1);
        drain(200000);
        turn_check = 1'b0;
        previous = -1;
        foreach (sent[id]) begin
          if (previous >= 0 && delivery_port.exists(id) && delivery_port.exists(previous)) begin
            step = (delivery_port[id] - delivery_port[previous] + 16) % 16;
            if (step > 1) begin
              fail($sformatf("buffer %0d on port %0d after buffer %0d on port %0d, passing over port %0d with room",
                             id, delivery_port[id], previous, delivery_port[previous],
                             (delivery_port[previous] + 1) % 16));
              break;
            end
          end
          previous = id;
        end
      end
      "fullport": begin
        for (int p = 0; p < 16; p++) set_port(p, p == 0 ? 16'hFFFF : 16'h0000, 4);
        switch_percent = 100; reswitch_percent = 0; tag_count = 2;
        switch_tags = {32'h2000};
        random_traffic(100, 100, 0, 0, 4);
        drain(100000);
      end
      "reserve": begin
        set_group(1, 64'h0000_0000_0000_0098);
        for (int p = 0; p < 16; p++) set_port(p, p == 1 ? 16'h0001 : 16'h0000, 2);
        switch_percent = 100; reswitch_percent = 0; hold_min = 5; hold_max = 30;
        for (int round = 0; round < 5; round++) begin
          send(32'h1000, TAG_ORDERED, 4'd0, 8'd1, 2);
          for (int i = 0; i < 20; i++) send(32'h1000, TAG_ORDERED, 4'd0, 8'd0, 1);
        end
        drain(100000);
      end
      "rewrite": begin
        // A multicast waits on port 4 at LIMIT 0 until its group word is
        // written again without port 4. Port 5 is reserved under the first
        // word and dropped from it in the first round, and kept in the second.
        logic [63:0] first_words [2];
        logic [63:0] second_words [2];
        bit [15:0]   second_ports [2];
        int          id;
        int          taken;
        first_words[0]  = 64'h0000_0000_0BA9_0000;
        second_words[0] = 64'h0000_0000_0D00_0000;
        second_ports[0] = 16'h0040;
        first_words[1]  = 64'h0000_0000_00A9_0000;
        second_words[1] = 64'h0000_0000_0EC0_0000;
        second_ports[1] = 16'h0060;
        switch_percent = 0; reswitch_percent = 0; hold_min = 5; hold_max = 20;
        for (int round = 0; round < 2; round++) begin
          set_port(4, 16'h0000, 0);
          set_group(3, first_words[round]);
          id = next_id;
          watch_id = id; watch_ports = '0;
          for (int p = 0; p < 16; p++) watch_copy[p] = '0;
          taken = enqueued;
          send(32'h1000, TAG_ORDERED, 4'd0, 8'd3, $countones(second_ports[round]));
          for (int i = 0; i < 10; i++) send(32'h1000 + i, TAG_ORDERED, 4'd1, 8'd0, 1);
          repeat (600) @(posedge clk);
          if (enqueued != taken + 1) fail($sformatf("%0d words taken while the multicast waits", enqueued - taken));
          if (dut.u_dispatch.outstanding[5] != 1) fail("port 5 not reserved while the multicast waits");
          set_group(3, second_words[round]);
          for (int wait_cycles = 0; wait_cycles < 2000 && sent[id].delivered < sent[id].members; wait_cycles++) begin
            @(posedge clk);
          end
          if (sent[id].delivered < sent[id].members) fail("no replica within 2000 cycles of the group word rewrite");
          set_port(4, 16'h0000, 8);
          drain(100000);
          if (watch_ports != second_ports[round]) begin
            fail($sformatf("replicas on ports %04x, %04x expected", watch_ports, second_ports[round]));
          end
          for (int p = 0; p < 16; p++) begin
            if (second_ports[round][p] && watch_copy[p] != second_words[round][4 * p +: 3]) begin
              fail($sformatf("replica on port %0d carries copy index %0d, %0d expected", p, watch_copy[p],
                             second_words[round][4 * p +: 3]));
            end
            if (dut.u_dispatch.outstanding[p] != 0) begin
              fail($sformatf("port %0d counts %0d entries after the drain", p, dut.u_dispatch.outstanding[p]));
            end
          end
        end
      end
      "collision": begin
        switch_tags = {32'h0000_0003, 32'h0000_0102};
        tag_count = 4; switch_percent = 80; reswitch_percent = 50;
        random_traffic(800, 70, 20, 0, 4);
        drain(300000);
      end
      "atomicswitch": begin
        longint finished;
        switch_percent = 100; reswitch_percent = 60; hold_min = 5; hold_max = 30;
        long_hold_id = next_id; long_hold = 6000;
        send(32'h1000, TAG_ORDERED, 4'd0, 8'd0, 1);
        for (int i = 0; i < 60; i++) begin
          send(32'h1000, TAG_UNTAGGED, 4'd0, 8'd0, 1);
          send(32'h1001, TAG_ATOMIC, 4'd1, 8'd0, 1);
        end
        while (completes - (long_done ? 1 : 0) < 120) begin
          @(posedge clk);
          if (cycle > 200000) break;
        end
        finished = cycle;
        if (finished >= pin_work_cycle[long_hold_id] + long_hold) fail("switches waited for the held list head");
        $display("other entries done %0d cycles after the long one was delivered",
                 finished - pin_work_cycle[long_hold_id]);
        drain(100000);
      end
      "burst": begin
        real rate;
        for (int p = 0; p < 16; p++) set_port(p, p < 8 ? 16'h0001 : 16'h0002, 8);
        hold_min = 40; hold_max = 120; switch_percent = 0; reswitch_percent = 0;
        for (int i = 0; i < 1200; i++) begin
          while (send_queue.size() > 4) @(posedge clk);
          if (i % 4 == 0) send(32'hA, TAG_ATOMIC, 4'd0, 8'd0, 1);
          else send(32'h1000 + $urandom_range(0, 63), TAG_ORDERED, 4'd1, 8'd0, 1);
        end
        drain(400000);
        rate = real'(group_last[1] - group_first[1]) / real'(group_deliveries[1] - 1);
        $display("group 1: %0d dequeues, %.2f cycles each; ingress offered %.2f", group_deliveries[1], rate,
                 real'(ingress_cycle[next_id - 1] - ingress_cycle[1]) / real'(next_id - 2));
        if (rate > 4.0) fail("group 1 slower than one dequeue every four cycles");
      end
      "sorted": begin
        real rate;
        for (int p = 0; p < 16; p++) set_port(p, 16'h0000, 8);
        for (int i = 0; i < 4096; i++) begin
          while (send_queue.size() > 4) @(posedge clk);
          send(32'h1000 + $urandom_range(0, 63), TAG_ORDERED, 4'(i % 2), 8'd0, 1);
        end
        wait (enqueued == 4096);
        repeat (100) @(posedge clk);
        $display("slots free after the fill: %0d", dut.free_count);
        hold_min = 5 * N_INFLIGHT / 32; hold_max = 15 * N_INFLIGHT / 32; switch_percent = 50;
        for (int p = 0; p < 16; p++) set_port(p, 16'h0001, 8);
        last_activity = cycle;
        for (int i = 0; i < 2000; i++) begin
          while (send_queue.size() > 4) @(posedge clk);
          send(32'h1000 + $urandom_range(0, 63), TAG_ORDERED, 4'd0, 8'd0, 1);
        end
        while (group_deliveries[0] < 4048 && cycle - last_activity < 20000) @(posedge clk);
        rate = real'(group_last[0] - group_first[0]) / real'(group_deliveries[0] - 1);
        $display("group 0: %0d dequeues, %.2f cycles each, deepest link queue %0d", group_deliveries[0], rate,
                 dut.u_regs.link_queue_max);
        if (rate > 4.0) fail("group 0 slower than one dequeue every four cycles");
        for (int p = 0; p < 16; p++) set_port(p, 16'h0003, 8);
        drain(400000);
      end
      "limitzero": begin
        // one port at a time closed by a limit of 0 under full traffic
        int port;
        bit writes_done;
        hold_min = 10; hold_max = 120; switch_percent = 0; reswitch_percent = 0; tag_count = 64;
        last_delivery_cycle = cycle;
        stall_check = 1'b1;
        writes_done = 1'b0;
        fork
          while (!writes_done) random_traffic(1, 60, 0, 0, 16);
          begin
            for (int write = 0; write < 60; write++) begin
              repeat ($urandom_range(300, 600)) @(posedge clk);
              port = $urandom_range(0, 15);
              set_port(port, 16'hFFFF, 0);
              port_closed[port] = 1'b1;
              repeat (1200) @(posedge clk);
              port_closed[port] = 1'b0;
              set_port(port, 16'hFFFF, 8);
            end
            writes_done = 1'b1;
          end
        join
        stall_check = 1'b0;
        drain(200000);
      end
      "closedgroup": begin
        // Group 0 is served by port 0 alone, which a limit of 0 closes, while
        // the other groups go on through the other ports. First an entry of
        // group 0 is held for a full port 0 as the write comes.
        bit     writes_done;
        longint start;
        int     first;
        set_port(0, 16'h0001, 1);
        for (int p = 1; p < 16; p++) set_port(p, 16'hFFFE, 8);
        hold_min = 300; hold_max = 300; switch_percent = 0; reswitch_percent = 0;
        for (int round = 0; round < 4; round++) begin
          send(32'h1000, TAG_ORDERED, 4'd0, 8'd0, 1);
          send(32'h1000, TAG_ORDERED, 4'd0, 8'd0, 1);
          start = cycle;
          while (!(dut.u_dispatch.held && dut.u_dispatch.dispatch_descriptor.group == 4'd0
                   && !dut.u_dispatch.port_room[0]) && cycle - start < 2000) begin
            @(posedge clk);
          end
          if (cycle - start >= 2000) fail("no entry of group 0 held for a full port 0");
          set_port(0, 16'h0001, 0);
          port_closed[0] = 1'b1;
          first = next_id;
          for (int i = 0; i < 40; i++) begin
            while (send_queue.size() > 4) @(posedge clk);
            send(32'h1000 + $urandom_range(0, 63), TAG_ORDERED, 4'($urandom_range(0, 3)), 8'd0, 1);
          end
          repeat (1500) @(posedge clk);
          for (int id = first; id < next_id; id++) begin
            if (sent[id].group != 4'd0 && sent[id].delivered == 0) begin
              fail($sformatf("buffer %0d of group %0d not delivered while port 0 was closed", id, sent[id].group));
              break;
            end
          end
          port_closed[0] = 1'b0;
          set_port(0, 16'h0001, 1);
          drain(100000);
        end

        // then over random traffic
        set_port(0, 16'h0001, 3);
        hold_min = 10; hold_max = 120; tag_count = 64;
        last_delivery_cycle = cycle;
        stall_check = 1'b1;
        writes_done = 1'b0;
        fork
          while (!writes_done) random_traffic(1, 60, 0, 0, 16);
          begin
            for (int write = 0; write < 60; write++) begin
              repeat ($urandom_range(100, 400)) @(posedge clk);
              set_port(0, 16'h0001, 0);
              port_closed[0] = 1'b1;
              repeat (1200) @(posedge clk);
              port_closed[0] = 1'b0;
              set_port(0, 16'h0001, 3);
            end
            writes_done = 1'b1;
          end
        join
        stall_check = 1'b0;
        drain(200000);
      end
      "closedatomic": begin
        // ATOMIC fronts of group 0, served by port 0 alone, wait while a
        // limit of 0 closes port 0, and the ATOMIC fronts of the other groups
        // go on. First a front of group 0 waits for a full port 0 as the
        // write comes.
        bit     writes_done;
        int     first;
        set_port(0, 16'h0001, 1);
        for (int p = 1; p < 16; p++) set_port(p, 16'hFFFE, 8);
        hold_min = 300; hold_max = 300; switch_percent = 0; reswitch_percent = 0;
        for (int round = 0; round < 4; round++) begin
          send(32'h3000 + 32'(2 * round), TAG_ATOMIC, 4'd0, 8'd0, 1);
          send(32'h3001 + 32'(2 * round), TAG_ATOMIC, 4'd0, 8'd0, 1);
          repeat (100) @(posedge clk);
          set_port(0, 16'h0001, 0);
          port_closed[0] = 1'b1;
          first = next_id;
          for (int i = 0; i < 40; i++) begin
            while (send_queue.size() > 4) @(posedge clk);
            send(32'h4000 + 32'(i), TAG_ATOMIC, 4'($urandom_range(1, 3)), 8'd0, 1);
          end
          repeat (1500) @(posedge clk);
          for (int id = first; id < next_id; id++) begin
            if (sent[id].delivered == 0) begin
              fail($sformatf("ATOMIC buffer %0d of group %0d not delivered while port 0 was closed", id,
                             sent[id].group));
              break;
            end
          end
          port_closed[0] = 1'b0;
          set_port(0, 16'h0001, 1);
          drain(100000);
        end

        // then over random ATOMIC traffic
        set_port(0, 16'h0001, 3);
        hold_min = 10; hold_max = 120; tag_count = 64;
        last_delivery_cycle = cycle;
        stall_check = 1'b1;
        writes_done = 1'b0;
        fork
          while (!writes_done) random_traffic(1, 0, 100, 0, 16);
          begin
            for (int write = 0; write < 60; write++) begin
              repeat ($urandom_range(100, 400)) @(posedge clk);
              set_port(0, 16'h0001, 0);
              port_closed[0] = 1'b1;
              repeat (1200) @(posedge clk);
              port_closed[0] = 1'b0;
              set_port(0, 16'h0001, 3);
            end
            writes_done = 1'b1;
          end
        join
        stall_check = 1'b0;
        drain(200000);
      end
      "dropfill": begin
        // dropped words beside good ones, then a fill of every slot
        logic [31:0] count;
        int          good;
        for (int p = 0; p < 16; p++) set_port(p, 16'hFFFF, 0);
        good = 0;
        for (int i = 0; i < 20; i++) begin
          send_dropped(i % 2 == 0);
          send(32'h1000 + $urandom_range(0, 63), TAG_ORDERED, 4'($urandom_range(0, 3)), 8'd0, 1);
          good++;
          while (send_queue.size() != 0) @(posedge clk);
          repeat ($urandom_range(1, 2)) @(posedge clk);
        end
        for (; good < 4096; good++) begin
          send(32'h1000 + $urandom_range(0, 63), TAG_ORDERED, 4'($urandom_range(0, 3)), 8'd0, 1);
        end
        last_activity = cycle;
        while (send_queue.size() != 0 && cycle - last_activity < 2000) begin
          @(posedge clk);
          if (ing_valid && ing_ready) last_activity = cycle;
        end
        repeat (50) @(posedge clk);
        apb_read(12'h008, count);
        if (send_queue.size() != 0) begin
          fail($sformatf("ingress closed with %0d words unsent and FREE_SLOTS %0d", send_queue.size(), count));
        end else if (count != 32'd0) begin
          fail($sformatf("FREE_SLOTS reads %0d after the fill, 0 expected", count));
        end
        apb_read(12'h020, count);
        if (count != 32'd10) fail($sformatf("ERROR_PARITY reads %0d, 10 expected", count));
        apb_read(12'h024, count);
        if (count != 32'd10) fail($sformatf("ERROR_FORMAT reads %0d, 10 expected", count));
        for (int p = 0; p < 16; p++) set_port(p, 16'hFFFF, 8);
        last_activity = cycle;
        drain(400000);
      end
      "latency": begin
        int id;
        longint start;
        int free_before;
        hold_min = 30; hold_max = 30; switch_percent = 100; reswitch_percent = 0;
        switch_tags = {32'h2000};
        id = next_id;
        send(32'h1000, TAG_ORDERED, 4'd0, 8'd0, 1);
        wait (delivered == 1);
        $display("LATENCY ingress to delivery %0d", pin_work_cycle[id] - ingress_cycle[id]);
        wait (grants == 1);
        $display("LATENCY switch to waiter queue %0d", last_join_cycle - last_command_cycle);
        $display("LATENCY switch to grant %0d", last_grant_cycle - last_command_cycle);
        free_before = dut.free_count;
        wait (completes == 1);
        start = last_command_cycle;
        while (dut.free_count == free_before) @(posedge clk);
        $display("LATENCY complete to free slot %0d", cycle - start);
        switch_percent = 0; reswitch_percent = 0;
        id = next_id;
        send(32'h3000, TAG_ATOMIC, 4'd0, 8'd0, 1);
        wait (delivered == 2);
        $display("LATENCY atomic ingress to delivery %0d", pin_work_cycle[id] - ingress_cycle[id]);
        drain(10000);
      end
      "emptygroup": begin
        logic [31:0] count;
        set_group(2, 64'h0000_0000_0000_0000);
        send(32'h1000, TAG_ORDERED, 4'd0, 8'd2, 0);
        random_traffic(50, 60, 20, 0, 2);
        drain(50000);
        apb_read(12'h028, count);
        if (count != 32'd1) fail($sformatf("ERROR_EMPTY_GROUP reads %0d, 1 expected", count));
      end
      "backpressure": begin
        set_group(1, 64'h8000_0000_0000_0008);
        port_stop[15] = 1'b1;
        switch_percent = 100; reswitch_percent = 0; hold_min = 5; hold_max = 20;
        send(32'h1000, TAG_ORDERED, 4'd0, 8'd1, 2);
        for (int i = 0; i < 300; i++) send(32'h1000, TAG_ORDERED, 4'd0, 8'd0, 1);
        repeat (3000) @(posedge clk);
        port_stop[15] = 1'b0;
        drain(100000);
      end
      "reset": begin
        random_traffic(200, 60, 20, 0, 4);
        repeat (50) @(posedge clk);
        if (dut.u_list.u_engine.copy_valid == '0) fail("no head and tail copy in use before the reset");
        rst_n = 1'b0;
        repeat (80) @(posedge clk);
        send_queue.delete();
        sent.delete();
        held.delete();
        holder.delete();
        order_count.delete();
        left_list.delete();
        unlisted_switches.delete();
        last_replica = '{default: 0};
        for (int p = 0; p < 16; p++) command_queue[p].delete();
        rst_n = 1'b1;
        wait (dut.init_done);
        $display("init done again at cycle %0d", cycle);
        if (dut.u_list.u_engine.copy_valid != '0) fail("head and tail copies kept through the reset");
        last_activity = cycle;
        random_traffic(300, 60, 20, 0, 4);
        drain(100000);
      end
      "grantwait": begin
        // Full-rate ingress after each reset over six hot tags of one list
        // and one waiter queue, while switches go to free tags
        logic [31:0] hot_tags [6] = '{32'h0000_1000, 32'h0001_4455, 32'h0002_b8aa,
                                      32'h0003_ecff, 32'h0004_1501, 32'h0005_4154};
        hold_min = 20; hold_max = 80; switch_percent = 40; reswitch_percent = 20; wide_switch_tags = 1;
        for (int round = 0; round < 6; round++) begin
          if (round != 0) begin
            rst_n = 1'b0;
            repeat (80) @(posedge clk);
            rst_n = 1'b1;
            wait (dut.init_done);
            last_activity = cycle;
          end
          for (int i = 0; i < 800; i++) begin
            while (send_queue.size() > 4) @(posedge clk);
            send(hot_tags[$urandom_range(0, 5)], random_kind(85, 10), 4'($urandom_range(0, 15)), 8'd0, 1);
          end
          drain(100000);
        end
      end
      "grantorder": begin
        // Grants of UNTAGGED entries into one waiter queue pile up while
        // port 0, the only port, stalls
        for (int p = 0; p < 16; p++) set_port(p, p == 0 ? 16'hFFFF : 16'h0000, 8);
        hold_min = 5; hold_max = 30; switch_percent = 100; reswitch_percent = 50;
        switch_tags.delete();
        for (int k = 0; k < 64; k++) switch_tags.push_back({8'h00, 8'h01, 8'(k), 8'(k)});
        for (int round = 0; round < 30; round++) begin
          port_stop[0] = 1'b1;
          fork
            begin
              repeat (150) @(posedge clk);
              port_stop[0] = 1'b0;
            end
            for (int i = 0; i < 12; i++) begin
              while (send_queue.size() > 4) @(posedge clk);
              send(32'h1000 + $urandom_range(0, 7), TAG_UNTAGGED, 4'($urandom_range(0, 3)), 8'd0, 1);
            end
          join
          repeat ($urandom_range(20, 100)) @(posedge clk);
        end
        drain(200000);
      end
      "replicaorder": begin
        // UNTAGGED multicasts queue replicas for port 0 while it stalls
        set_group(1, 64'h0000_0000_9000_A0B8);
        hold_min = 5; hold_max = 40; switch_percent = 30; reswitch_percent = 20;
        for (int round = 0; round < 40; round++) begin
          port_stop[0] = 1'b1;
          fork
            begin
              repeat (150) @(posedge clk);
              port_stop[0] = 1'b0;
            end
            for (int i = 0; i < 24; i++) begin
              while (send_queue.size() > 4) @(posedge clk);
              if (i % 6 == 0) send(32'h1000 + $urandom_range(0, 7), TAG_UNTAGGED, 4'd0, 8'd1, 4);
              else send(32'h1000 + $urandom_range(0, 7), random_kind(60, 20), 4'($urandom_range(0, 3)), 8'd0, 1);
            end
          join
          repeat ($urandom_range(20, 100)) @(posedge clk);
        end
        drain(200000);
      end
      "tap": begin
        // every controller state from Test-Logic-Reset, Shift-DR and
        // Shift-IR entered from Capture and from Exit2
        @(negedge tck);
        tap_walk("0100010010111", "0001100001000");
        tap_walk("1000101011",    "0011000100");
        tap_walk("0101100111",    "0000000000");

        // TAP reset in Shift-DR, between tck edges and held over several
        tap_walk("0100",          "0001");
        @(posedge tck);
        #2.5;
        trst_n = 1'b0;
        #0.1;
        if (tdo_en !== 1'b0) fail("tdo_en high at once under trst_n");
        tms = 1'b0;
        repeat (8) begin
          #5;
          if (tdo_en !== 1'b0 || tdo !== 1'b0) fail($sformatf("tdo_en %b tdo %b under trst_n", tdo_en, tdo));
        end
        tms = 1'b1;
        @(posedge tck);
        #2.5;
        trst_n = 1'b1;
        @(negedge tck);

        // Shift-IR after the reset
        tap_walk("01100",         "00001");
        tap_walk("11111",         "00000");
      end
      default: fail({"unknown test ", test_name});
    endcase

    $display("enqueued %0d delivered %0d grants %0d switches %0d completes %0d",
             enqueued, delivered, grants, switch_count, completes);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d)", failures);
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
