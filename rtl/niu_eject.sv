// Ejection takes flits from the router, parses them one cycle after the pins
// and writes them into the ejection buffer. A response flit goes to its tag's
// slot at 3 * tag + k, its header updates the tag's status, and its last flit
// (for a multicast, the last acknowledge) sets the done bit in the edge that
// loads the macro write registers. A request header takes an inbound table entry
// and becomes an inbound descriptor while its data and strobe flits fill the
// request queue, except while stop is high, when those flits are dropped.
module niu_eject
  import niu_pkg::*;
(
  input  logic                  fclk,
  input  logic                  reset,
  input  logic                  joint_clear,
  input  logic                  stop,

  // router link, inbound
  input  logic [DATA_W-1:0]     noc_rx_flit,
  input  logic                  noc_rx_valid,
  input  logic                  noc_rx_vn,
  input  logic                  noc_rx_head,
  input  logic                  noc_rx_tail,
  output logic [1:0]            noc_rx_credit,

  // macro write port
  output logic                  buffer_write,
  output logic [BUF_ADDR_W-1:0] buffer_address,
  output logic [DATA_W-1:0]     buffer_data,
  output logic                  request_push,
  input  logic [4:0]            request_slot,
  input  logic [5:0]            request_held,
  input  logic [5:0]            request_freed,
  output logic                  inbound_push,
  output in_desc_t              inbound_desc,

  // inbound table
  output logic                  entry_alloc,
  output logic [NODE_W-1:0]     entry_node,
  output logic [TAG_W-1:0]      entry_tag,
  output logic [5:0]            entry_id,
  output logic                  entry_write,
  input  logic [TAG_W-1:0]      entry_free,
  input  logic                  entry_released,

  // tag status
  input  logic [TAGS-1:0]       outstanding,
  output logic                  done_valid,
  output logic [TAG_W-1:0]      done_tag,
  input  logic                  event_valid,
  input  logic [TAG_W-1:0]      event_tag,
  input  logic                  event_done,
  input  logic [1:0]            event_resp,
  input  logic [6:0]            event_count,
  output logic [2*TAGS-1:0]     tag_resp,

  // end-to-end credit return
  output logic                  credit_return,
  output logic [NODE_W-1:0]     credit_node
);

  // input register
  logic    rx_valid;
  logic    rx_vn;
  logic    rx_head;
  logic    rx_tail;
  header_t rx_flit;

  always_ff @(posedge fclk) begin
    if (reset) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= noc_rx_valid;
    end
  end

  always_ff @(posedge fclk) begin
    rx_vn   <= noc_rx_vn;
    rx_head <= noc_rx_head;
    rx_tail <= noc_rx_tail;
    rx_flit <= header_t'(noc_rx_flit);
  end

  function automatic logic [BUF_ADDR_W-1:0] slot_base(input logic [TAG_W-1:0] tag);
    return {2'b00, tag} + {1'b0, tag, 1'b0};
  endfunction

  // responses on VN1
  logic                  response_flit;
  logic                  response_start;
  logic [TAG_W-1:0]      response_tag;
  logic                  response_accept;
  logic [BUF_ADDR_W-1:0] response_address;
  logic                  response_write;
  logic                  response_complete;
  logic                  packet_open;
  logic [TAG_W-1:0]      packet_tag;
  logic                  packet_accept;
  logic [BUF_ADDR_W-1:0] packet_address;

  assign response_flit     = rx_valid && rx_vn;
  assign response_start    = response_flit && rx_head;
  assign response_tag      = rx_head ? rx_flit.tag : packet_tag;
  assign response_accept   = rx_head ? outstanding[rx_flit.tag] : packet_accept;
  assign response_address  = rx_head ? slot_base(rx_flit.tag) : packet_address;
  assign response_write    = response_flit && (rx_head || packet_open) && response_accept;
  assign response_complete = response_write && rx_tail;

  always_ff @(posedge fclk) begin
    if (reset) begin
      packet_open <= 1'b0;
    end else if (response_flit) begin
      packet_open <= rx_head ? !rx_tail : packet_open && !rx_tail;
    end
  end

  always_ff @(posedge fclk) begin
    if (response_start) begin
      packet_tag     <= rx_flit.tag;
      packet_accept  <= outstanding[rx_flit.tag];
      packet_address <= slot_base(rx_flit.tag) + 7'd1;
    end else if (response_flit) begin
      packet_address <= packet_address + 7'd1;
    end
  end

  // per-tag status and acknowledge count
  logic [TAGS-1:0][1:0] response_code;
  logic [TAGS-1:0][6:0] remaining;
  logic [TAGS-1:0]      last_response;

  for (genvar t = 0; t < TAGS; t++) begin : g_tag
    logic event_hit;
    logic header_hit;
    logic complete_hit;

    assign event_hit    = event_valid && (event_tag == TAG_W'(t));
    assign header_hit   = response_start && response_accept && (rx_flit.tag == TAG_W'(t));
    assign complete_hit = response_complete && (response_tag == TAG_W'(t));

    always_ff @(posedge fclk) begin
      if (joint_clear) begin
        response_code[t] <= RESP_OKAY;
        remaining[t]     <= '0;
        last_response[t] <= 1'b0;
      end else begin
        if (event_hit) begin
          response_code[t] <= event_done ? event_resp : RESP_OKAY;
        end else if (header_hit) begin
          response_code[t] <= response_code[t] | rx_flit.resp;
        end
        if (event_hit && !event_done) begin
          remaining[t]     <= event_count;
          last_response[t] <= event_count == 7'd1;
        end else if (complete_hit) begin
          remaining[t]     <= remaining[t] - 7'd1;
          last_response[t] <= remaining[t] == 7'd2;
        end
      end
    end
  end

  assign tag_resp   = response_code;
  assign done_valid = response_complete && last_response[response_tag];
  assign done_tag   = response_tag;

  // only a response that the tag takes pays back its sender's count
  assign credit_return = response_start && response_accept;
  assign credit_node   = rx_flit.src_node;

  // requests on VN0
  logic request_flit;
  logic request_start;
  logic request_drop;
  logic packet_dropped;
  logic request_stopped;

  // Once stop has been seen during a request packet, the rest of its flits are
  // dropped too, or a packet still arriving when stop falls would leave stray
  // flits in the request queue.
  assign request_stopped = stop || (packet_dropped && !rx_head);
  assign request_flit    = rx_valid && !rx_vn;
  assign request_start   = request_flit && rx_head;
  assign request_push    = request_flit && !rx_head && !request_stopped;
  assign request_drop    = request_flit && !rx_head && request_stopped;
  assign inbound_push    = request_start && !stop;

  always_ff @(posedge fclk) begin
    if (reset) begin
      packet_dropped <= 1'b0;
    end else if (request_flit) begin
      packet_dropped <= request_stopped && !rx_tail;
    end else if (stop) begin
      packet_dropped <= 1'b1;
    end
  end

  assign entry_alloc = request_start;
  assign entry_node  = rx_flit.src_node;
  assign entry_tag   = rx_flit.tag;
  assign entry_id    = rx_flit.axi_id;
  assign entry_write = rx_flit.pkt_type == PKT_WRITE_REQ;

  assign inbound_desc.write        = rx_flit.pkt_type == PKT_WRITE_REQ;
  assign inbound_desc.entry        = entry_free;
  assign inbound_desc.addr         = rx_flit.addr;
  assign inbound_desc.len          = rx_flit.len;
  assign inbound_desc.size         = rx_flit.size;
  assign inbound_desc.burst        = rx_flit.burst;
  assign inbound_desc.lock         = rx_flit.lock;
  assign inbound_desc.cache        = rx_flit.cache;
  assign inbound_desc.prot         = rx_flit.prot;
  assign inbound_desc.qos          = rx_flit.qos;
  assign inbound_desc.strobes      = rx_flit.strobes;
  assign inbound_desc.strobe_flits = rx_flit.strobe_flits;
  assign inbound_desc.data_flits   = rx_flit.data_flits;

  // macro write registers
  always_ff @(posedge fclk) begin
    if (reset) begin
      buffer_write <= 1'b0;
    end else begin
      buffer_write <= response_write || request_push;
    end
  end

  always_ff @(posedge fclk) begin
    buffer_address <= rx_vn ? response_address : BUF_ADDR_W'(EJ_RQ_BASE) + {2'b00, request_slot};
    buffer_data    <= rx_flit;
  end

  // link credits owed to the router
  logic [5:0] owed_request;
  logic [3:0] owed_response;
  logic [5:0] request_returned;
  logic       stop_seen;
  logic       grant_pending;

  // The first cycle of stop returns the credits of every request flit still
  // queued, because the cluster side will never pop them.
  assign request_returned = (stop && !stop_seen) ? request_held : request_freed;

  always_ff @(posedge fclk) begin
    if (reset) begin
      owed_request  <= '0;
      owed_response <= '0;
      noc_rx_credit <= '0;
      grant_pending <= 1'b1;
      stop_seen     <= 1'b1;
    end else begin
      stop_seen     <= stop;
      noc_rx_credit <= {owed_response != 4'd0, owed_request != 6'd0};
      if (grant_pending && !stop) begin
        owed_request  <= 6'(RX_VN0_DEPTH);
        owed_response <= 4'(RX_VN1_DEPTH);
        grant_pending <= 1'b0;
      end else begin
        owed_request  <= owed_request + request_returned
                         + {5'd0, entry_released} + {5'd0, request_drop}
                         - {5'd0, owed_request != 6'd0};
        owed_response <= owed_response + {3'd0, response_flit} - {3'd0, owed_response != 4'd0};
      end
    end
  end

endmodule
