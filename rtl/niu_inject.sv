// The link sender reads each VN's packets from the injection buffer into a
// three-flit skid register per VN and sends headers and flits through the
// noc_tx output register, one flit per cycle, alternating between VNs that both
// have a flit and a link credit. Reads follow per-packet plans from the
// packetizer, strobe flits first because the cluster side writes them after the
// data, and plans of packets that complete locally only skip their slots. The
// read position is published back one slot per cycle, never past a slot that
// is still unread.
module niu_inject
  import niu_pkg::*;
(
  input  logic                  fclk,
  input  logic                  reset,
  input  logic                  joint_clear,

  // headers and read plans from the packetizer
  input  logic [1:0]            header_valid,
  input  header_t               request_header,
  input  header_t               response_header,
  input  logic [1:0][5:0]       header_flits,
  output logic [1:0]            header_take,
  input  logic [1:0]            plan_push,
  input  logic [1:0][6:0]       plan_end,
  input  logic [1:0][2:0]       plan_strobes,
  input  logic [1:0][5:0]       plan_data,
  input  logic [1:0]            plan_skip,
  output logic [1:0]            plan_ready,

  // injection buffer read port
  input  logic [1:0][6:0]       write_count,
  output logic                  read_enable,
  output logic [BUF_ADDR_W-1:0] read_address,
  input  logic [DATA_W-1:0]     read_data,
  output logic [1:0]            slot_free,

  // router link, outbound
  output logic [DATA_W-1:0]     noc_tx_flit,
  output logic                  noc_tx_valid,
  output logic                  noc_tx_vn,
  output logic                  noc_tx_head,
  output logic                  noc_tx_tail,
  input  logic [1:0]            noc_tx_credit,

  output logic                  idle
);

  localparam int SKID_DEPTH = 3;

  function automatic logic covered(input logic [6:0] written, input logic [6:0] packet_end);
    logic [6:0] ahead;
    ahead = written - packet_end;
    return !ahead[6] || (ahead[5:0] == 6'd0);
  endfunction

  // per-VN state
  logic [1:0]                  want_read;
  logic [1:0]                  issue;
  logic [1:0][1:0]             occupancy;
  logic [1:0][1:0]             available;
  logic [1:0][5:0]             read_slot;
  logic [1:0][SKID_DEPTH-1:0]  fill_slot;
  logic [1:0][DATA_W-1:0]      skid_head;
  logic [1:0]                  active;
  logic [1:0][5:0]             packet_left;
  logic [1:0]                  credit_ok;
  logic [1:0]                  send;
  logic [1:0]                  pop;

  // macro read pipeline
  logic                  issue_vn;
  logic [SKID_DEPTH-1:0] issue_slot;
  logic                  land_valid;
  logic                  land_vn;
  logic [SKID_DEPTH-1:0] land_slot;

  for (genvar v = 0; v < 2; v++) begin : g_vn

    // plan queue
    logic [1:0][6:0] queued_end;
    logic [1:0][2:0] queued_strobes;
    logic [1:0][5:0] queued_data;
    logic [1:0]      queued_skip;
    logic            queue_in;
    logic            queue_out;
    logic [1:0]      queue_count;
    logic            plan_start;

    // current plan
    logic       current_valid;
    logic [6:0] current_end;
    logic       current_skip;
    logic       strobe_phase;
    logic [5:0] remaining;
    logic [5:0] data_left;
    logic [6:0] strobe_pointer;
    logic [6:0] frontier;
    logic [6:0] published;
    logic       current_covered;
    logic       skip_now;

    assign plan_ready[v]   = queue_count != 2'd2;
    assign plan_start      = !current_valid && (queue_count != 2'd0);
    assign current_covered = covered(write_count[v], current_end);
    assign skip_now        = current_valid && current_skip && current_covered;
    assign want_read[v]    = current_valid && !current_skip && current_covered
                             && ((occupancy[v] != 2'(SKID_DEPTH)) || pop[v]);
    assign read_slot[v]    = strobe_phase ? strobe_pointer[5:0] : frontier[5:0];

    always_ff @(posedge fclk) begin
      if (plan_push[v]) begin
        queued_end[queue_in]     <= plan_end[v];
        queued_strobes[queue_in] <= plan_strobes[v];
        queued_data[queue_in]    <= plan_data[v];
        queued_skip[queue_in]    <= plan_skip[v];
      end
    end

    always_ff @(posedge fclk) begin
      if (joint_clear) begin
        queue_in    <= 1'b0;
        queue_out   <= 1'b0;
        queue_count <= '0;
      end else begin
        if (plan_push[v]) begin
          queue_in <= !queue_in;
        end
        if (plan_start) begin
          queue_out <= !queue_out;
        end
        queue_count <= queue_count + {1'b0, plan_push[v]} - {1'b0, plan_start};
      end
    end

    // read sequence of the current plan
    always_ff @(posedge fclk) begin
      if (joint_clear) begin
        current_valid <= 1'b0;
        frontier      <= '0;
      end else if (plan_start) begin
        current_valid <= 1'b1;
      end else if (skip_now) begin
        current_valid <= 1'b0;
        frontier      <= current_end;
      end else if (issue[v] && !strobe_phase) begin
        if (remaining == 6'd1) begin
          current_valid <= 1'b0;
          frontier      <= current_end;
        end else begin
          frontier <= frontier + 7'd1;
        end
      end
    end

    always_ff @(posedge fclk) begin
      if (plan_start) begin
        current_end    <= queued_end[queue_out];
        current_skip   <= queued_skip[queue_out];
        strobe_phase   <= queued_strobes[queue_out] != 3'd0;
        remaining      <= (queued_strobes[queue_out] != 3'd0) ? 6'(queued_strobes[queue_out]) : queued_data[queue_out];
        data_left      <= queued_data[queue_out];
        strobe_pointer <= frontier + 7'(queued_data[queue_out]);
      end else if (issue[v]) begin
        if (strobe_phase) begin
          strobe_pointer <= strobe_pointer + 7'd1;
        end
        if (strobe_phase && (remaining == 6'd1)) begin
          strobe_phase <= 1'b0;
          remaining    <= data_left;
        end else begin
          remaining <= remaining - 6'd1;
        end
      end
    end

    // A skipped or strobe-first packet moves the frontier by several slots at
    // once, but the published pointer still steps one Gray code per cycle.
    assign slot_free[v] = published != frontier;

    always_ff @(posedge fclk) begin
      if (joint_clear) begin
        published <= '0;
      end else if (slot_free[v]) begin
        published <= published + 7'd1;
      end
    end

    // skid register
    logic [SKID_DEPTH-1:0][DATA_W-1:0] skid;
    logic [SKID_DEPTH-1:0]             head_slot;
    logic                              land_here;

    assign land_here = land_valid && (land_vn == 1'(v));

    for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_entry
      always_ff @(posedge fclk) begin
        if (land_here && land_slot[i]) begin
          skid[i] <= read_data;
        end
      end
    end

    always_comb begin
      skid_head[v] = '0;
      for (int i = 0; i < SKID_DEPTH; i++) begin
        skid_head[v] |= head_slot[i] ? skid[i] : '0;
      end
    end

    always_ff @(posedge fclk) begin
      if (joint_clear) begin
        fill_slot[v]  <= SKID_DEPTH'(1);
        head_slot     <= SKID_DEPTH'(1);
        occupancy[v]  <= '0;
        available[v]  <= '0;
      end else begin
        if (issue[v]) begin
          fill_slot[v] <= {fill_slot[v][SKID_DEPTH-2:0], fill_slot[v][SKID_DEPTH-1]};
        end
        if (pop[v]) begin
          head_slot <= {head_slot[SKID_DEPTH-2:0], head_slot[SKID_DEPTH-1]};
        end
        occupancy[v] <= occupancy[v] + {1'b0, issue[v]} - {1'b0, pop[v]};
        available[v] <= available[v] + {1'b0, land_here} - {1'b0, pop[v]};
      end
    end

    // packet in progress on the link
    always_ff @(posedge fclk) begin
      if (reset) begin
        active[v] <= 1'b0;
      end else if (header_take[v]) begin
        active[v] <= header_flits[v] != 6'd0;
      end else if (pop[v] && (packet_left[v] == 6'd1)) begin
        active[v] <= 1'b0;
      end
    end

    always_ff @(posedge fclk) begin
      if (header_take[v]) begin
        packet_left[v] <= header_flits[v];
      end else if (pop[v]) begin
        packet_left[v] <= packet_left[v] - 6'd1;
      end
    end

    // link credits toward the router
    logic       credit_in;
    logic [5:0] credit;

    // The port is sampled through the engine reset, so that a pulse at the
    // reset's last edge is counted at the first edge out of it. A router
    // whose reset synchronizer captures fresetn one edge before ours sends
    // its first pulse there.
    always_ff @(posedge fclk) begin
      credit_in <= noc_tx_credit[v];
    end

    always_ff @(posedge fclk) begin
      if (reset) begin
        credit       <= '0;
        credit_ok[v] <= 1'b0;
      end else begin
        credit       <= credit + {5'd0, credit_in} - {5'd0, send[v]};
        credit_ok[v] <= credit_in || (credit > 6'd1) || ((credit == 6'd1) && !send[v]);
      end
    end
  end

  // read arbitration, emptier skid first
  logic read_last;

  always_comb begin
    issue = '0;
    if (want_read[0] && want_read[1]) begin
      if (occupancy[0] == occupancy[1]) begin
        issue[1] = !read_last;
      end else begin
        issue[1] = occupancy[1] < occupancy[0];
      end
      issue[0] = !issue[1];
    end else begin
      issue = want_read;
    end
  end

  always_ff @(posedge fclk) begin
    if (joint_clear) begin
      read_enable <= 1'b0;
      land_valid  <= 1'b0;
      read_last   <= 1'b0;
    end else begin
      read_enable <= |issue;
      land_valid  <= read_enable;
      if (|issue) begin
        read_last <= issue[1];
      end
    end
  end

  always_ff @(posedge fclk) begin
    read_address <= issue[1] ? {1'b1, read_slot[1]} : {1'b0, read_slot[0]};
    issue_vn     <= issue[1];
    issue_slot   <= issue[1] ? fill_slot[1] : fill_slot[0];
    land_vn      <= issue_vn;
    land_slot    <= issue_slot;
  end

  // link arbitration, alternating VNs
  logic [1:0] header_go;
  logic [1:0] data_go;
  logic [1:0] want_send;
  logic       send_last;

  for (genvar v = 0; v < 2; v++) begin : g_want
    assign header_go[v] = header_valid[v] && !active[v] && credit_ok[v];
    assign data_go[v]   = active[v] && (available[v] != 2'd0) && credit_ok[v];
    assign want_send[v] = header_go[v] || data_go[v];
  end

  assign send[1]     = want_send[1] && (!want_send[0] || !send_last);
  assign send[0]     = want_send[0] && !send[1];
  assign header_take = send & ~active;
  assign pop         = send & active;
  assign idle        = active == 2'b00;

  // output register
  logic tail;

  always_comb begin
    tail = 1'b0;
    for (int v = 0; v < 2; v++) begin
      if (header_take[v]) begin
        tail = header_flits[v] == 6'd0;
      end else if (pop[v]) begin
        tail = packet_left[v] == 6'd1;
      end
    end
  end

  always_ff @(posedge fclk) begin
    if (reset) begin
      noc_tx_valid <= 1'b0;
      send_last    <= 1'b0;
    end else begin
      noc_tx_valid <= |send;
      if (|send) begin
        send_last <= send[1];
      end
    end
  end

  always_ff @(posedge fclk) begin
    noc_tx_vn   <= send[1];
    noc_tx_head <= |header_take;
    noc_tx_tail <= tail;
    noc_tx_flit <= (header_take[0] ? request_header : '0)
                   | (header_take[1] ? response_header : '0)
                   | (pop[0] ? skid_head[0] : '0)
                   | (pop[1] ? skid_head[1] : '0);
  end

endmodule
