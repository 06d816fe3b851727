// Register ring controller; the ring closes through the bench
`include "niu_tb_common.svh"

module niu_tb_ring
  import niu_pkg::*;
  import niu_tb_common::*;
(
  input  logic              rclk,
  input  logic              rresetn,
  input  logic              fresetn,
  output logic              ring_in_valid,
  output logic [RING_W-1:0] ring_in_data,
  input  logic              ring_out_valid,
  input  logic [RING_W-1:0] ring_out_data,

  // NODE_ID writes as the node takes them
  output logic              node_id_written,
  output logic [5:0]        node_id_landed,
  output int                node_id_landings
);

  int reply_timeout_cycles = 200;

  // words seen on ring_out
  logic [RING_W-1:0] first_word;
  bit                have_first = 1'b0;
  bit                waiting_reply = 1'b0;
  logic [15:0]       waiting_address;
  bit                reply_seen = 1'b0;
  logic [RING_W-1:0] reply_value;
  logic [RING_W-1:0] forward_expected[$];
  bit                ignore_replies = 1'b0;
  int                commands = 0;

  function automatic logic [RING_W-1:0] command_word(int hops, ring_op_t op, logic [15:0] address);
    ring_cmd_t word;
    word.hops = 6'(hops);
    word.op = op;
    word.reserved = '0;
    word.reg_addr = address;
    return word;
  endfunction

  function automatic void word_pair(logic [RING_W-1:0] command, logic [RING_W-1:0] data);
    ring_cmd_t word;
    word = command;
    if (forward_expected.size() >= 2 && forward_expected[0] == command) begin
      void'(forward_expected.pop_front());
      if (forward_expected.pop_front() != data) fail($sformatf("forwarded ring data word %h changed", data));
      return;
    end
    if (word.op == RING_REPLY && ignore_replies && !(waiting_reply && !reply_seen && word.reg_addr == waiting_address)) return;
    if (word.op == RING_REPLY && waiting_reply && !reply_seen) begin
      if (word.hops != 6'd63) fail($sformatf("ring reply with hops %0d, expected 63", word.hops));
      if (word.reg_addr != waiting_address)
        fail($sformatf("ring reply for address %h, expected %h", word.reg_addr, waiting_address));
      if (word.reserved != '0) fail($sformatf("ring reply with reserved bits %h", word.reserved));
      reply_seen = 1'b1;
      reply_value = data;
      return;
    end
    fail($sformatf("unexpected words on ring_out: %h %h", command, data));
  endfunction

  bit trace = 1'b0;
  initial trace = $test$plusargs("ring_trace");

  // Frame position of each word on ring_out, taken from the word that came in
  // one cycle earlier. A frame whose first word is idle must be all zero, so a
  // reply that starts on its second word is caught.
  bit ring_in_second = 1'b0;
  bit out_framed = 1'b0;
  bit out_second = 1'b0;

  always @(posedge rclk) begin
    out_framed <= rresetn && ring_in_valid;
    out_second <= ring_in_second;
  end

  always @(posedge rclk) begin
    if (trace && ((ring_out_valid && ring_out_data != '0) || (ring_in_valid && ring_in_data != '0)))
      $display("%0.3f ns: ring in %0d %h out %0d %h", $realtime, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
    if (!rresetn || !checking) begin
      have_first <= 1'b0;
    end else if (!out_framed) begin
      if (ring_out_valid) fail($sformatf("ring word %h left in a slot that carried no frame", ring_out_data));
      have_first <= 1'b0;
    end else if (!out_second) begin
      if (!ring_out_valid) fail("the first word of a ring frame was lost");
      first_word <= ring_out_data;
      have_first <= ring_out_valid;
    end else if (have_first) begin
      if (!ring_out_valid) fail($sformatf("ring word %h left without the second word of its frame", first_word));
      else if (first_word[25:24] == RING_IDLE && (first_word != '0 || ring_out_data != '0))
        fail($sformatf("ring frame %h %h is neither idle nor a command: a reply must start on the first word of a frame",
                       first_word, ring_out_data));
      else if (first_word[25:24] != RING_IDLE) word_pair(first_word, ring_out_data);
      have_first <= 1'b0;
    end
  end

  // The ring carries two-word frames back to back, and a node places its
  // reply into an idle frame (two zero words), so the controller sends idle
  // frames whenever it has nothing else. Frames start once the node's own
  // reset synchronizer has released it, which takes two rclk edges.
  localparam int RESET_SYNC_CYCLES = 3;

  logic [RING_W-1:0] words[$];
  bit                second_word = 1'b0;
  bit                frame_busy = 1'b0;
  int                cycles_after_reset = 0;
  logic [RING_W-1:0] first_word_after_reset = '0;

  always @(posedge rclk) begin
    if (!rresetn) begin
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
      ring_in_second <= 1'b0;
      second_word = 1'b0;
      frame_busy = 1'b0;
      cycles_after_reset = 0;
    end else if (cycles_after_reset < RESET_SYNC_CYCLES) begin
      cycles_after_reset++;
    end else begin
      if (!second_word) frame_busy = words.size() >= 2;
      if (cycles_after_reset == RESET_SYNC_CYCLES) begin
        first_word_after_reset = frame_busy ? words[0] : '0;
        cycles_after_reset++;
      end
      ring_in_valid <= 1'b1;
      ring_in_data <= frame_busy ? words.pop_front() : '0;
      ring_in_second <= second_word;
      second_word = !second_word;
    end
  end

  always @(negedge rresetn) words.delete();

  // NODE_ID writes taken by the node
  // The node samples a word one edge after it is driven. A write that reaches
  // the node while fresetn is low is not applied.
  logic [RING_W-1:0] in_frame_first = '0;

  initial begin
    node_id_written = 1'b0;
    node_id_landed = '0;
    node_id_landings = 0;
  end

  always @(posedge rclk) begin
    if (rresetn && ring_in_valid) begin
      if (!ring_in_second) begin
        in_frame_first = ring_in_data;
      end else if (fresetn && in_frame_first == command_word(0, RING_WRITE, REG_NODE_ID)) begin
        node_id_landed = ring_in_data[5:0];
        node_id_written = 1'b1;
        node_id_landings++;
      end
    end
  end

  always @(negedge fresetn) node_id_written = 1'b0;

  // NODE_ID again after fresetn
  // The controller writes the node that it last assigned as soon as it sees
  // the release, which its own two-flop synchronizer on rclk delays. A test
  // clears rewrite_node_id to make the write come late.
  localparam int FRESETN_SYNC_CYCLES = 2;

  bit rewrite_node_id = 1'b1;
  int assigned_node = -1;
  int rewrites_open = 0;

  task automatic rewrite_node();
    ring_request r;
    logic [31:0] value;
    repeat (FRESETN_SYNC_CYCLES) @(posedge rclk);
    if (fresetn) begin
      value = 32'(assigned_node);
      node_id = value[5:0];
      r = ring_request::make(RING_WRITE, REG_NODE_ID, value, 1'b0);

      // ahead of anything the tests queued
      void'(ring_requests.pop_back());
      ring_requests.push_front(r);

      while (!r.done) @(posedge rclk);
      mirror::after_write(REG_NODE_ID, value, r.value);
    end
    rewrites_open--;
  endtask

  always @(posedge fresetn) begin
    if (rewrite_node_id && assigned_node >= 0) begin
      rewrites_open++;
      fork
        rewrite_node();
      join_none
    end
  end

  task automatic wait_rewrite(string what);
    int waited;
    waited = 0;
    while (rewrites_open > 0 && waited < 400) begin
      @(posedge rclk);
      waited++;
    end
    if (rewrites_open > 0) fail($sformatf("%s: the ring did not finish writing NODE_ID", what));
  endtask

  function automatic void send_pair(logic [RING_W-1:0] command, logic [RING_W-1:0] data);
    words.push_back(command);
    words.push_back(data);
  endfunction

  // one command to the NIU, then its reply; a single process serves every caller

  initial forever begin
    ring_request r;
    int          waited;
    while (ring_requests.size() == 0 || (!rresetn && !ring_requests[0].immediate)) @(posedge rclk);
    r = ring_requests.pop_front();
    waiting_address = r.address;
    reply_seen = 1'b0;
    waiting_reply = 1'b1;
    commands++;
    send_pair(command_word(0, r.op, r.address), r.data);
    waited = 0;
    while (!reply_seen && waited < reply_timeout_cycles) begin
      @(posedge rclk);
      waited++;
    end
    waiting_reply = 1'b0;
    if (!reply_seen) begin
      fail($sformatf("no ring reply for %s of address %h", r.op == RING_WRITE ? "a write" : "a read", r.address));
      r.value = 'x;
    end else begin
      r.value = reply_value;
    end
    r.done = 1'b1;
  end


  task automatic write_register(logic [15:0] address, logic [31:0] data, input bit immediate = 1'b0);
    ring_request r;

    // Packets may carry the new node before the reply comes back.
    if (address == REG_NODE_ID) begin
      node_id = data[5:0];
      assigned_node = int'(data[5:0]);
    end

    mirror::before_write(address, data);
    r = ring_request::make(RING_WRITE, address, data, immediate);
    while (!r.done) @(posedge rclk);
    mirror::after_write(address, data, r.value);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    ring_request r;
    r = ring_request::make(RING_READ, address, '0, 1'b0);
    while (!r.done) @(posedge rclk);
    value = r.value;
  endtask

  // a write whose reply is returned as it comes
  task automatic probe_write(logic [15:0] address, logic [31:0] data, output logic [31:0] value);
    ring_request r;
    r = ring_request::make(RING_WRITE, address, data, 1'b0);
    while (!r.done) @(posedge rclk);
    value = r.value;
  endtask

  // Writes to addresses past the group table reply 0, which gives its depth.
  task automatic find_group_depth();
    int          low;
    int          high;
    int          middle;
    logic [31:0] value;
    low = 1;
    high = GROUP_INDEXES;
    while (low < high) begin
      middle = (low + high) / 2;
      probe_write(REG_GROUP_BASE + 16'(2 * middle), 32'h5a00_0000 | 32'(middle), value);
      if (value == (32'h5a00_0000 | 32'(middle))) begin
        group_low_held[middle] = value;
        low = middle + 1;
      end else begin
        if (value != 0) fail($sformatf("ring write of group entry %0d replied %h", middle, value));
        high = middle;
      end
    end
    group_entries = low;
    note($sformatf("group table depth %0d", group_entries));
    if (group_entries < 8 || group_entries > 24) fail($sformatf("group table depth %0d outside 8 to 24", group_entries));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic write_group(int index, logic [63:0] bits);
    write_register(REG_GROUP_BASE + 16'(2 * index), bits[31:0]);
    write_register(REG_GROUP_BASE + 16'(2 * index + 1), bits[63:32]);
  endtask

  // a command for a node further on passes with one hop fewer
  task automatic forward(int hops, ring_op_t op, logic [15:0] address, logic [31:0] data);
    int waited;
    forward_expected.push_back(command_word(hops - 1, op, address));
    forward_expected.push_back(data);
    send_pair(command_word(hops, op, address), data);
    waited = 0;
    while (forward_expected.size() > 0 && waited < 20) begin
      @(posedge rclk);
      waited++;
    end
    if (forward_expected.size() > 0) begin
      fail($sformatf("ring command with hops %0d was not forwarded", hops));
      forward_expected.delete();
    end
  endtask

  // a reply from another node passes unchanged
  task automatic forward_reply(logic [15:0] address, logic [31:0] data);
    int waited;
    forward_expected.push_back(command_word(63, RING_REPLY, address));
    forward_expected.push_back(data);
    send_pair(command_word(63, RING_REPLY, address), data);
    waited = 0;
    while (forward_expected.size() > 0 && waited < 20) begin
      @(posedge rclk);
      waited++;
    end
    if (forward_expected.size() > 0) begin
      fail("ring reply from another node was not forwarded");
      forward_expected.delete();
    end
  endtask

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

endmodule
