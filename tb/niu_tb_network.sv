// Network model: the router and the other 63 nodes on the NIU's link
`include "niu_tb_common.svh"

module niu_tb_network
  import niu_pkg::*;
  import niu_tb_common::*;
(
  input  logic              fclk,
  input  logic              fresetn,
  input  logic              aresetn,

  input  logic [DATA_W-1:0] noc_tx_flit,
  input  logic              noc_tx_valid,
  input  logic              noc_tx_vn,
  input  logic              noc_tx_head,
  input  logic              noc_tx_tail,
  output logic [1:0]        noc_tx_credit,

  output logic [DATA_W-1:0] noc_rx_flit,
  output logic              noc_rx_valid,
  output logic              noc_rx_vn,
  output logic              noc_rx_head,
  output logic              noc_rx_tail,
  input  logic [1:0]        noc_rx_credit,

  input  logic [5:0]        node_id_landed,
  input  int                node_id_landings
);

  // The engine sees aresetn through the joint reset handshake and may have a
  // header already in its output pipeline, so a request head may still leave
  // this many fclk cycles after aresetn.
  localparam int DRAIN_SEEN_CYCLES = 12;

  localparam int NIU_DEPTH [2] = '{RX_VN0_DEPTH, RX_VN1_DEPTH};

  // Counted from the fclk edge at which the NIU's reset synchronizer captures
  // the release of fresetn, a credit pulse sampled at the first edge is lost
  // and one sampled at the second edge or any later one is counted.
  localparam int FIRST_COUNTED_EDGE = 2;

  // A header built while a NODE_ID write crosses to fclk may still carry the
  // node from before it.
  localparam int NODE_CHANGE_CYCLES = 12;

  real fclk_period = 0.937;

  // settings, changed by the tests
  int         router_depth [2] = '{16, 16};
  int         drain_percent [2] = '{100, 100};
  int         response_delay_min = 10;
  int         response_delay_max = 60;
  int         rx_gap_percent = 10;
  int         rx_switch_percent = 30;
  bit         hold_all_responses = 1'b0;
  bit         hold_node [NODES];
  int         hold_tag = -1;
  logic [1:0] node_code [NODES];
  int         old_response_delay = 0;
  int         error_percent = 0;
  int         first_credit_edge = FIRST_COUNTED_EDGE;
  int         forced_credit_edge = 0;
  int         strict_src_node = -1;
  int         router_share = 1;

  // counters
  longint tx_flits = 0;
  longint tx_vn_flits [2] = '{0, 0};
  longint rx_flits = 0;
  int     tx_credit_held [2] = '{0, 0};
  int     tx_grant_pending [2] = '{0, 0};
  int     tx_credit_early [2] = '{0, 0};
  int     tx_occupancy [2] = '{0, 0};
  int     rx_credit_held [2] = '{0, 0};
  bit     rx_credit_line [2][$];
  int     dest_outstanding [NODES];
  bit     router_ready = 1'b0;
  int     release_edges = 0;

  link_packet rx_queue [2][$];
  link_packet rx_current [2];
  link_packet pending_responses[$];
  link_packet driven;
  bit         driven_head;
  bit         driven_tail;

  // packets under assembly from the NIU
  flit_t   open_flits [2][$];
  bit      open_packet [2] = '{1'b0, 1'b0};
  realtime open_head_time [2];

  // remote memories, keyed by node and 32-byte word
  flit_t      remote_memory [logic [40:0]];

  // node in src_node: the reset value until the ring node takes a NODE_ID
  // write, then the value written
  logic [5:0] node_now = '0;
  logic [5:0] node_before = '0;
  realtime    node_change_until = -1.0;

  always @(node_id_landings) begin
    node_before = node_now;
    node_now = node_id_landed;
    node_change_until = $realtime + NODE_CHANGE_CYCLES * fclk_period;
  end

  function automatic bit src_node_allowed(logic [5:0] node);
    return node == node_now || ($realtime <= node_change_until && node == node_before);
  endfunction

  // responses that no request of the NIU waits for
  link_packet strays[$];
  transaction held_behind;
  transaction held_for;
  bit         held_for_arrived;

  function automatic bit is_stray(link_packet p);
    foreach (strays[i]) if (strays[i] == p) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void stray_response(int source, int tag, logic [5:0] id, flit_t data);
    link_packet p;
    header_t    h;
    h = '0;
    h.dest_node = node_id;
    h.src_node = 6'(source);
    h.tag = 5'(tag);
    h.axi_id = id;
    h.pkt_type = PKT_READ_RSP;
    h.resp = RESP_OKAY;
    h.data_flits = 6'd1;
    p = new;
    p.vn = 1'b1;
    p.flits.push_back(h);
    p.flits.push_back(data);
    p.responder = source;
    p.answer_for = null;
    strays.push_back(p);
    rx_queue[1].push_back(p);
  endfunction

  // a request that must not leave before the head of another's response
  function automatic void hold_behind(transaction behind, transaction ahead);
    held_behind = behind;
    held_for = ahead;
    held_for_arrived = 1'b0;
  endfunction

  // order of requests of one kind since the last reset
  realtime last_read_accept = -1.0;
  realtime last_write_accept = -1.0;

  function automatic flit_t remote_read(int node, logic [34:0] word);
    if (remote_memory.exists({6'(node), word})) return remote_memory[{6'(node), word}];
    return memory_pattern(node, word);
  endfunction

  function automatic transaction find_request(int tag);
    foreach (orphans[i]) if (orphans[i].tag == tag && !orphans[i].sent && !orphans[i].refused) return orphans[i];
    if (by_tag.exists(tag)) begin
      if (!by_tag[tag].sent) return by_tag[tag];
    end
    return null;
  endfunction

  // header and flits of a request against the transaction that it carries
  function automatic string request_mismatch(transaction t, header_t h, flit_t flits[$]);
    int    strobe_flits;
    int    beats;
    flit_t mask;
    strobe_flits = strobe_flit_count(t);
    beats = t.beats();
    if (t.refused && !(t.either_entry && !t.other_refused)) return "a refused burst was sent";
    if (!t.multicast && h.dest_node != t.addr[39:34]) return $sformatf("dest_node %0d, expected %0d", h.dest_node, t.addr[39:34]);
    if (!src_node_allowed(h.src_node)) return $sformatf("src_node %0d, expected NODE_ID %0d", h.src_node, node_now);
    if (h.axi_id != t.id) return $sformatf("axi_id %0d, expected %0d", h.axi_id, t.id);
    if (h.pkt_type != (t.write ? PKT_WRITE_REQ : PKT_READ_REQ)) return $sformatf("pkt_type %0d", h.pkt_type);
    if (h.route_mode != 2'd0) return $sformatf("route_mode %0d in a request", h.route_mode);
    if (h.multicast != t.multicast) return $sformatf("multicast %0d", h.multicast);
    if (h.len != t.len || h.size != t.size || h.burst != t.burst || h.lock != t.lock)
      return $sformatf("len %0d size %0d burst %0d lock %0d, expected %0d %0d %0d %0d", h.len, h.size, h.burst, h.lock,
                       t.len, t.size, t.burst, t.lock);
    if (h.cache != t.cache || h.prot != t.prot || h.qos != t.qos)
      return $sformatf("cache %0d prot %0d qos %0d, expected %0d %0d %0d", h.cache, h.prot, h.qos, t.cache, t.prot, t.qos);
    if (h.addr != t.addr) return $sformatf("addr %h, expected %h", h.addr, t.addr);
    if (t.write && beats <= 2) begin
      if (h.strobes[31:0] != t.wstrb[0]) return $sformatf("strobes of beat 0 %h, expected %h", h.strobes[31:0], t.wstrb[0]);
      if (beats == 2 && h.strobes[63:32] != t.wstrb[1])
        return $sformatf("strobes of beat 1 %h, expected %h", h.strobes[63:32], t.wstrb[1]);
    end else if (h.strobes != '1) begin
      return $sformatf("strobes %h, expected all ones", h.strobes);
    end
    if (t.multicast && h.dest_bits != t.dest_bits && !(t.either_entry && h.dest_bits == t.dest_other))
      return $sformatf("dest_bits %h, expected %h", h.dest_bits, t.dest_bits);
    if (h.strobe_flits != 3'(strobe_flits)) return $sformatf("strobe_flits %0d, expected %0d", h.strobe_flits, strobe_flits);
    if (h.data_flits != 6'(t.write ? beats : 0))
      return $sformatf("data_flits %0d, expected %0d", h.data_flits, t.write ? beats : 0);
    if (h.reserved != '0) return $sformatf("reserved bits %h", h.reserved);
    if (flits.size() != 1 + int'(h.strobe_flits) + int'(h.data_flits)) return "flit count differs from the header";
    for (int g = 0; g < strobe_flits; g++)
      for (int j = 0; j < 8 && 8 * g + j < beats; j++)
        if (flits[1 + g][32*j +: 32] != t.wstrb[8*g + j])
          return $sformatf("strobe flit %0d beat %0d: %h, expected %h", g, 8 * g + j, flits[1 + g][32*j +: 32], t.wstrb[8*g + j]);
    if (t.write) begin
      for (int k = 0; k < beats; k++) begin
        mask = strobe_mask(t.wstrb[k]);
        if ((flits[1 + strobe_flits + k] & mask) !== (t.wdata[k] & mask))
          return $sformatf("data flit %0d: %h, expected %h", k, flits[1 + strobe_flits + k][63:0], t.wdata[k][63:0]);
      end
    end
    return "";
  endfunction

  // beats and strobes of a write request as a receiving node sees them
  function automatic void unpack_write(header_t h, flit_t flits[$], inbound_request into);
    int    beats;
    int    first;
    flit_t data;
    flit_t strobe_flit;
    beats = int'(h.data_flits);
    first = 1 + int'(h.strobe_flits);
    into.beat_data.delete();
    into.beat_strobes.delete();
    for (int k = 0; k < beats; k++) begin
      data = flits[first + k];
      into.beat_data.push_back(data);
      strobe_flit = flits[1 + k / 8];
      if (beats <= 2) into.beat_strobes.push_back(h.strobes[32*k +: 32]);
      else if (h.strobe_flits == 0) into.beat_strobes.push_back('1);
      else into.beat_strobes.push_back(strobe_flit[32*(k % 8) +: 32]);
    end
  endfunction

  function automatic logic [1:0] node_answer(int node, header_t h);
    logic [1:0] code;
    code = h.lock ? RESP_EXOKAY : RESP_OKAY;
    if (node_code[node] != RESP_OKAY) code = node_code[node];
    if (chance(error_percent)) code = chance(50) ? RESP_SLVERR : RESP_DECERR;
    return code;
  endfunction

  // a request reaches one node
  function automatic void deliver_request(int node, header_t h, flit_t flits[$], transaction t);
    link_packet     p;
    inbound_request req;
    inbound_request arrived;
    logic [34:0]    word;
    logic [1:0]     code;
    header_t        answer;
    p = new;
    if (node == int'(node_id)) begin
      req = new;
      req.write = (h.pkt_type == PKT_WRITE_REQ);
      req.source = int'(h.src_node);
      req.tag = int'(h.tag);
      req.header = h;
      req.flits = flits;
      req.loopback = 1'b1;
      if (req.write) unpack_write(h, flits, req);
      p.vn = 1'b0;
      p.flits = flits;
      p.req = req;
      p.answer_for = t;
      rx_queue[0].push_back(p);
      return;
    end
    code = node_answer(node, h);
    if (h.pkt_type == PKT_WRITE_REQ) begin
      arrived = new;
      unpack_write(h, flits, arrived);
      foreach (arrived.beat_data[k]) begin
        word = beat_word(h.addr, h.burst, k);
        remote_memory[{6'(node), word}] = apply_strobes(remote_read(node, word), arrived.beat_data[k], arrived.beat_strobes[k]);
      end
      answer = response_header(h, node, code, 0);
      p.flits.push_back(answer);
    end else begin
      if (code == RESP_OKAY || code == RESP_EXOKAY) begin
        answer = response_header(h, node, code, int'(h.len) + 1);
        p.flits.push_back(answer);
        for (int k = 0; k <= int'(h.len); k++) p.flits.push_back(remote_read(node, beat_word(h.addr, h.burst, k)));
      end else begin
        answer = response_header(h, node, code, 0);
        p.flits.push_back(answer);
      end
    end
    p.vn = 1'b1;
    p.responder = node;
    p.answer_for = t;
    p.due = $realtime + random_range(response_delay_min, response_delay_max) * fclk_period;
    if (t != null) begin
      if (t.orphan) p.due += old_response_delay * fclk_period;
    end
    pending_responses.push_back(p);
  endfunction

  // a request packet from the NIU
  function automatic void handle_request(flit_t flits[$], realtime head_time);
    header_t     h;
    transaction  t;
    string       mismatch;
    logic [63:0] nodes;
    h = flits[0];
    t = find_request(int'(h.tag));
    if (t == null) begin
      fail($sformatf("request with tag %0d that no accepted transaction waits on: %s", h.tag, header_text(h)));
      return;
    end
    t.sent = 1'b1;
    t.head_time = head_time;
    t.tail_time = $realtime;
    if (t == held_behind && !held_for_arrived)
      fail($sformatf("request of tag %0d to node %0d left before the response to tag %0d arrived", t.tag, h.dest_node,
                     held_for.tag));
    if (t.orphan && head_time > t.orphan_time + DRAIN_SEEN_CYCLES * fclk_period)
      fail({$sformatf("request of tag %0d (%s, %0d beats, accepted at %0.3f ns, last W beat at %0.3f ns) ", t.tag,
                      t.write ? "write" : "read", t.beats(), t.accept_time, t.last_w_time),
            $sformatf("left at %0.3f ns, %0.3f ns after aresetn; the rest of the injection buffer must be discarded",
                      head_time, head_time - t.orphan_time)});
    if (t.fabric_reset && head_time > t.fabric_reset_time)
      fail($sformatf("request of tag %0d left after fresetn", t.tag));
    mismatch = request_mismatch(t, h, flits);
    if (mismatch != "") fail($sformatf("request of tag %0d: %s (%s)", t.tag, mismatch, header_text(h)));

    if (!t.orphan) begin
      if (t.write) begin
        if (t.accept_time < last_write_accept) fail($sformatf("write request of tag %0d overtook an earlier write", t.tag));
        last_write_accept = t.accept_time;
      end else begin
        if (t.accept_time < last_read_accept) fail($sformatf("read request of tag %0d overtook an earlier read", t.tag));
        last_read_accept = t.accept_time;
      end
    end

    nodes = '0;
    if (h.multicast) nodes = h.dest_bits;
    else nodes[h.addr[39:34]] = 1'b1;
    for (int n = 0; n < NODES; n++) begin
      if (nodes[n]) begin
        if (dest_outstanding[n] >= credit_limit_now())
          fail($sformatf("request of tag %0d to node %0d with %0d requests outstanding there and CREDIT_LIMIT %0d", t.tag, n,
                         dest_outstanding[n], credit_limit_now()));
        dest_outstanding[n]++;
      end
    end
    t.acks_expected = popcount64(nodes);
    t.acks_seen = 0;
    t.resp = RESP_OKAY;
    for (int n = 0; n < NODES; n++) if (nodes[n]) deliver_request(n, h, flits, t);
  endfunction

  // a response packet from the NIU, to a remote requester or back to itself
  function automatic void handle_response(flit_t flits[$]);
    header_t        h;
    inbound_request req;
    link_packet     p;
    int             key;
    bit             normal_ok;
    bit             error_ok;
    string          problem;
    h = flits[0];
    key = inbound_key(int'(h.dest_node), int'(h.tag));
    if (!inbound_open.exists(key)) begin
      fail($sformatf("response for no open inbound request: %s", header_text(h)));
      return;
    end
    req = inbound_open[key];
    if (!src_node_allowed(h.src_node)) fail($sformatf("response src_node %0d, expected NODE_ID %0d", h.src_node, node_now));
    if (h.pkt_type != (req.write ? PKT_WRITE_RSP : PKT_READ_RSP))
      fail($sformatf("response type %0d to a %s", h.pkt_type, req.write ? "write" : "read"));
    if (h.axi_id != req.header.axi_id) fail($sformatf("response axi_id %0d, expected %0d", h.axi_id, req.header.axi_id));
    if (!route_mode_allowed(h.route_mode))
      fail($sformatf("response route_mode %0d, expected ROUTE_MODE %0d", h.route_mode, route_mode));
    if (h.multicast) fail("response with the multicast bit");
    if (h.reserved != '0) fail($sformatf("response reserved bits %h", h.reserved));

    error_ok = (req.error_only || req.error_allowed) && h.resp == RESP_SLVERR && h.data_flits == 0 && flits.size() == 1;
    normal_ok = !req.error_only && req.cluster_done && h.resp == req.cluster_resp;
    problem = "";
    if (normal_ok) begin
      if (!req.write && (h.resp == RESP_OKAY || h.resp == RESP_EXOKAY)) begin
        if (h.data_flits != 6'(int'(req.header.len) + 1) || flits.size() != int'(req.header.len) + 2)
          problem = $sformatf("%0d data flits for %0d beats", flits.size() - 1, int'(req.header.len) + 1);
        for (int k = 0; problem == "" && k <= int'(req.header.len); k++)
          if (k >= req.cluster_data.size() || flits[1 + k] !== req.cluster_data[k])
            problem = $sformatf("data flit %0d differs from beat %0d that the cluster returned", k, k);
      end else if (h.data_flits != 0 || flits.size() != 1) begin
        problem = "data flits in a response without data";
      end
      if (problem != "") normal_ok = 1'b0;
    end
    if (!normal_ok && !error_ok) begin
      if (problem != "")
        fail($sformatf("response to node %0d tag %0d: %s (%s)", req.source, req.tag, problem, header_text(h)));
      else if (!req.cluster_done && !req.error_only && !req.error_allowed)
        fail($sformatf("response to node %0d tag %0d before the cluster answered: %s", req.source, req.tag, header_text(h)));
      else
        fail($sformatf("response to node %0d tag %0d: resp %0d with %0d data flits, expected resp %0d%s (%s)", req.source,
                       req.tag, h.resp, h.data_flits, req.error_only ? RESP_SLVERR : req.cluster_resp,
                       req.error_only ? " after aresetn" : "", header_text(h)));
    end
    if (h.resp == RESP_SLVERR && (req.error_only || req.error_allowed)) inbound_errors_seen++;
    req.answered = 1'b1;
    inbound_open.delete(key);
    inbound_answered++;
    if (!req.loopback) remote_tags_busy[req.source][req.tag] = 1'b0;

    if (req.loopback) begin
      p = new;
      p.vn = 1'b1;
      p.flits = flits;
      p.responder = int'(node_id);
      p.answer_for = null;
      foreach (by_tag[tag]) if (tag == int'(h.tag) && by_tag[tag].sent) p.answer_for = by_tag[tag];
      foreach (orphans[i]) if (orphans[i].tag == int'(h.tag) && orphans[i].sent && !orphans[i].answered) p.answer_for = orphans[i];
      rx_queue[1].push_back(p);
    end
  endfunction

  bit trace = 1'b0;
  initial trace = $test$plusargs("link_trace");

  // one flit from the NIU
  function automatic void receive_flit(bit vn, flit_t flit, bit head, bit tail);
    header_t h;
    int      expected;
    if (trace && (head || tail)) begin
      h = head ? flit : open_flits[vn][0];
      $display("%0.3f ns: link out VN%0d %s%s %s", $realtime, vn, head ? "head" : "", tail ? " tail" : "", header_text(h));
    end
    if (tx_credit_held[vn] <= 0) fail($sformatf("the NIU sent a flit on VN%0d without a router credit", vn));
    else tx_credit_held[vn]--;
    tx_occupancy[vn]++;
    tx_flits++;
    tx_vn_flits[vn]++;
    if (head) begin
      if (open_packet[vn]) fail($sformatf("head flit on VN%0d inside a packet", vn));
      open_flits[vn].delete();
      open_packet[vn] = 1'b1;
      open_head_time[vn] = $realtime;
      h = flit;
      if (strict_src_node >= 0 && h.src_node != 6'(strict_src_node))
        fail($sformatf("header on VN%0d left with src_node %0d while the node is %0d: %s", vn, h.src_node, strict_src_node,
                       header_text(h)));
      if ((h.pkt_type == PKT_READ_REQ || h.pkt_type == PKT_WRITE_REQ) != (vn == 1'b0))
        fail($sformatf("packet type %0d on VN%0d", h.pkt_type, vn));
      if (int'(h.pkt_type) > 3) fail($sformatf("packet type %0d", h.pkt_type));
    end else if (!open_packet[vn]) begin
      fail($sformatf("flit on VN%0d with no head before it", vn));
      return;
    end
    open_flits[vn].push_back(flit);
    h = open_flits[vn][0];
    case (h.pkt_type)
      PKT_WRITE_REQ: expected = 1 + int'(h.strobe_flits) + int'(h.data_flits);
      PKT_READ_RSP:  expected = 1 + int'(h.data_flits);
      default:       expected = 1;
    endcase
    if (tail) begin
      open_packet[vn] = 1'b0;
      if (open_flits[vn].size() != expected)
        fail($sformatf("packet on VN%0d has %0d flits, its header gives %0d: %s", vn, open_flits[vn].size(), expected,
                       header_text(h)));
      else if (vn == 1'b0) handle_request(open_flits[vn], open_head_time[vn]);
      else handle_response(open_flits[vn]);
    end else if (open_flits[vn].size() >= expected) begin
      fail($sformatf("packet on VN%0d runs past the %0d flits of its header: %s", vn, expected, header_text(h)));
      open_packet[vn] = 1'b0;
    end
  endfunction

  // while an old tag waits for its response the joint reset cannot have ended
  function automatic bit old_tags_waiting();
    foreach (orphans[i]) if (orphans[i].sent && !orphans[i].answered) return 1'b1;
    return 1'b0;
  endfunction

  // what the NIU took from its inbound link at this edge
  function automatic void flit_taken(link_packet p, bit head, bit tail);
    inbound_request req;
    header_t        h;
    rx_flits++;
    if (p.vn == 1'b0 && head) begin
      req = p.req;
      if (!aresetn || old_tags_waiting()) req.error_only = 1'b1;
      else if (cluster_reset_open) req.error_allowed = 1'b1;
      if (!req.error_only) begin
        if (req.write) manager_writes.push_back(req);
        else manager_reads.push_back(req);
      end
      if (inbound_open.exists(inbound_key(req.source, req.tag)))
        fail($sformatf("bench sent a second request from node %0d with tag %0d", req.source, req.tag));
      inbound_open[inbound_key(req.source, req.tag)] = req;
    end
    // The end-to-end count of a response's sender may drop as its head arrives.
    if (p.vn == 1'b1 && head && p.answer_for != null && p.answer_for == held_for) held_for_arrived = 1'b1;
    if (p.vn == 1'b1 && head && !is_stray(p)) begin
      h = p.flits[0];
      dest_outstanding[h.src_node]--;
      if (dest_outstanding[h.src_node] < 0) begin
        fail($sformatf("bench delivered more responses from node %0d than requests", h.src_node));
        dest_outstanding[h.src_node] = 0;
      end
    end
    if (p.vn == 1'b1 && tail) begin
      h = p.flits[0];
      if (p.answer_for != null) begin
        p.answer_for.acks_seen++;
        p.answer_for.resp |= h.resp;
        if (h.pkt_type == PKT_READ_RSP) begin
          p.answer_for.rdata.delete();
          for (int k = 1; k < p.flits.size(); k++) p.answer_for.rdata.push_back(p.flits[k]);
        end
        if (p.answer_for.acks_seen >= p.answer_for.acks_expected) begin
          p.answer_for.answered = 1'b1;
          p.answer_for.answer_time = $realtime;
        end
      end
    end
  endfunction

  // inbound requests made up by the bench, as if from a remote node
  function automatic void push_request(link_packet p);
    if (p == null) return;
    rx_queue[0].push_back(p);
  endfunction

  function automatic void inject(int source, bit write, logic [39:0] addr, int len, int size = 5, int burst = 1,
                                 int partial_percent = 20, logic [5:0] id = '0, bit lock = 1'b0);
    push_request(stimulus::inbound(source, write, addr, len, size, burst, partial_percent, id, lock));
  endfunction

  function automatic int open_tag(int vn);
    header_t h;
    if (!open_packet[vn]) return -1;
    h = open_flits[vn][0];
    return int'(h.tag);
  endfunction

  function automatic int waiting_to_send();
    return rx_queue[0].size() + rx_queue[1].size() + (rx_current[0] != null) + (rx_current[1] != null) +
           pending_responses.size();
  endfunction

  function automatic bit idle();
    return waiting_to_send() == 0 && inbound_open.num() == 0 && !open_packet[0] && !open_packet[1] && driven == null;
  endfunction

  // NIU credits that the router holds, usable or still in the line
  function automatic int rx_credits_granted(int v);
    int count;
    count = rx_credit_held[v];
    foreach (rx_credit_line[v][i]) count += int'(rx_credit_line[v][i]);
    return count;
  endfunction

  // end of run: every credit home, every request answered
  function automatic void final_check(string what);
    for (int v = 0; v < 2; v++) begin
      if (rx_credits_granted(v) != NIU_DEPTH[v])
        fail($sformatf("%s: the router holds %0d VN%0d credits of the NIU, expected its depth %0d", what, rx_credits_granted(v),
                       v, NIU_DEPTH[v]));
      if (tx_credit_held[v] + tx_occupancy[v] + tx_grant_pending[v] + tx_credit_early[v] != router_depth[v])
        fail($sformatf("%s: VN%0d router credits do not add up", what, v));
    end
    for (int n = 0; n < NODES; n++)
      if (dest_outstanding[n] != 0) fail($sformatf("%s: %0d requests to node %0d still outstanding", what, dest_outstanding[n], n));
    foreach (inbound_open[key])
      fail($sformatf("%s: inbound request from node %0d tag %0d never answered", what, key / 32, key % 32));
    if (waiting_to_send() != 0) fail($sformatf("%s: %0d packets still wait in the network", what, waiting_to_send()));
  endfunction

  // router reset with fresetn
  function automatic void router_reset();
    for (int v = 0; v < 2; v++) begin
      rx_queue[v].delete();
      rx_current[v] = null;
      open_flits[v].delete();
      open_packet[v] = 1'b0;
      tx_credit_held[v] = 0;
      tx_grant_pending[v] = 0;
      tx_credit_early[v] = 0;
      tx_occupancy[v] = 0;
      rx_credit_held[v] = 0;
      rx_credit_line[v].delete();
    end
    pending_responses.delete();
    strays.delete();
    driven = null;
    for (int n = 0; n < NODES; n++) begin
      dest_outstanding[n] = 0;
      remote_tags_busy[n] = '0;
    end
    foreach (inbound_open[key]) inbound_open[key].abandoned = 1'b1;
    inbound_open.delete();
    foreach (manager_reads[i]) begin
      manager_reads[i].abandoned = 1'b1;
      manager_reads[i].fabric_reset_time = $realtime;
    end
    foreach (manager_writes[i]) begin
      manager_writes[i].abandoned = 1'b1;
      manager_writes[i].fabric_reset_time = $realtime;
    end
    last_read_accept = -1.0;
    last_write_accept = -1.0;
    router_ready = 1'b0;
    release_edges = 0;
  endfunction

  // edge of the first credit pulse after fresetn, counted from 1
  function automatic int credit_edge();
    return forced_credit_edge > 0 ? forced_credit_edge : first_credit_edge;
  endfunction

  initial void'($value$plusargs("first_credit_edge=%d", forced_credit_edge));

  // The router's share of the receive credit loop runs from the noc_rx_credit
  // pulse to the flit that it pays for. A credit sampled here is used from the
  // same edge, which is a share of 1, so each one waits router_share - 1 more
  // edges in rx_credit_line.
  initial begin
    void'($value$plusargs("router_share=%d", router_share));
    if (router_share < 1) fail($sformatf("router share %0d, it must be 1 or more fclk cycles", router_share));
    else if (router_share > 1) note($sformatf("router share of the receive credit loop: %0d fclk cycles", router_share));
  end

  // A pulse driven now is sampled at the next fclk edge. One sampled before
  // FIRST_COUNTED_EDGE is kept apart, since the NIU never counts it.
  task automatic drive_credits();
    if (!router_ready && release_edges + 1 >= credit_edge()) begin
      router_ready = 1'b1;
      tx_grant_pending[0] = router_depth[0];
      tx_grant_pending[1] = router_depth[1];
    end
    for (int v = 0; v < 2; v++) begin
      noc_tx_credit[v] <= (tx_grant_pending[v] > 0);
      if (tx_grant_pending[v] > 0) begin
        tx_grant_pending[v]--;
        if (release_edges + 1 < FIRST_COUNTED_EDGE) tx_credit_early[v]++;
        else tx_credit_held[v]++;
      end
    end
  endtask

  // the lost pulses sent again
  function automatic void resend_early_credits();
    for (int v = 0; v < 2; v++) begin
      tx_grant_pending[v] += tx_credit_early[v];
      tx_credit_early[v] = 0;
    end
  endfunction

  always @(negedge fresetn) begin
    fabric_reset_time = $realtime;
    node_now = '0;
    node_change_until = -1.0;
    router_reset();
    noc_tx_credit <= '0;
    noc_rx_valid <= 1'b0;
  end

  // A pulse for the first edge must already stand as fresetn rises.
  always @(posedge fresetn) begin
    release_edges = 0;
    if (credit_edge() <= 1) drive_credits();
  end

  // the cluster resets: what it had not answered is answered with SLVERR
  always @(negedge aresetn) begin
    foreach (inbound_open[key]) begin
      if (inbound_open[key].cluster_done) inbound_open[key].error_allowed = 1'b1;
      else inbound_open[key].error_only = 1'b1;
    end
    manager_reads.delete();
    manager_writes.delete();
    last_read_accept = -1.0;
    last_write_accept = -1.0;
  end

  bit choose_vn;
  bit can_send [2];

  always @(posedge fclk) begin
    if (fresetn) begin
      release_edges++;
      if (cluster_reset_open && aresetn && joint_end_time > cluster_reset_time &&
          $realtime > joint_end_time + 50 * fclk_period)
        cluster_reset_open = 1'b0;

      // flit that the NIU takes at this edge
      if (noc_rx_valid && driven != null) flit_taken(driven, driven_head, driven_tail);
      driven = null;

      // credits from the NIU
      for (int v = 0; v < 2; v++) begin
        rx_credit_line[v].push_back(checking && noc_rx_credit[v]);
        if (checking && noc_rx_credit[v] && rx_credits_granted(v) > NIU_DEPTH[v])
          fail($sformatf("the NIU granted VN%0d credits past its depth of %0d flits", v, NIU_DEPTH[v]));
        if (rx_credit_line[v].size() >= router_share) begin
          if (rx_credit_line[v].pop_front()) rx_credit_held[v]++;
        end
      end

      // flits from the NIU
      if (checking && noc_tx_valid) receive_flit(noc_tx_vn, noc_tx_flit, noc_tx_head, noc_tx_tail);

      // router buffer drains and returns credits
      for (int v = 0; v < 2; v++) begin
        if (tx_occupancy[v] > 0 && chance(drain_percent[v])) begin
          tx_occupancy[v]--;
          tx_grant_pending[v]++;
        end
      end
      drive_credits();

      // responses whose time has come
      for (int i = 0; i < pending_responses.size(); i++) begin
        link_packet p;
        header_t    h;
        p = pending_responses[i];
        h = p.flits[0];
        if (p.due <= $realtime && !hold_all_responses && !hold_node[p.responder] && hold_tag != int'(h.tag)) begin
          rx_queue[1].push_back(p);
          pending_responses.delete(i);
          i--;
        end
      end

      // next flit toward the NIU
      for (int v = 0; v < 2; v++) can_send[v] = rx_credit_held[v] > 0 && (rx_current[v] != null || rx_queue[v].size() > 0);
      if ((can_send[0] || can_send[1]) && !chance(rx_gap_percent)) begin
        if (can_send[0] && can_send[1]) begin
          if (rx_current[0] != null && rx_current[1] == null) choose_vn = chance(rx_switch_percent);
          else if (rx_current[1] != null && rx_current[0] == null) choose_vn = !chance(rx_switch_percent);
          else choose_vn = chance(50);
        end else begin
          choose_vn = can_send[1];
        end
        if (rx_current[choose_vn] == null) rx_current[choose_vn] = rx_queue[choose_vn].pop_front();
        driven = rx_current[choose_vn];
        driven_head = (driven.sent == 0);
        driven_tail = (driven.sent == driven.flits.size() - 1);
        noc_rx_flit <= driven.flits[driven.sent];
        noc_rx_vn <= choose_vn;
        noc_rx_head <= driven_head;
        noc_rx_tail <= driven_tail;
        noc_rx_valid <= 1'b1;
        rx_credit_held[choose_vn]--;
        driven.sent++;
        if (driven_tail) rx_current[choose_vn] = null;
      end else begin
        noc_rx_valid <= 1'b0;
        noc_rx_head <= 1'b0;
        noc_rx_tail <= 1'b0;
      end
    end
  end

  initial begin
    noc_tx_credit = '0;
    noc_rx_flit = '0;
    noc_rx_valid = 1'b0;
    noc_rx_vn = 1'b0;
    noc_rx_head = 1'b0;
    noc_rx_tail = 1'b0;
    driven = null;
    for (int n = 0; n < NODES; n++) begin
      hold_node[n] = 1'b0;
      node_code[n] = RESP_OKAY;
      dest_outstanding[n] = 0;
      remote_tags_busy[n] = '0;
    end
  end

endmodule
