// Subordinate port and its tag table, wired as in niu_adapter, whose clear
// drives reset here. With MUTANT set the table is niu_ott_mutant, the patched
// copy of niu_ott that proof_ott.sh makes.
module ott_unit
  import niu_pkg::*;
#(
  parameter bit MUTANT = 1'b0
) (
  input  logic                  aclk,
  input  logic                  reset,
  input  logic                  stop,
  input  logic                  fabric_reset_seen,

  // subordinate port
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
  output logic                  s_axi_awready,
  input  logic [DATA_W-1:0]     s_axi_wdata,
  input  logic [STRB_W-1:0]     s_axi_wstrb,
  input  logic                  s_axi_wlast,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  output logic [SUB_ID_W-1:0]   s_axi_bid,
  output logic [1:0]            s_axi_bresp,
  output logic                  s_axi_bvalid,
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
  output logic                  s_axi_arready,
  output logic [SUB_ID_W-1:0]   s_axi_rid,
  output logic [DATA_W-1:0]     s_axi_rdata,
  output logic [1:0]            s_axi_rresp,
  output logic                  s_axi_rlast,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,

  // burst check
  input  logic                  ar_refused,
  input  logic                  aw_refused,

  // adapter ports
  input  logic                  wr_space,
  output logic                  wr_request,
  output logic [DATA_W-1:0]     wr_data,
  input  logic                  wr_grant,
  input  logic                  desc_space,
  output logic                  desc_request,
  output out_desc_t             desc,
  input  logic                  desc_grant,
  output logic                  rd_request,
  output logic                  rd_urgent,
  output logic [BUF_ADDR_W-1:0] rd_addr,
  input  logic                  rd_grant,
  input  logic [DATA_W-1:0]     ej_rd_data,
  input  logic [5:0]            commit_count,
  input  logic [2*TAGS-1:0]     tag_resp,
  output logic                  tags_empty
);

  logic                ar_alloc;
  logic                aw_alloc;
  logic                ar_waiting;
  logic                aw_waiting;
  logic                ar_tag_ok;
  logic                aw_tag_ok;
  logic [5:0]          alloc_count;
  logic                tag_free;
  logic [TAG_W-1:0]    lookup_tag;
  logic [SUB_ID_W-1:0] lookup_id;
  logic                lookup_write;
  logic [7:0]          lookup_len;
  logic                lookup_error;

  // tag table
  if (MUTANT) begin : g_table
    niu_ott_mutant u_ott (
      .aclk         (aclk),
      .reset        (reset),
      .ar_alloc     (ar_alloc),
      .ar_id        (s_axi_arid),
      .ar_len       (s_axi_arlen),
      .ar_error     (ar_refused),
      .aw_alloc     (aw_alloc),
      .aw_id        (s_axi_awid),
      .aw_len       (s_axi_awlen),
      .aw_error     (aw_refused),
      .ar_waiting   (ar_waiting),
      .aw_waiting   (aw_waiting),
      .ar_tag_ok    (ar_tag_ok),
      .aw_tag_ok    (aw_tag_ok),
      .alloc_count  (alloc_count),
      .free         (tag_free),
      .empty        (tags_empty),
      .lookup_tag   (lookup_tag),
      .lookup_id    (lookup_id),
      .lookup_write (lookup_write),
      .lookup_len   (lookup_len),
      .lookup_error (lookup_error)
    );
  end else begin : g_table
    niu_ott u_ott (
      .aclk         (aclk),
      .reset        (reset),
      .ar_alloc     (ar_alloc),
      .ar_id        (s_axi_arid),
      .ar_len       (s_axi_arlen),
      .ar_error     (ar_refused),
      .aw_alloc     (aw_alloc),
      .aw_id        (s_axi_awid),
      .aw_len       (s_axi_awlen),
      .aw_error     (aw_refused),
      .ar_waiting   (ar_waiting),
      .aw_waiting   (aw_waiting),
      .ar_tag_ok    (ar_tag_ok),
      .aw_tag_ok    (aw_tag_ok),
      .alloc_count  (alloc_count),
      .free         (tag_free),
      .empty        (tags_empty),
      .lookup_tag   (lookup_tag),
      .lookup_id    (lookup_id),
      .lookup_write (lookup_write),
      .lookup_len   (lookup_len),
      .lookup_error (lookup_error)
    );
  end

  // subordinate port
  niu_axi_sub u_sub (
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
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wlast       (s_axi_wlast),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bid         (s_axi_bid),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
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
    .s_axi_arready     (s_axi_arready),
    .s_axi_rid         (s_axi_rid),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rlast       (s_axi_rlast),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .ar_refused        (ar_refused),
    .aw_refused        (aw_refused),
    .ar_alloc          (ar_alloc),
    .aw_alloc          (aw_alloc),
    .ar_waiting        (ar_waiting),
    .aw_waiting        (aw_waiting),
    .ar_tag_ok         (ar_tag_ok),
    .aw_tag_ok         (aw_tag_ok),
    .alloc_count       (alloc_count),
    .tag_free          (tag_free),
    .lookup_tag        (lookup_tag),
    .lookup_id         (lookup_id),
    .lookup_write      (lookup_write),
    .lookup_len        (lookup_len),
    .lookup_error      (lookup_error),
    .wr_space          (wr_space),
    .wr_request        (wr_request),
    .wr_data           (wr_data),
    .wr_grant          (wr_grant),
    .desc_space        (desc_space),
    .desc_request      (desc_request),
    .desc              (desc),
    .desc_grant        (desc_grant),
    .rd_request        (rd_request),
    .rd_urgent         (rd_urgent),
    .rd_addr           (rd_addr),
    .rd_grant          (rd_grant),
    .ej_rd_data        (ej_rd_data),
    .commit_count      (commit_count),
    .tag_resp          (tag_resp)
  );

endmodule
