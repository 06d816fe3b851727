// Configuration registers on fclk, served from the ring node by a toggle handshake.
// node_id_set rises with the first NODE_ID write after the engine reset, and the joint
// reset does not end on the fclk side before it, so no packet leaves with a stale node.
// ring_reset is rresetn sampled on fclk. While it is high the ring node is in its reset or
// has not reached it yet, so that cfg_req and the held command may still be power-up values,
// or the node's reset may be about to return a raised cfg_req to 0: nothing is applied, the
// acknowledge follows the request, and the settle starts again after rresetn rises. The ring
// node takes its reset at its third rclk edge, within the four rclk cycles of the shortest
// rresetn, and cfg_req stays 0 until at least the fourth rclk edge after rresetn rises, so
// niu_config, armed again five fclk cycles after that rise, finds cfg_req at rest.
module niu_config
  import niu_pkg::*;
#(
  parameter int GROUP_TABLE_DEPTH = 16
) (
  input  logic              fclk,
  input  logic              reset,
  input  logic              ring_reset,

  // ring node handshake
  input  logic              cfg_req,
  input  logic              cfg_write,
  input  logic [15:0]       cfg_addr,
  input  logic [RING_W-1:0] cfg_wdata,
  output logic              cfg_ack,
  output logic [RING_W-1:0] cfg_rdata,

  output logic [NODE_W-1:0] node_id,
  output logic              node_id_set,
  output logic [1:0]        route_mode,
  output logic [5:0]        credit_limit,
  input  logic [5:0]        outstanding_count,
  input  logic              stop,

  output logic              group_write,
  output logic [4:0]        group_index,
  output logic [NODES-1:0]  group_bits,
  input  logic [NODES-1:0]  group_read_bits
);

  logic              request_seen;
  logic [1:0]        settle;
  logic              armed;
  logic              pending;
  logic [RING_W-1:0] group_low;

  niu_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (fclk),
    .reset (reset),
    .d     (cfg_req),
    .q     (request_seen)
  );

  // After reset, and while rresetn is low, the acknowledge follows the request until the
  // synchronizer has settled, so a request left over from before fresetn, or one that the
  // ring node's reset forms, is never applied.
  assign armed   = (settle == 2'd3) && !ring_reset;
  assign pending = armed && (request_seen != cfg_ack);

  // address decode
  logic is_node;
  logic is_route;
  logic is_limit;
  logic is_status;
  logic is_group;
  logic is_group_high;

  assign is_node       = cfg_addr == 16'h0000;
  assign is_route      = cfg_addr == 16'h0001;
  assign is_limit      = cfg_addr == 16'h0002;
  assign is_status     = cfg_addr == 16'h0003;
  assign is_group      = (cfg_addr[15:6] == 10'b0000_0001_00) && (32'(cfg_addr[5:1]) < GROUP_TABLE_DEPTH);
  assign is_group_high = is_group && cfg_addr[0];

  assign group_write = pending && cfg_write && is_group_high;
  assign group_index = cfg_addr[5:1];
  assign group_bits  = {cfg_wdata, group_low};

  // values returned
  logic [RING_W-1:0] status;
  logic [RING_W-1:0] read_value;
  logic [RING_W-1:0] write_value;

  assign status = {23'd0, stop, 2'd0, outstanding_count};

  always_comb begin
    read_value = '0;
    if (is_node) begin
      read_value = {26'd0, node_id};
    end else if (is_route) begin
      read_value = {30'd0, route_mode};
    end else if (is_limit) begin
      read_value = {26'd0, credit_limit};
    end else if (is_status) begin
      read_value = status;
    end else if (is_group) begin
      read_value = cfg_addr[0] ? group_read_bits[63:32] : group_read_bits[31:0];
    end
  end

  always_comb begin
    write_value = '0;
    if (is_node) begin
      write_value = {26'd0, cfg_wdata[5:0]};
    end else if (is_route) begin
      write_value = {30'd0, cfg_wdata[1:0]};
    end else if (is_limit) begin
      write_value = {26'd0, cfg_wdata[5:0]};
    end else if (is_status) begin
      write_value = status;
    end else if (is_group) begin
      write_value = cfg_wdata;
    end
  end

  always_ff @(posedge fclk) begin
    if (reset) begin
      settle       <= '0;
      cfg_ack      <= 1'b0;
      cfg_rdata    <= '0;
      node_id      <= '0;
      node_id_set  <= 1'b0;
      route_mode   <= '0;
      credit_limit <= 6'd8;
      group_low    <= '0;
    end else if (!armed) begin
      settle  <= ring_reset ? 2'd0 : settle + 2'd1;
      cfg_ack <= request_seen;
    end else if (pending) begin
      cfg_ack   <= !cfg_ack;
      cfg_rdata <= cfg_write ? write_value : read_value;
      if (cfg_write && is_node) begin
        node_id     <= cfg_wdata[5:0];
        node_id_set <= 1'b1;
      end
      if (cfg_write && is_route) begin
        route_mode <= cfg_wdata[1:0];
      end
      if (cfg_write && is_limit) begin
        credit_limit <= cfg_wdata[5:0];
      end
      if (cfg_write && is_group && !cfg_addr[0]) begin
        group_low <= cfg_wdata;
      end
    end
  end

endmodule
