// Retire commits completed tags in order and publishes the 6-bit Gray commit
// pointer. A tag opens when the packetizer commits its request or completes it
// locally, and its done bit is set when its last response arrives. Each cycle
// the done bit under the one-hot head is picked with an AND-OR, and if it is
// set the head rotates, both bits clear and the commit pointer takes its
// precomputed next value on the same edge. Nothing retires while stop is high.
// The count of outstanding tags, which STATUS shows, is cleared by the engine
// reset as well as by the joint clear: after fresetn the adapter answers every
// outstanding transaction, so no tag is outstanding while the fclk side waits
// for NODE_ID before its joint clear.
module niu_retire
  import niu_pkg::*;
(
  input  logic             fclk,
  input  logic             reset,
  input  logic             joint_clear,
  input  logic             stop,

  input  logic             open_valid,
  input  logic [TAG_W-1:0] open_tag,
  input  logic             open_done,

  input  logic             done_valid,
  input  logic [TAG_W-1:0] done_tag,

  output logic [TAGS-1:0]  outstanding,
  output logic [5:0]       commit_gray,
  output logic [5:0]       outstanding_count,
  output logic             settled
);

  logic [TAGS-1:0] done;
  logic [TAGS-1:0] head;
  logic [5:0]      commit_count;
  logic [5:0]      commit_gray_next;
  logic [TAGS-1:0] open_select;
  logic [TAGS-1:0] done_select;
  logic [TAGS-1:0] retire_select;
  logic            retire;

  function automatic logic [5:0] to_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  // tag decodes
  always_comb begin
    open_select = '0;
    done_select = '0;
    open_select[open_tag] = open_valid;
    done_select[done_tag] = done_valid;
  end

  // retire decision
  assign retire        = |(done & head) && !stop;
  assign retire_select = retire ? head : '0;

  always_ff @(posedge fclk) begin
    if (joint_clear) begin
      outstanding       <= '0;
      done              <= '0;
      head              <= TAGS'(1);
      commit_count      <= '0;
      commit_gray       <= '0;
      commit_gray_next  <= to_gray(6'd1);
    end else begin
      outstanding <= (outstanding | open_select) & ~retire_select;
      done        <= (done | done_select | (open_done ? open_select : '0)) & ~retire_select;
      if (retire) begin
        head             <= {head[TAGS-2:0], head[TAGS-1]};
        commit_count     <= commit_count + 6'd1;
        commit_gray      <= commit_gray_next;
        commit_gray_next <= to_gray(commit_count + 6'd2);
      end
    end
  end

  always_ff @(posedge fclk) begin
    if (reset || joint_clear) begin
      outstanding_count <= '0;
    end else begin
      outstanding_count <= outstanding_count + {5'd0, open_valid} - {5'd0, retire};
    end
  end

  assign settled = (outstanding & ~done) == '0;

endmodule
