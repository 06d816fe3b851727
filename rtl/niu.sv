// Network interface unit: AXI4 on aclk to and from router packets on fclk
module niu
  import niu_pkg::*;
#(
  parameter int GROUP_TABLE_DEPTH = 8
) (
  // clocks and resets
  input  logic                  aclk,
  input  logic                  aresetn,
  input  logic                  fclk,
  input  logic                  fresetn,
  input  logic                  rclk,
  input  logic                  rresetn,
  input  logic                  tclk,

  // test
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // subordinate port, requests from the cluster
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

  // manager port, requests from other tiles into the cluster
  output logic [MGR_ID_W-1:0]   m_axi_awid,
  output logic [ADDR_W-1:0]     m_axi_awaddr,
  output logic [7:0]            m_axi_awlen,
  output logic [2:0]            m_axi_awsize,
  output logic [1:0]            m_axi_awburst,
  output logic                  m_axi_awlock,
  output logic [3:0]            m_axi_awcache,
  output logic [2:0]            m_axi_awprot,
  output logic [3:0]            m_axi_awqos,
  output logic                  m_axi_awvalid,
  input  logic                  m_axi_awready,
  output logic [DATA_W-1:0]     m_axi_wdata,
  output logic [STRB_W-1:0]     m_axi_wstrb,
  output logic                  m_axi_wlast,
  output logic                  m_axi_wvalid,
  input  logic                  m_axi_wready,
  input  logic [MGR_ID_W-1:0]   m_axi_bid,
  input  logic [1:0]            m_axi_bresp,
  input  logic                  m_axi_bvalid,
  output logic                  m_axi_bready,
  output logic [MGR_ID_W-1:0]   m_axi_arid,
  output logic [ADDR_W-1:0]     m_axi_araddr,
  output logic [7:0]            m_axi_arlen,
  output logic [2:0]            m_axi_arsize,
  output logic [1:0]            m_axi_arburst,
  output logic                  m_axi_arlock,
  output logic [3:0]            m_axi_arcache,
  output logic [2:0]            m_axi_arprot,
  output logic [3:0]            m_axi_arqos,
  output logic                  m_axi_arvalid,
  input  logic                  m_axi_arready,
  input  logic [MGR_ID_W-1:0]   m_axi_rid,
  input  logic [DATA_W-1:0]     m_axi_rdata,
  input  logic [1:0]            m_axi_rresp,
  input  logic                  m_axi_rlast,
  input  logic                  m_axi_rvalid,
  output logic                  m_axi_rready,

  // router link, outbound
  output logic [DATA_W-1:0]     noc_tx_flit,
  output logic                  noc_tx_valid,
  output logic                  noc_tx_vn,
  output logic                  noc_tx_head,
  output logic                  noc_tx_tail,
  input  logic [1:0]            noc_tx_credit,

  // router link, inbound
  input  logic [DATA_W-1:0]     noc_rx_flit,
  input  logic                  noc_rx_valid,
  input  logic                  noc_rx_vn,
  input  logic                  noc_rx_head,
  input  logic                  noc_rx_tail,
  output logic [1:0]            noc_rx_credit,

  // register ring
  input  logic                  ring_in_valid,
  input  logic [RING_W-1:0]     ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_W-1:0]     ring_out_data
);

  // clock roots and domain resets
  logic aclk_root;
  logic fclk_root;
  logic rclk_root;
  logic adapter_reset;
  logic engine_reset;
  logic ring_reset;
  logic f_ring_reset;

  // joint reset, aclk side
  logic a_stop;
  logic a_fabric_reset_seen;
  logic a_joint_clear;
  logic a_drained;

  // joint reset, fclk side
  logic f_stop;
  logic f_cluster_reset_seen;
  logic f_joint_clear;
  logic f_drained;
  logic f_node_id_set;

  niu_clocking u_clocking (
    .aclk                 (aclk),
    .aresetn              (aresetn),
    .fclk                 (fclk),
    .fresetn              (fresetn),
    .rclk                 (rclk),
    .rresetn              (rresetn),
    .tclk                 (tclk),
    .test_mode            (test_mode),
    .aclk_root            (aclk_root),
    .fclk_root            (fclk_root),
    .rclk_root            (rclk_root),
    .adapter_reset        (adapter_reset),
    .engine_reset         (engine_reset),
    .ring_reset           (ring_reset),
    .f_ring_reset         (f_ring_reset),
    .a_stop               (a_stop),
    .a_fabric_reset_seen  (a_fabric_reset_seen),
    .a_joint_clear        (a_joint_clear),
    .a_drained            (a_drained),
    .f_stop               (f_stop),
    .f_cluster_reset_seen (f_cluster_reset_seen),
    .f_joint_clear        (f_joint_clear),
    .f_drained            (f_drained),
    .f_node_id_set        (f_node_id_set)
  );

  // adapter to injection buffer, aclk
  logic              inj_wr_valid;
  logic              inj_wr_vn;
  logic [DATA_W-1:0] inj_wr_data;
  logic [1:0]        inj_wr_space;
  logic              inj_desc_valid;
  logic              inj_desc_vn;
  out_desc_t         inj_desc;
  logic [1:0]        inj_desc_space;

  // ejection buffer to adapter, aclk
  logic              ej_rd_en;
  logic [BUF_ADDR_W-1:0] ej_rd_addr;
  logic [DATA_W-1:0] ej_rd_data;
  logic [5:0]        commit_count;
  logic [2*TAGS-1:0] tag_resp;
  logic              ib_desc_valid;
  in_desc_t          ib_desc;
  logic              ib_desc_pop;
  logic [5:0]        rq_count;
  logic [BUF_ADDR_W-1:0] rq_head_addr;
  logic              rq_pop;

  niu_adapter u_adapter (
    .aclk                (aclk_root),
    .reset               (adapter_reset),
    .stop                (a_stop),
    .fabric_reset_seen   (a_fabric_reset_seen),
    .joint_clear         (a_joint_clear),
    .drained             (a_drained),
    .s_axi_awid          (s_axi_awid),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awlen         (s_axi_awlen),
    .s_axi_awsize        (s_axi_awsize),
    .s_axi_awburst       (s_axi_awburst),
    .s_axi_awlock        (s_axi_awlock),
    .s_axi_awcache       (s_axi_awcache),
    .s_axi_awprot        (s_axi_awprot),
    .s_axi_awqos         (s_axi_awqos),
    .s_axi_awuser        (s_axi_awuser),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wlast         (s_axi_wlast),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bid           (s_axi_bid),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_arid          (s_axi_arid),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arlen         (s_axi_arlen),
    .s_axi_arsize        (s_axi_arsize),
    .s_axi_arburst       (s_axi_arburst),
    .s_axi_arlock        (s_axi_arlock),
    .s_axi_arcache       (s_axi_arcache),
    .s_axi_arprot        (s_axi_arprot),
    .s_axi_arqos         (s_axi_arqos),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rid           (s_axi_rid),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rlast         (s_axi_rlast),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .m_axi_awid          (m_axi_awid),
    .m_axi_awaddr        (m_axi_awaddr),
    .m_axi_awlen         (m_axi_awlen),
    .m_axi_awsize        (m_axi_awsize),
    .m_axi_awburst       (m_axi_awburst),
    .m_axi_awlock        (m_axi_awlock),
    .m_axi_awcache       (m_axi_awcache),
    .m_axi_awprot        (m_axi_awprot),
    .m_axi_awqos         (m_axi_awqos),
    .m_axi_awvalid       (m_axi_awvalid),
    .m_axi_awready       (m_axi_awready),
    .m_axi_wdata         (m_axi_wdata),
    .m_axi_wstrb         (m_axi_wstrb),
    .m_axi_wlast         (m_axi_wlast),
    .m_axi_wvalid        (m_axi_wvalid),
    .m_axi_wready        (m_axi_wready),
    .m_axi_bid           (m_axi_bid),
    .m_axi_bresp         (m_axi_bresp),
    .m_axi_bvalid        (m_axi_bvalid),
    .m_axi_bready        (m_axi_bready),
    .m_axi_arid          (m_axi_arid),
    .m_axi_araddr        (m_axi_araddr),
    .m_axi_arlen         (m_axi_arlen),
    .m_axi_arsize        (m_axi_arsize),
    .m_axi_arburst       (m_axi_arburst),
    .m_axi_arlock        (m_axi_arlock),
    .m_axi_arcache       (m_axi_arcache),
    .m_axi_arprot        (m_axi_arprot),
    .m_axi_arqos         (m_axi_arqos),
    .m_axi_arvalid       (m_axi_arvalid),
    .m_axi_arready       (m_axi_arready),
    .m_axi_rid           (m_axi_rid),
    .m_axi_rdata         (m_axi_rdata),
    .m_axi_rresp         (m_axi_rresp),
    .m_axi_rlast         (m_axi_rlast),
    .m_axi_rvalid        (m_axi_rvalid),
    .m_axi_rready        (m_axi_rready),
    .inj_wr_valid        (inj_wr_valid),
    .inj_wr_vn           (inj_wr_vn),
    .inj_wr_data         (inj_wr_data),
    .inj_wr_space        (inj_wr_space),
    .inj_desc_valid      (inj_desc_valid),
    .inj_desc_vn         (inj_desc_vn),
    .inj_desc            (inj_desc),
    .inj_desc_space      (inj_desc_space),
    .ej_rd_en            (ej_rd_en),
    .ej_rd_addr          (ej_rd_addr),
    .ej_rd_data          (ej_rd_data),
    .commit_count        (commit_count),
    .tag_resp            (tag_resp),
    .ib_desc_valid       (ib_desc_valid),
    .ib_desc             (ib_desc),
    .ib_desc_pop         (ib_desc_pop),
    .rq_count            (rq_count),
    .rq_head_addr        (rq_head_addr),
    .rq_pop              (rq_pop)
  );

  // ring node to configuration, request and acknowledge by toggles
  logic              cfg_req;
  logic              cfg_write;
  logic [15:0]       cfg_addr;
  logic [RING_W-1:0] cfg_wdata;
  logic              cfg_ack;
  logic [RING_W-1:0] cfg_rdata;

  niu_engine #(
    .GROUP_TABLE_DEPTH   (GROUP_TABLE_DEPTH)
  ) u_engine (
    .fclk                (fclk_root),
    .aclk                (aclk_root),
    .test_mode           (test_mode),
    .reset               (engine_reset),
    .ring_reset          (f_ring_reset),
    .stop                (f_stop),
    .cluster_reset_seen  (f_cluster_reset_seen),
    .joint_clear         (f_joint_clear),
    .drained             (f_drained),
    .node_id_set         (f_node_id_set),
    .a_joint_clear       (a_joint_clear),
    .a_stop              (a_stop),
    .noc_tx_flit         (noc_tx_flit),
    .noc_tx_valid        (noc_tx_valid),
    .noc_tx_vn           (noc_tx_vn),
    .noc_tx_head         (noc_tx_head),
    .noc_tx_tail         (noc_tx_tail),
    .noc_tx_credit       (noc_tx_credit),
    .noc_rx_flit         (noc_rx_flit),
    .noc_rx_valid        (noc_rx_valid),
    .noc_rx_vn           (noc_rx_vn),
    .noc_rx_head         (noc_rx_head),
    .noc_rx_tail         (noc_rx_tail),
    .noc_rx_credit       (noc_rx_credit),
    .inj_wr_valid        (inj_wr_valid),
    .inj_wr_vn           (inj_wr_vn),
    .inj_wr_data         (inj_wr_data),
    .inj_wr_space        (inj_wr_space),
    .inj_desc_valid      (inj_desc_valid),
    .inj_desc_vn         (inj_desc_vn),
    .inj_desc            (inj_desc),
    .inj_desc_space      (inj_desc_space),
    .ej_rd_en            (ej_rd_en),
    .ej_rd_addr          (ej_rd_addr),
    .ej_rd_data          (ej_rd_data),
    .commit_count        (commit_count),
    .tag_resp            (tag_resp),
    .ib_desc_valid       (ib_desc_valid),
    .ib_desc             (ib_desc),
    .ib_desc_pop         (ib_desc_pop),
    .rq_count            (rq_count),
    .rq_head_addr        (rq_head_addr),
    .rq_pop              (rq_pop),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata)
  );

  niu_ring_node u_ring_node (
    .rclk                (rclk_root),
    .reset               (ring_reset),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata)
  );

  // Chains are stitched after placement, so the RTL only reserves the ports.
  assign scan_out = '0;

endmodule
