// Register ring node on rclk, with one register stage and hop-count addressing, and the
// toggle handshake with niu_config on fclk. A read or write whose hop count has run out is
// taken, replaced by idle words and raised to fclk, and its reply goes out in the next idle
// frame once fclk has answered. Every command toggles cfg_req twice, first for the
// command itself and then for a read of the same address whose answer is dropped, so that
// cfg_req rests at 0 like the acknowledge of a freshly reset niu_config.
module niu_ring_node
  import niu_pkg::*;
(
  input  logic              rclk,
  input  logic              reset,

  input  logic              ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,

  output logic              cfg_req,
  output logic              cfg_write,
  output logic [15:0]       cfg_addr,
  output logic [RING_W-1:0] cfg_wdata,
  input  logic              cfg_ack,
  input  logic [RING_W-1:0] cfg_rdata
);

  localparam logic [5:0] REPLY_HOPS = 6'd63;

  ring_cmd_t         in_command;
  logic              data_expected;
  logic              data_blank;
  logic              data_capture;
  logic              busy;
  logic              returning;
  logic              reply_ready;
  logic              reply_second;
  logic [RING_W-1:0] reply_data;
  logic              ack_seen;

  // word decode
  logic at_command;
  logic at_data;
  logic is_access;
  logic for_node;
  logic slot_free;
  logic start_reply;
  logic take;

  assign in_command  = ring_cmd_t'(ring_in_data);
  assign at_command  = ring_in_valid & ~data_expected;
  assign at_data     = ring_in_valid & data_expected;
  assign is_access   = (in_command.op == RING_WRITE) || (in_command.op == RING_READ);
  assign for_node    = at_command & is_access & (in_command.hops == '0);
  assign slot_free   = ~data_expected & (~ring_in_valid | (in_command.op == RING_IDLE));
  assign start_reply = reply_ready & ~reply_second & slot_free;
  assign take        = for_node & ~busy & ~ack_seen;

  // output stage
  logic [RING_W-1:0] passed_word;
  logic [RING_W-1:0] reply_word;
  logic              out_valid;
  logic [RING_W-1:0] out_word;

  assign passed_word = {in_command.hops - 6'd1, in_command.op, in_command.reserved, in_command.reg_addr};
  assign reply_word  = {REPLY_HOPS, RING_REPLY, 8'd0, cfg_addr};

  always_comb begin
    out_valid = ring_in_valid;
    out_word  = ring_in_data;
    if (reply_second) begin
      out_valid = 1'b1;
      out_word  = reply_data;
    end else if (start_reply) begin
      out_valid = 1'b1;
      out_word  = reply_word;
    end else if (for_node || (at_data && data_blank)) begin
      out_valid = 1'b1;
      out_word  = '0;
    end else if (at_command && is_access) begin
      out_word  = passed_word;
    end
  end

  always_ff @(posedge rclk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= out_valid;
    end
    ring_out_data <= out_word;
  end

  // Word pairing. Every word in command position, idle or not, is paired with the next, so
  // that a reply starts only on the first word of an idle frame. A command that arrives while
  // this node is busy, or in the slot that the reply's data word takes, can only come from a
  // controller with two commands out, and is dropped whole rather than delivered to the wrong
  // node.
  always_ff @(posedge rclk) begin
    if (reset) begin
      data_expected <= 1'b0;
      data_blank    <= 1'b0;
      data_capture  <= 1'b0;
    end else if (at_command) begin
      data_expected <= 1'b1;
      data_blank    <= for_node | reply_second;
      data_capture  <= take;
    end else if (at_data) begin
      data_expected <= 1'b0;
      data_blank    <= 1'b0;
      data_capture  <= 1'b0;
    end
  end

  // Not cleared by rresetn, so that the node keeps following a request across its reset.
  niu_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (rclk),
    .reset (1'b0),
    .d     (cfg_ack),
    .q     (ack_seen)
  );

  // Request toggle. rresetn only returns cfg_req to its resting 0 and leaves the held fields
  // alone, so niu_config applies a raised command, whole, at most once more. No command is
  // taken while the synchronized cfg_ack is still 1. fclk settles the toggle within a few of
  // its cycles, which is well inside the four rclk cycles of the shortest rresetn.
  always_ff @(posedge rclk) begin
    if (reset) begin
      cfg_req <= 1'b0;
    end else if (at_data && data_capture) begin
      cfg_req <= 1'b1;
    end else if (cfg_req && ack_seen) begin
      cfg_req <= 1'b0;
    end
  end

  // held command
  always_ff @(posedge rclk) begin
    if (!reset && take) begin
      cfg_write <= (in_command.op == RING_WRITE);
      cfg_addr  <= in_command.reg_addr;
    end else if (!reset && cfg_req && ack_seen) begin
      cfg_write <= 1'b0;
    end
    if (!reset && at_data && data_capture) begin
      cfg_wdata <= ring_in_data;
    end
  end

  // reply
  always_ff @(posedge rclk) begin
    if (reset) begin
      busy         <= 1'b0;
      returning    <= 1'b0;
      reply_ready  <= 1'b0;
      reply_second <= 1'b0;
    end else begin
      if (take) begin
        busy <= 1'b1;
      end else if (reply_second) begin
        busy <= 1'b0;
      end

      if (cfg_req && ack_seen) begin
        returning <= 1'b1;
      end else if (returning && !ack_seen) begin
        returning <= 1'b0;
      end

      if (returning && !ack_seen) begin
        reply_ready <= 1'b1;
      end else if (reply_second) begin
        reply_ready <= 1'b0;
      end

      reply_second <= start_reply;
    end
  end

  // cfg_rdata answers the command itself and is steady until the returning read is applied
  always_ff @(posedge rclk) begin
    if (cfg_req && ack_seen) begin
      reply_data <= cfg_rdata;
    end
  end

endmodule
