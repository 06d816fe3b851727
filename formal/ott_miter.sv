// Miter of the subordinate port with niu_ott against the same port with
// niu_ott_mutant. Both copies share every input, the reset holds in the first
// cycle, and every output must match from the second cycle on.
// The copies start from independent states unless share_state.py ties their
// registers together first. Several output registers have no reset, so only
// a shared start can be compared.
module ott_miter
  import niu_pkg::*;
(
  input  logic                  aclk,
  input  logic                  reset,
  input  logic                  stop,
  input  logic                  fabric_reset_seen,
  input  logic [SUB_ID_W-1:0]   s_axi_awid,
  input  logic [ADDR_W-1:0]     s_axi_awaddr,
  input  logic [7:0]            s_axi_awlen,
  input  logic [2:0]            s_axi_awsize,
  input  logic [1:0]            s_axi_awburst,
  input  logic                  s_axi_awlock,
  input  logic [3:0]            s_axi_awcache,
  input  logic [2:0]            s_axi_awprot,
  input  logic [3:0]            s_axi_awqos,
  input  logic [AWUSER_W-1:0]   s_axi_awuser,
  input  logic                  s_axi_awvalid,
  input  logic [DATA_W-1:0]     s_axi_wdata,
  input  logic [STRB_W-1:0]     s_axi_wstrb,
  input  logic                  s_axi_wlast,
  input  logic                  s_axi_wvalid,
  input  logic                  s_axi_bready,
  input  logic [SUB_ID_W-1:0]   s_axi_arid,
  input  logic [ADDR_W-1:0]     s_axi_araddr,
  input  logic [7:0]            s_axi_arlen,
  input  logic [2:0]            s_axi_arsize,
  input  logic [1:0]            s_axi_arburst,
  input  logic                  s_axi_arlock,
  input  logic [3:0]            s_axi_arcache,
  input  logic [2:0]            s_axi_arprot,
  input  logic [3:0]            s_axi_arqos,
  input  logic                  s_axi_arvalid,
  input  logic                  s_axi_rready,
  input  logic                  ar_refused,
  input  logic                  aw_refused,
  input  logic                  wr_space,
  input  logic                  wr_grant,
  input  logic                  desc_space,
  input  logic                  desc_grant,
  input  logic                  rd_grant,
  input  logic [DATA_W-1:0]     ej_rd_data,
  input  logic [5:0]            commit_count,
  input  logic [2*TAGS-1:0]     tag_resp
);

  // outputs of each copy
  typedef struct packed {
    logic                  s_axi_awready;
    logic                  s_axi_wready;
    logic [SUB_ID_W-1:0]   s_axi_bid;
    logic [1:0]            s_axi_bresp;
    logic                  s_axi_bvalid;
    logic                  s_axi_arready;
    logic [SUB_ID_W-1:0]   s_axi_rid;
    logic [DATA_W-1:0]     s_axi_rdata;
    logic [1:0]            s_axi_rresp;
    logic                  s_axi_rlast;
    logic                  s_axi_rvalid;
    logic                  wr_request;
    logic [DATA_W-1:0]     wr_data;
    logic                  desc_request;
    out_desc_t             desc;
    logic                  rd_request;
    logic                  rd_urgent;
    logic [BUF_ADDR_W-1:0] rd_addr;
    logic                  tags_empty;
  } unit_out_t;

  unit_out_t gold_out;
  unit_out_t test_out;

  ott_unit #(
    .MUTANT (1'b0)
  ) gold (
    .aclk              (aclk),
    .reset             (reset),
    .stop              (stop),
    .fabric_reset_seen (fabric_reset_seen),
    .s_axi_awid        (s_axi_awid),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awlen       (s_axi_awlen),
    .s_axi_awsize      (s_axi_awsize),
    .s_axi_awburst     (s_axi_awburst),
    .s_axi_awlock      (s_axi_awlock),
    .s_axi_awcache     (s_axi_awcache),
    .s_axi_awprot      (s_axi_awprot),
    .s_axi_awqos       (s_axi_awqos),
    .s_axi_awuser      (s_axi_awuser),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (gold_out.s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wlast       (s_axi_wlast),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (gold_out.s_axi_wready),
    .s_axi_bid         (gold_out.s_axi_bid),
    .s_axi_bresp       (gold_out.s_axi_bresp),
    .s_axi_bvalid      (gold_out.s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_arid        (s_axi_arid),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arlen       (s_axi_arlen),
    .s_axi_arsize      (s_axi_arsize),
    .s_axi_arburst     (s_axi_arburst),
    .s_axi_arlock      (s_axi_arlock),
    .s_axi_arcache     (s_axi_arcache),
    .s_axi_arprot      (s_axi_arprot),
    .s_axi_arqos       (s_axi_arqos),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (gold_out.s_axi_arready),
    .s_axi_rid         (gold_out.s_axi_rid),
    .s_axi_rdata       (gold_out.s_axi_rdata),
    .s_axi_rresp       (gold_out.s_axi_rresp),
    .s_axi_rlast       (gold_out.s_axi_rlast),
    .s_axi_rvalid      (gold_out.s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .ar_refused        (ar_refused),
    .aw_refused        (aw_refused),
    .wr_space          (wr_space),
    .wr_request        (gold_out.wr_request),
    .wr_data           (gold_out.wr_data),
    .wr_grant          (wr_grant),
    .desc_space        (desc_space),
    .desc_request      (gold_out.desc_request),
    .desc              (gold_out.desc),
    .desc_grant        (desc_grant),
    .rd_request        (gold_out.rd_request),
    .rd_urgent         (gold_out.rd_urgent),
    .rd_addr           (gold_out.rd_addr),
    .rd_grant          (rd_grant),
    .ej_rd_data        (ej_rd_data),
    .commit_count      (commit_count),
    .tag_resp          (tag_resp),
    .tags_empty        (gold_out.tags_empty)
  );

  ott_unit #(
    .MUTANT (1'b1)
  ) test (
    .aclk              (aclk),
    .reset             (reset),
    .stop              (stop),
    .fabric_reset_seen (fabric_reset_seen),
    .s_axi_awid        (s_axi_awid),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awlen       (s_axi_awlen),
    .s_axi_awsize      (s_axi_awsize),
    .s_axi_awburst     (s_axi_awburst),
    .s_axi_awlock      (s_axi_awlock),
    .s_axi_awcache     (s_axi_awcache),
    .s_axi_awprot      (s_axi_awprot),
    .s_axi_awqos       (s_axi_awqos),
    .s_axi_awuser      (s_axi_awuser),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (test_out.s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wlast       (s_axi_wlast),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (test_out.s_axi_wready),
    .s_axi_bid         (test_out.s_axi_bid),
    .s_axi_bresp       (test_out.s_axi_bresp),
    .s_axi_bvalid      (test_out.s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_arid        (s_axi_arid),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arlen       (s_axi_arlen),
    .s_axi_arsize      (s_axi_arsize),
    .s_axi_arburst     (s_axi_arburst),
    .s_axi_arlock      (s_axi_arlock),
    .s_axi_arcache     (s_axi_arcache),
    .s_axi_arprot      (s_axi_arprot),
    .s_axi_arqos       (s_axi_arqos),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (test_out.s_axi_arready),
    .s_axi_rid         (test_out.s_axi_rid),
    .s_axi_rdata       (test_out.s_axi_rdata),
    .s_axi_rresp       (test_out.s_axi_rresp),
    .s_axi_rlast       (test_out.s_axi_rlast),
    .s_axi_rvalid      (test_out.s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .ar_refused        (ar_refused),
    .aw_refused        (aw_refused),
    .wr_space          (wr_space),
    .wr_request        (test_out.wr_request),
    .wr_data           (test_out.wr_data),
    .wr_grant          (wr_grant),
    .desc_space        (desc_space),
    .desc_request      (test_out.desc_request),
    .desc              (test_out.desc),
    .desc_grant        (desc_grant),
    .rd_request        (test_out.rd_request),
    .rd_urgent         (test_out.rd_urgent),
    .rd_addr           (test_out.rd_addr),
    .rd_grant          (rd_grant),
    .ej_rd_data        (ej_rd_data),
    .commit_count      (commit_count),
    .tag_resp          (tag_resp),
    .tags_empty        (test_out.tags_empty)
  );

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge aclk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  // ghost state
  // While the lemmas hold both copies keep the same pointers, so the ghosts
  // follow the original copy.
  logic tag4_allocated;
  logic draining;

  always_ff @(posedge aclk) begin
    if (reset) begin
      tag4_allocated <= 1'b0;
      draining       <= 1'b0;
    end else begin
      if ((gold.ar_alloc && gold.g_table.u_ott.alloc_onehot[4])
          || (gold.aw_alloc && gold.g_table.u_ott.aw_onehot[4])) begin
        tag4_allocated <= 1'b1;
      end
      if (stop && fabric_reset_seen && (gold.alloc_count != 6'd0 || tag4_allocated)) begin
        draining <= 1'b1;
      end
    end
  end

  // environment
  // The engine commits a tag only after its descriptor has been pushed, so
  // while the port runs the commit count stays within the allocated tags and
  // short of a write whose W burst is still open.
  // Once the port drains for a fabric reset with tags allocated since the last
  // clear, niu_clocking holds stop and fabric_reset_seen up to and through the
  // next clear.
  logic [5:0] commit_ahead;
  logic [5:0] alloc_ahead;
  logic [5:0] aw_head_ahead;
  logic [5:0] aw_spare_ahead;

  assign commit_ahead   = commit_count - gold.u_sub.head_count;
  assign alloc_ahead    = gold.alloc_count - gold.u_sub.head_count;
  assign aw_head_ahead  = gold.u_sub.aw_head.tag_count - gold.u_sub.head_count;
  assign aw_spare_ahead = gold.u_sub.aw_spare.tag_count - gold.u_sub.head_count;

`ifndef FREE_INPUTS
  always_comb begin
    if (started && !stop) begin
      assume (commit_ahead <= alloc_ahead);
      assume (!gold.u_sub.aw_head_valid || commit_ahead <= aw_head_ahead);
      assume (!gold.u_sub.aw_spare_valid || commit_ahead <= aw_spare_ahead);
    end
    if (started && draining) begin
      assume (stop && fabric_reset_seen);
    end
  end
`endif

  // outputs
  always_comb begin
    if (started) begin
      assert (gold_out.s_axi_awready == test_out.s_axi_awready);
      assert (gold_out.s_axi_wready  == test_out.s_axi_wready);
      assert (gold_out.s_axi_bid     == test_out.s_axi_bid);
      assert (gold_out.s_axi_bresp   == test_out.s_axi_bresp);
      assert (gold_out.s_axi_bvalid  == test_out.s_axi_bvalid);
      assert (gold_out.s_axi_arready == test_out.s_axi_arready);
      assert (gold_out.s_axi_rid     == test_out.s_axi_rid);
      assert (gold_out.s_axi_rdata   == test_out.s_axi_rdata);
      assert (gold_out.s_axi_rresp   == test_out.s_axi_rresp);
      assert (gold_out.s_axi_rlast   == test_out.s_axi_rlast);
      assert (gold_out.s_axi_rvalid  == test_out.s_axi_rvalid);
      assert (gold_out.wr_request    == test_out.wr_request);
      assert (gold_out.wr_data       == test_out.wr_data);
      assert (gold_out.desc_request  == test_out.desc_request);
      assert (gold_out.desc          == test_out.desc);
      assert (gold_out.rd_request    == test_out.rd_request);
      assert (gold_out.rd_urgent     == test_out.rd_urgent);
      assert (gold_out.rd_addr       == test_out.rd_addr);
      assert (gold_out.tags_empty    == test_out.tags_empty);
    end
  end

`ifdef COVERS
  // reachable differences of tag 4
  logic len4_differs;

  assign len4_differs = gold.g_table.u_ott.entry_len[4] != test.g_table.u_ott.entry_len[4];

  always_comb begin
    if (started) begin
      cover (len4_differs && gold.g_table.u_ott.entry_write[4]);
      cover (len4_differs && gold.g_table.u_ott.entry_write[4]
             && gold.u_sub.lookup_tag == 5'd4 && gold.u_sub.committed);
      cover (len4_differs && !gold.g_table.u_ott.entry_write[4]);
      cover (len4_differs && !tag4_allocated && gold.alloc_count == 6'd4);
    end
  end
`endif

`ifdef HELPERS
  // lemmas
  // The copies' lengths of tag 4 differ only while it holds a write or has not
  // been allocated since the clear. Until then the head stays short of tag 4,
  // so no committed head reads that length.
  always_comb begin
    if (!started) begin
      assume (gold.g_table.u_ott.entry_len[4] == test.g_table.u_ott.entry_len[4]);
      assume (gold.u_sub.landing_last == test.u_sub.landing_last);
    end
  end

  logic [5:0] alloc_count;
  logic [5:0] head_count;
  logic [5:0] commit_frozen;
  logic       aw_head_valid;
  logic       aw_spare_valid;
  logic [5:0] aw_head_count;
  logic [5:0] aw_spare_count;

  assign alloc_count    = gold.alloc_count;
  assign head_count     = gold.u_sub.head_count;
  assign commit_frozen  = gold.u_sub.commit_frozen;
  assign aw_head_valid  = gold.u_sub.aw_head_valid;
  assign aw_spare_valid = gold.u_sub.aw_spare_valid;
  assign aw_head_count  = gold.u_sub.aw_head.tag_count;
  assign aw_spare_count = gold.u_sub.aw_spare.tag_count;

  always_comb begin
    if (started) begin
      assert (gold.g_table.u_ott.entry_len[4] == test.g_table.u_ott.entry_len[4]
              || gold.g_table.u_ott.entry_write[4] || !tag4_allocated);
      assert (gold.u_sub.landing_last == test.u_sub.landing_last || !gold.u_sub.landing_valid);
      assert (gold.g_table.u_ott.alloc_onehot == TAGS'(1) << alloc_count[TAG_W-1:0]);
      assert (!gold.u_sub.aw_spare_valid || gold.u_sub.aw_head_valid);
      if (!tag4_allocated) begin
        assert (alloc_count <= 6'd4);
        assert (head_count <= alloc_count);
        assert (!aw_head_valid || (head_count <= aw_head_count && aw_head_count < alloc_count));
        assert (!aw_spare_valid || (aw_head_count < aw_spare_count && aw_spare_count < alloc_count));
        assert (!gold.u_sub.landing_valid || gold.u_sub.landing_count <= head_count);
        if (!draining) begin
          assert (head_count <= commit_frozen && commit_frozen <= alloc_count);
          assert (!aw_head_valid || commit_frozen <= aw_head_count);
          assert (!aw_spare_valid || commit_frozen <= aw_spare_count);
        end
      end
    end
  end
`endif

endmodule
