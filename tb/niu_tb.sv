// Self-checking top-level testbench of the NIU
`include "niu_tb_common.svh"

module niu_tb;
  import niu_pkg::*;
  import niu_tb_common::*;

  // clocks
  real fclk_period = 0.937;
  real aclk_period = 1.0;
  real rclk_period = 10.0;
  real tclk_period = 10.0;
  bit  aclk_align = 1'b0;
  real aclk_offset = 0.0;

  logic aclk = 1'b0;
  logic fclk = 1'b0;
  logic rclk = 1'b0;
  logic tclk = 1'b0;
  logic aresetn = 1'b0;
  logic fresetn = 1'b0;
  logic rresetn = 1'b0;

  function automatic real high_time(real period);
    return $floor(period * 500.0 + 1.0e-6) / 1000.0;
  endfunction

  // A test can stop fclk low. It starts again with a whole low phase.
  bit fclk_hold = 1'b0;

  initial forever begin
    #(fclk_period - high_time(fclk_period));
    fclk = 1'b1;
    #(high_time(fclk_period));
    fclk = 1'b0;
    if (fclk_hold) wait (!fclk_hold);
  end

  // A phase request stretches one low half of aclk so that its next rising
  // edge lands a chosen time after a rising edge of fclk.
  initial forever begin
    #(aclk_period - high_time(aclk_period));
    if (aclk_align) begin
      @(posedge fclk);
      #(aclk_offset);
      aclk_align = 1'b0;
    end
    aclk = 1'b1;
    #(high_time(aclk_period));
    aclk = 1'b0;
  end

  initial forever begin
    #(rclk_period / 2.0);
    rclk = ~rclk;
  end

  initial begin
    #2.5;
    forever begin
      #(tclk_period / 2.0);
      tclk = ~tclk;
    end
  end

  // design
  logic                   test_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [SUB_ID_W-1:0] s_axi_awid;
  logic [ADDR_W-1:0]   s_axi_awaddr;
  logic [7:0]          s_axi_awlen;
  logic [2:0]          s_axi_awsize;
  logic [1:0]          s_axi_awburst;
  logic                s_axi_awlock;
  logic [3:0]          s_axi_awcache;
  logic [2:0]          s_axi_awprot;
  logic [3:0]          s_axi_awqos;
  logic [AWUSER_W-1:0] s_axi_awuser;
  logic                s_axi_awvalid;
  logic                s_axi_awready;
  logic [DATA_W-1:0]   s_axi_wdata;
  logic [STRB_W-1:0]   s_axi_wstrb;
  logic                s_axi_wlast;
  logic                s_axi_wvalid;
  logic                s_axi_wready;
  logic [SUB_ID_W-1:0] s_axi_bid;
  logic [1:0]          s_axi_bresp;
  logic                s_axi_bvalid;
  logic                s_axi_bready;
  logic [SUB_ID_W-1:0] s_axi_arid;
  logic [ADDR_W-1:0]   s_axi_araddr;
  logic [7:0]          s_axi_arlen;
  logic [2:0]          s_axi_arsize;
  logic [1:0]          s_axi_arburst;
  logic                s_axi_arlock;
  logic [3:0]          s_axi_arcache;
  logic [2:0]          s_axi_arprot;
  logic [3:0]          s_axi_arqos;
  logic                s_axi_arvalid;
  logic                s_axi_arready;
  logic [SUB_ID_W-1:0] s_axi_rid;
  logic [DATA_W-1:0]   s_axi_rdata;
  logic [1:0]          s_axi_rresp;
  logic                s_axi_rlast;
  logic                s_axi_rvalid;
  logic                s_axi_rready;

  logic [MGR_ID_W-1:0] m_axi_awid;
  logic [ADDR_W-1:0]   m_axi_awaddr;
  logic [7:0]          m_axi_awlen;
  logic [2:0]          m_axi_awsize;
  logic [1:0]          m_axi_awburst;
  logic                m_axi_awlock;
  logic [3:0]          m_axi_awcache;
  logic [2:0]          m_axi_awprot;
  logic [3:0]          m_axi_awqos;
  logic                m_axi_awvalid;
  logic                m_axi_awready;
  logic [DATA_W-1:0]   m_axi_wdata;
  logic [STRB_W-1:0]   m_axi_wstrb;
  logic                m_axi_wlast;
  logic                m_axi_wvalid;
  logic                m_axi_wready;
  logic [MGR_ID_W-1:0] m_axi_bid;
  logic [1:0]          m_axi_bresp;
  logic                m_axi_bvalid;
  logic                m_axi_bready;
  logic [MGR_ID_W-1:0] m_axi_arid;
  logic [ADDR_W-1:0]   m_axi_araddr;
  logic [7:0]          m_axi_arlen;
  logic [2:0]          m_axi_arsize;
  logic [1:0]          m_axi_arburst;
  logic                m_axi_arlock;
  logic [3:0]          m_axi_arcache;
  logic [2:0]          m_axi_arprot;
  logic [3:0]          m_axi_arqos;
  logic                m_axi_arvalid;
  logic                m_axi_arready;
  logic [MGR_ID_W-1:0] m_axi_rid;
  logic [DATA_W-1:0]   m_axi_rdata;
  logic [1:0]          m_axi_rresp;
  logic                m_axi_rlast;
  logic                m_axi_rvalid;
  logic                m_axi_rready;

  logic [DATA_W-1:0] noc_tx_flit;
  logic              noc_tx_valid;
  logic              noc_tx_vn;
  logic              noc_tx_head;
  logic              noc_tx_tail;
  logic [1:0]        noc_tx_credit;
  logic [DATA_W-1:0] noc_rx_flit;
  logic              noc_rx_valid;
  logic              noc_rx_vn;
  logic              noc_rx_head;
  logic              noc_rx_tail;
  logic [1:0]        noc_rx_credit;

  logic              ring_in_valid;
  logic [RING_W-1:0] ring_in_data;
  logic              ring_out_valid;
  logic [RING_W-1:0] ring_out_data;

  logic              node_id_written;
  logic [5:0]        node_id_landed;
  int                node_id_landings;

  niu dut (
    .aclk           (aclk),
    .aresetn        (aresetn),
    .fclk           (fclk),
    .fresetn        (fresetn),
    .rclk           (rclk),
    .rresetn        (rresetn),
    .tclk           (tclk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axi_awid     (s_axi_awid),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awlen    (s_axi_awlen),
    .s_axi_awsize   (s_axi_awsize),
    .s_axi_awburst  (s_axi_awburst),
    .s_axi_awlock   (s_axi_awlock),
    .s_axi_awcache  (s_axi_awcache),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_awqos    (s_axi_awqos),
    .s_axi_awuser   (s_axi_awuser),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wlast    (s_axi_wlast),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bid      (s_axi_bid),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_arid     (s_axi_arid),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arlen    (s_axi_arlen),
    .s_axi_arsize   (s_axi_arsize),
    .s_axi_arburst  (s_axi_arburst),
    .s_axi_arlock   (s_axi_arlock),
    .s_axi_arcache  (s_axi_arcache),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_arqos    (s_axi_arqos),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rid      (s_axi_rid),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rlast    (s_axi_rlast),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awlock   (m_axi_awlock),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_awqos    (m_axi_awqos),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arlock   (m_axi_arlock),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_arqos    (m_axi_arqos),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .noc_tx_flit    (noc_tx_flit),
    .noc_tx_valid   (noc_tx_valid),
    .noc_tx_vn      (noc_tx_vn),
    .noc_tx_head    (noc_tx_head),
    .noc_tx_tail    (noc_tx_tail),
    .noc_tx_credit  (noc_tx_credit),
    .noc_rx_flit    (noc_rx_flit),
    .noc_rx_valid   (noc_rx_valid),
    .noc_rx_vn      (noc_rx_vn),
    .noc_rx_head    (noc_rx_head),
    .noc_rx_tail    (noc_rx_tail),
    .noc_rx_credit  (noc_rx_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // models
  niu_tb_cluster cluster (
    .aclk           (aclk),
    .aresetn        (aresetn),
    .fresetn        (fresetn),
    .s_axi_awid     (s_axi_awid),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awlen    (s_axi_awlen),
    .s_axi_awsize   (s_axi_awsize),
    .s_axi_awburst  (s_axi_awburst),
    .s_axi_awlock   (s_axi_awlock),
    .s_axi_awcache  (s_axi_awcache),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_awqos    (s_axi_awqos),
    .s_axi_awuser   (s_axi_awuser),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wlast    (s_axi_wlast),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bid      (s_axi_bid),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_arid     (s_axi_arid),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arlen    (s_axi_arlen),
    .s_axi_arsize   (s_axi_arsize),
    .s_axi_arburst  (s_axi_arburst),
    .s_axi_arlock   (s_axi_arlock),
    .s_axi_arcache  (s_axi_arcache),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_arqos    (s_axi_arqos),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rid      (s_axi_rid),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rlast    (s_axi_rlast),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awlock   (m_axi_awlock),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_awqos    (m_axi_awqos),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arlock   (m_axi_arlock),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_arqos    (m_axi_arqos),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready)
  );

  niu_tb_network network (
    .fclk           (fclk),
    .fresetn        (fresetn),
    .aresetn        (aresetn),
    .noc_tx_flit    (noc_tx_flit),
    .noc_tx_valid   (noc_tx_valid),
    .noc_tx_vn      (noc_tx_vn),
    .noc_tx_head    (noc_tx_head),
    .noc_tx_tail    (noc_tx_tail),
    .noc_tx_credit  (noc_tx_credit),
    .noc_rx_flit    (noc_rx_flit),
    .noc_rx_valid   (noc_rx_valid),
    .noc_rx_vn      (noc_rx_vn),
    .noc_rx_head    (noc_rx_head),
    .noc_rx_tail    (noc_rx_tail),
    .noc_rx_credit  (noc_rx_credit),
    .node_id_landed   (node_id_landed),
    .node_id_landings (node_id_landings)
  );

  niu_tb_ring ring (
    .rclk             (rclk),
    .rresetn          (rresetn),
    .fresetn          (fresetn),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .node_id_written  (node_id_written),
    .node_id_landed   (node_id_landed),
    .node_id_landings (node_id_landings)
  );

  // nothing opens after fresetn before the node has taken a NODE_ID write
  bit node_gate_watch = 1'b0;

  always @(posedge aclk) begin
    if (node_gate_watch && fresetn && !node_id_written && (s_axi_arready || s_axi_awready || s_axi_wready))
      fail($sformatf("ARREADY %0d AWREADY %0d WREADY %0d after fresetn, before NODE_ID was written", s_axi_arready,
                     s_axi_awready, s_axi_wready));
  end

  always @(posedge fclk) begin
    if (node_gate_watch && fresetn && !node_id_written && noc_rx_credit != '0)
      fail($sformatf("noc_rx_credit %b after fresetn, before NODE_ID was written", noc_rx_credit));
    if (node_gate_watch && fresetn && !node_id_written && noc_tx_valid)
      fail($sformatf("a VN%0d flit left after fresetn, before NODE_ID was written", noc_tx_vn));
  end

  // run control
  string test_name = "workload";
  real   watchdog_ns = 100000.0;
  bit    finishing = 1'b0;
  bit    feeding = 1'b0;
  int    max_errors = 10;

  task automatic finish_run();
    finishing = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, the first: %s", test_name, errors, first_error);
    end
    $finish;
  endtask

  initial void'($value$plusargs("max_errors=%d", max_errors));

  always @(posedge fclk) if (errors >= max_errors && !finishing) finish_run();

  initial begin
    #(1.0);
    while ($realtime < watchdog_ns) #(1000.0);
    if (!finishing) begin
      fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, $realtime));
      finish_run();
    end
  end

  // clocks as the models see them
  task automatic set_clocks(real fclk_ns, real aclk_ns);
    fclk_period = fclk_ns;
    aclk_period = aclk_ns;
    network.fclk_period = fclk_ns;
    cluster.aclk_period = aclk_ns;
    repeat (3) @(posedge aclk);
  endtask

  task automatic aclk_cycles(int count);
    repeat (count) @(posedge aclk);
  endtask

  task automatic fclk_cycles(int count);
    repeat (count) @(posedge fclk);
  endtask

  function automatic void random_inbound();
    network.push_request(stimulus::random_inbound());
  endfunction

  // issue traffic in both directions, paced so that queues stay short
  task automatic traffic(int sub_count, int inbound_count, int spacing = 4);
    int sub_left;
    int inbound_left;
    sub_left = sub_count;
    inbound_left = inbound_count;
    while (sub_left > 0 || inbound_left > 0) begin
      if (sub_left > 0 && cluster.ar_queue.size() + cluster.aw_queue.size() < 6 && chance(60)) begin
        cluster.issue(stimulus::random_request());
        sub_left--;
      end
      if (inbound_left > 0 && network.rx_queue[0].size() < 4 && chance(50)) begin
        random_inbound();
        inbound_left--;
      end
      aclk_cycles(random_range(1, spacing));
    end
  endtask

  task automatic drain(string what, int limit_cycles = 30000);
    int waited;
    waited = 0;
    while ((cluster.pending() > 0 || cluster.w_order.size() > 0 || !network.idle()) && waited < limit_cycles &&
           !finishing) begin
      @(posedge fclk);
      waited++;
    end
    if (waited >= limit_cycles)
      fail($sformatf("%s: traffic did not drain (%0d on the subordinate port, %0d inbound open, %0d packets waiting)", what,
                     cluster.pending(), inbound_open.num(), network.waiting_to_send()));
    fclk_cycles(20);
  endtask

  task automatic wait_link_credits(string what);
    int waited;
    waited = 0;
    while ((network.rx_credits_granted(0) < RX_VN0_DEPTH || network.rx_credits_granted(1) < RX_VN1_DEPTH) && waited < 2000) begin
      @(posedge fclk);
      waited++;
    end
    if (waited >= 2000)
      fail($sformatf("%s: the NIU granted %0d VN0 and %0d VN1 credits, expected %0d and %0d", what,
                     network.rx_credits_granted(0), network.rx_credits_granted(1), RX_VN0_DEPTH, RX_VN1_DEPTH));
  endtask

  // first router grant after fresetn
  // The router frees no place here, so on each VN the NIU must send one flit per
  // pulse that it counted and then wait. A pulse sampled at the first fclk edge
  // is not counted, and one from the second edge on is.
  task automatic check_first_grant(string what, int early_expected);
    transaction read;
    int         expected [2];
    int         waited;
    network.drain_percent = '{0, 0};
    for (int v = 0; v < 2; v++) begin
      expected[v] = network.router_depth[v] - early_expected;
      if (network.tx_occupancy[v] != 0) fail($sformatf("%s: VN%0d flits were sent before the check", what, v));
      if (network.tx_credit_early[v] != early_expected)
        fail($sformatf("%s: the router sent %0d VN%0d pulses at the first fclk edge after fresetn, expected %0d", what,
                       network.tx_credit_early[v], v, early_expected));
    end

    for (int i = 0; i < network.router_depth[0] + 4; i++) begin
      read = cluster.new_read(6'(i), line_address(other_node()), 0);
      cluster.issue(read);
    end
    for (int i = 0; i < network.router_depth[1] + 4; i++)
      network.inject(other_node(), 1'b1, burst_address(node_id, 1), 0, 5, 1, 0, 6'(i));

    waited = 0;
    while ((network.tx_occupancy[0] < expected[0] || network.tx_occupancy[1] < expected[1]) && waited < 3000) begin
      @(posedge fclk);
      waited++;
    end
    fclk_cycles(300);
    for (int v = 0; v < 2; v++) begin
      note($sformatf("%s: VN%0d %0d flits sent on %0d router credits, %0d pulsed at the first edge", what, v,
                     network.tx_occupancy[v], network.router_depth[v], network.tx_credit_early[v]));
      if (network.tx_occupancy[v] != expected[v])
        fail($sformatf("%s: the NIU sent %0d VN%0d flits on the first grant of %0d credits, expected %0d", what,
                       network.tx_occupancy[v], v, network.router_depth[v], expected[v]));
    end

    network.resend_early_credits();
    network.drain_percent = '{100, 100};
    drain(what);
  endtask

  task automatic wait_sent(transaction t, int limit_cycles, string what);
    int waited;
    waited = 0;
    while (!t.sent && waited < limit_cycles) begin
      @(posedge fclk);
      waited++;
    end
    if (!t.sent) fail($sformatf("%s: the request of tag %0d did not leave", what, t.tag));
  endtask

  task automatic wait_answered(transaction t, int limit_cycles, string what);
    int waited;
    waited = 0;
    while (!t.answered && waited < limit_cycles) begin
      @(posedge fclk);
      waited++;
    end
    if (!t.answered) fail($sformatf("%s: the network did not answer tag %0d", what, t.tag));
  endtask

  task automatic wait_accepted(transaction t, int limit_cycles, string what);
    int waited;
    waited = 0;
    while (!t.accepted && waited < limit_cycles) begin
      @(posedge aclk);
      waited++;
    end
    if (!t.accepted) fail($sformatf("%s: the port did not accept the transaction", what));
  endtask

  function automatic void settings_default();
    cluster.valid_gap_percent = 20;
    cluster.w_gap_percent = 10;
    cluster.rready_percent = 80;
    cluster.bready_percent = 80;
    cluster.w_early = 1'b0;
    cluster.mem_ar_ready_percent = 80;
    cluster.mem_aw_ready_percent = 80;
    cluster.mem_w_ready_percent = 80;
    cluster.mem_r_gap_percent = 10;
    cluster.mem_latency_min = 2;
    cluster.mem_latency_max = 12;
    cluster.mem_w_ready_hold_after = -1;
    network.response_delay_min = 10;
    network.response_delay_max = 60;
    network.rx_gap_percent = 10;
    network.drain_percent = '{100, 100};
    network.hold_all_responses = 1'b0;
    network.hold_tag = -1;
    network.old_response_delay = 0;
    network.error_percent = 0;
    cluster.mem_error_percent = 0;
    cluster.idle_junk = 1'b1;
  endfunction

  function automatic void settings_fast();
    cluster.valid_gap_percent = 0;
    cluster.w_gap_percent = 0;
    cluster.rready_percent = 100;
    cluster.bready_percent = 100;
    cluster.mem_ar_ready_percent = 100;
    cluster.mem_aw_ready_percent = 100;
    cluster.mem_w_ready_percent = 100;
    cluster.mem_r_gap_percent = 0;
    cluster.mem_latency_min = 1;
    cluster.mem_latency_max = 3;
    network.response_delay_min = 4;
    network.response_delay_max = 12;
    network.rx_gap_percent = 0;
  endfunction

  // reset and configuration
  task automatic configure();
    ring.write_register(REG_NODE_ID, 32'd9);
    ring.write_register(REG_ROUTE_MODE, 32'd2);
    ring.write_register(REG_CREDIT_LIMIT, 32'd8);
    ring.write_group(0, random_nodes(3));
    ring.write_group(1, random_nodes(4));
    ring.write_group(2, random_nodes(1));
    ring.write_group(3, 64'd0);
  endtask

  task automatic check_reset_values(string what);
    ring.expect_register(REG_NODE_ID, 32'd0, what);
    ring.expect_register(REG_ROUTE_MODE, 32'd0, what);
    ring.expect_register(REG_CREDIT_LIMIT, 32'd8, what);
    ring.expect_register(REG_GROUP_BASE, 32'd0, what);
    ring.expect_register(REG_GROUP_BASE + 16'd1, 32'd0, what);
    ring.expect_register(16'h0004, 32'd0, what);
    ring.expect_register(REG_GROUP_BASE + 16'(2 * group_entries), 32'd0, what);
    ring.expect_register(REG_STATUS, 32'h100, what);
  endtask

  task automatic bring_up();
    fresetn = 1'b0;
    aresetn = 1'b0;
    rresetn = 1'b0;
    clear_registers();
    #(100.0);
    checking = 1'b1;
    #(0.3);
    fresetn = 1'b1;
    #(1.7);
    aresetn = 1'b1;
    #(3.1);
    rresetn = 1'b1;

    // The block opens only once NODE_ID is written, so at power-on that write
    // comes after the reset values have been read.
    ring.find_group_depth();
    check_reset_values("after the first reset");
    configure();
    wait_link_credits("after the first reset");
  endtask

  task automatic final_checks(string what);
    logic [31:0] status;
    drain(what);
    network.final_check(what);
    ring.read_register(REG_STATUS, status);
    if (status[5:0] != 0 || status[8]) fail($sformatf("%s: STATUS %h when idle", what, status));
  endtask

  // resets in mid-traffic
  task automatic assert_cluster_reset(int cycles);
    #(aclk_period * 0.37);
    aresetn = 1'b0;
    aclk_cycles(cycles);
    #(aclk_period * 0.41);
    aresetn = 1'b1;
  endtask

  task automatic assert_fabric_reset(int cycles);
    #(fclk_period * 0.29);
    fresetn = 1'b0;
    clear_registers();
    fclk_cycles(cycles);
    #(fclk_period * 0.43);
    fresetn = 1'b1;
  endtask

  // a read and a write held valid from before the ports open
  function automatic void held_access(output transaction read, output transaction write);
    cluster.valid_gap_percent = 0;
    cluster.w_gap_percent = 0;
    read = cluster.new_read(6'd3, line_address(other_node()), 1);
    write = cluster.new_write(6'd4, burst_address(other_node(), 2), 1);
    cluster.issue(read);
    cluster.issue(write);
  endfunction

  // workload: sustained traffic in both directions
  inbound_request feed_reads[$];

  // The network follows each of its writes with the given number of two-beat
  // reads of the cluster's memory. The cluster sends writes only, because a read
  // request is a one-flit VN0 packet and the packetizer starts a VN0 header at
  // most every third fclk cycle, so its reads would leave the link idle.
  task automatic feed(int beats, int reads = 0);
    int         node_index;
    int         step;
    link_packet packet;
    node_index = 0;
    step = 0;
    while (feeding) begin
      if (cluster.aw_queue.size() < 4) begin
        node_index = (node_index + 1) % (NODES - 1);
        cluster.issue(cluster.new_write(6'(node_index), burst_address(node_index >= int'(node_id) ? node_index + 1 : node_index,
                                                                      beats), beats - 1, 5, 1, 0));
      end
      if (network.rx_queue[0].size() < 3) begin
        if (step == 0) begin
          network.inject(other_node(), 1'b1, burst_address(node_id, beats), beats - 1, 5, 1, 0, 6'(random_range(0, 63)));
        end else begin
          packet = stimulus::inbound(other_node(), 1'b0, line_address(node_id), 1, 5, 1, 0, 6'(random_range(0, 63)), 1'b0);
          network.push_request(packet);
          if (packet != null) feed_reads.push_back(packet.req);
        end
        step = (step + 1) % (reads + 1);
      end
      @(posedge aclk);
    end
  endtask

  // every read of the link window answered with the data that the cluster returned
  function automatic void check_feed_reads(string what);
    foreach (feed_reads[i]) begin
      if (!feed_reads[i].answered || !feed_reads[i].cluster_done || feed_reads[i].cluster_resp != RESP_OKAY ||
          feed_reads[i].cluster_data.size() != 2)
        fail($sformatf("%s: read from node %0d tag %0d: answered %0d, cluster resp %0d with %0d beats", what,
                       feed_reads[i].source, feed_reads[i].tag, feed_reads[i].answered, feed_reads[i].cluster_resp,
                       feed_reads[i].cluster_data.size()));
    end
    note($sformatf("%s: %0d reads of the cluster's memory answered and checked", what, feed_reads.size()));
    if (feed_reads.size() == 0) fail($sformatf("%s: no read was offered", what));
    feed_reads.delete();
  endfunction

  task automatic test_workload();
    longint tx_start;
    longint rx_start;
    longint in_start;
    longint out_start;
    real    inject_rate;
    real    eject_rate;
    real    in_rate;
    real    out_rate;
    bring_up();
    settings_fast();
    network.router_depth = '{16, 16};
    note("TEST DR-1 workload: eight-beat writes in both directions and reads from the network, link flits per 1000 fclk cycles");
    feeding = 1'b1;
    fork
      feed(8, 1);
    join_none
    fclk_cycles(1000);
    tx_start = network.tx_flits;
    rx_start = network.rx_flits;
    fclk_cycles(2000);
    inject_rate = real'(network.tx_flits - tx_start) / 2.0;
    eject_rate = real'(network.rx_flits - rx_start) / 2.0;
    feeding = 1'b0;
    drain("link workload");
    check_feed_reads("link workload");

    note("TEST DR-1 workload: thirty-two-beat writes in both directions, AXI beats per 1000 aclk cycles");
    feeding = 1'b1;
    fork
      feed(32);
    join_none
    aclk_cycles(1000);
    in_start = cluster.s_w_beats + cluster.m_r_beats;
    out_start = cluster.s_r_beats + cluster.m_w_beats;
    aclk_cycles(2000);
    in_rate = real'(cluster.s_w_beats + cluster.m_r_beats - in_start) / 2.0;
    out_rate = real'(cluster.s_r_beats + cluster.m_w_beats - out_start) / 2.0;
    feeding = 1'b0;
    final_checks("workload");
    $display("FIGURE inject_flits_per_kcycle %0.1f", inject_rate);
    $display("FIGURE eject_flits_per_kcycle %0.1f", eject_rate);
    $display("FIGURE axi_in_beats_per_kcycle %0.1f", in_rate);
    $display("FIGURE axi_out_beats_per_kcycle %0.1f", out_rate);
  endtask

  // one-beat writes from the cluster, round the other nodes
  task automatic stream_writes();
    int node_index;
    int node;
    node_index = 0;
    while (feeding) begin
      if (cluster.aw_queue.size() < 4) begin
        node_index = (node_index + 1) % (NODES - 1);
        node = node_index >= int'(node_id) ? node_index + 1 : node_index;
        cluster.issue(cluster.new_write(6'(node_index), burst_address(node, 1), 0, 5, 1, 0));
      end
      @(posedge aclk);
    end
  endtask

  task automatic test_write_stream();
    longint vn0_start;
    real    vn0_rate;
    bring_up();
    settings_fast();
    network.router_depth = '{16, 16};
    note("TEST write_stream: one-beat writes from the cluster and nothing inbound, VN0 flits per 1000 fclk cycles");
    feeding = 1'b1;
    fork
      stream_writes();
    join_none
    fclk_cycles(1000);
    vn0_start = network.tx_vn_flits[0];
    fclk_cycles(2000);
    vn0_rate = real'(network.tx_vn_flits[0] - vn0_start) / 2.0;
    feeding = 1'b0;
    final_checks("write_stream");
    $display("FIGURE write_stream_vn0_flits_per_kcycle %0.1f", vn0_rate);
  endtask

  // latency at 16 phases of aclk against fclk
  task automatic test_latency();
    transaction t;
    real        request_bound;
    real        response_bound;
    real        request_worst;
    real        response_worst;
    real        request_latency;
    real        response_latency;
    bring_up();
    settings_fast();
    network.response_delay_min = 2;
    network.response_delay_max = 2;
    request_bound = 4.0 * aclk_period + 6.0 * fclk_period + 0.001;
    response_bound = 5.0 * fclk_period + 6.0 * aclk_period + 0.001;
    request_worst = 0.0;
    response_worst = 0.0;
    note("TEST DR-14 latency: uncontended reads and one-beat writes at 16 phases of aclk against fclk");
    for (int point = 0; point < 16; point++) begin
      for (int kind = 0; kind < 2; kind++) begin
        aclk_offset = fclk_period * point / 16.0;
        aclk_align = 1'b1;
        aclk_cycles(4);
        if (kind == 0) t = cluster.new_read(6'(point), line_address(other_node()), point % 2);
        else t = cluster.new_write(6'(point), line_address(other_node()), 0);
        cluster.issue(t);
        cluster.wait_done(t, 500, "latency");
        if (!t.done || !t.sent) continue;
        request_latency = t.head_time - (t.write ? t.last_w_time : t.accept_time);
        response_latency = t.first_response_time - t.answer_time;
        if (request_latency > request_worst) request_worst = request_latency;
        if (response_latency > response_worst) response_worst = response_latency;
        if (request_latency > request_bound)
          fail($sformatf("request latency %0.3f ns at phase %0d of a %s, bound %0.3f ns", request_latency, point,
                         t.write ? "write" : "read", request_bound));
        if (response_latency > response_bound)
          fail($sformatf("response latency %0.3f ns at phase %0d of a %s, bound %0.3f ns", response_latency, point,
                         t.write ? "write" : "read", response_bound));
        note($sformatf("LATENCY phase %0d/16 %s request %0.3f ns response %0.3f ns", point, t.write ? "write" : "read",
                       request_latency, response_latency));
      end
    end
    final_checks("latency");
    $display("FIGURE request_latency_ps %0d", $rtoi(request_worst * 1000.0 + 0.5));
    $display("FIGURE response_latency_ps %0d", $rtoi(response_worst * 1000.0 + 0.5));
  endtask

  // aresetn alone
  task automatic test_reset_cluster();
    transaction  slow_write;
    transaction  read;
    transaction  write;
    transaction  probe;
    transaction  behind[$];
    logic [31:0] status;
    realtime     last_old_answer;
    int          waited;
    bring_up();
    settings_default();

    note("TEST DR-5 DR-6 case-3 aresetn while the engine sends a packet, inbound requests queued and issued");
    fork
      traffic(30, 20);
    join_none
    aclk_cycles(150);
    cluster.mem_ar_ready_percent = 30;
    cluster.mem_w_ready_percent = 30;
    cluster.mem_latency_min = 20;
    cluster.mem_latency_max = 60;
    network.old_response_delay = 400;
    for (int i = 0; i < 6; i++) random_inbound();
    network.drain_percent[0] = 8;
    slow_write = cluster.new_write(6'd12, burst_address(other_node(), 32), 31, 5, 1, 30);
    cluster.issue(slow_write);
    behind.push_back(cluster.new_read(6'd20, line_address(other_node()), 1));
    behind.push_back(cluster.new_write(6'd21, burst_address(other_node(), 2), 1, 5, 1, 30));
    behind.push_back(cluster.new_write(6'd22, burst_address(other_node(), 2), 1, 5, 1, 0, bit_string_user(random_nodes(2))));
    behind.push_back(cluster.new_write(6'd23, burst_address(other_node(), 16), 15, 5, 1, 30));
    behind.push_back(cluster.new_read(6'd24, line_address(other_node()), 0));
    foreach (behind[i]) cluster.issue(behind[i]);
    waited = 0;
    while (!(network.open_packet[0] && network.open_flits[0].size() > 3 && network.open_tag(0) == slow_write.tag &&
             slow_write.accepted && behind[4].accepted && behind[3].w_sent == 16) && waited < 20000) begin
      @(posedge fclk);
      waited++;
    end
    if (waited >= 20000) fail("the 32-beat write never reached the link with the others complete behind it");
    fclk_cycles(30);

    note("TEST DR-7 case-4 two aresetn pulses with late responses; a remote read arrives during the joint reset");
    assert_cluster_reset(12);
    network.inject(other_node(), 1'b0, line_address(node_id), 1, 5, 1, 0, 6'd17);
    network.inject(other_node(), 1'b1, burst_address(node_id, 4), 3, 5, 1, 30, 6'd18);
    aclk_cycles(30);
    network.drain_percent[0] = 100;
    #(aclk_period * 0.37);
    aresetn = 1'b0;
    network.inject(other_node(), 1'b0, line_address(node_id), 0, 5, 1, 0, 6'd19);
    aclk_cycles(40);
    #(aclk_period * 0.41);
    aresetn = 1'b1;
    settings_default();
    held_access(read, write);
    aclk_cycles(20);
    ring.read_register(REG_STATUS, status);
    if (!status[8] && !read.accepted) fail($sformatf("STATUS %h during the joint reset, expected bit 8 set", status));
    cluster.wait_done(read, 20000, "first read after aresetn");
    cluster.wait_done(write, 20000, "first write after aresetn");
    last_old_answer = 0;
    foreach (orphans[i]) begin
      if (orphans[i].sent && !orphans[i].answered)
        fail($sformatf("old tag %0d was not answered before the joint reset ended", orphans[i].tag));
      if (orphans[i].sent && orphans[i].answer_time > last_old_answer) last_old_answer = orphans[i].answer_time;
    end
    if (joint_end_time < last_old_answer)
      fail($sformatf("the port opened at %0.3f ns, before the last old tag was answered at %0.3f ns", joint_end_time,
                     last_old_answer));
    foreach (behind[i])
      if (behind[i].orphan && behind[i].sent && behind[i].head_time > behind[i].orphan_time)
        note($sformatf("case-3: tag %0d, complete in the injection buffer at aresetn, was sent after it", behind[i].tag));
    if (!slow_write.sent) fail("the packet on the link at aresetn was not finished");
    else if (!(slow_write.head_time < slow_write.orphan_time && slow_write.tail_time > slow_write.orphan_time))
      fail("the 32-beat write was not on the link when aresetn was asserted");
    else note($sformatf("case-3: the packet on the link had its head at %0.3f ns, aresetn at %0.3f ns, its tail at %0.3f ns",
                        slow_write.head_time, slow_write.orphan_time, slow_write.tail_time));
    note($sformatf("joint reset ended at %0.3f ns, last old response at %0.3f ns, %0d SLVERR answers to inbound requests",
                   joint_end_time, last_old_answer, inbound_errors_seen));
    if (inbound_errors_seen < 2) fail("the requests that arrived during the joint reset were not answered with SLVERR");
    drain("after the double aresetn");
    orphans.delete();

    note("TEST DR-9 configuration kept after aresetn: multicast by group index, an unwritten entry");
    ring.expect_register(REG_NODE_ID, 32'd9, "after aresetn");
    ring.expect_register(REG_ROUTE_MODE, 32'd2, "after aresetn");
    probe = cluster.new_write(6'd1, burst_address(other_node(), 2), 1, 5, 1, 0, group_user(0));
    cluster.issue(probe);
    cluster.wait_done(probe, 5000, "multicast by index after aresetn");
    if (probe.refused || probe.resp != RESP_OKAY || probe.acks_seen != popcount64(group_value[0]))
      fail("the multicast by group index after aresetn did not reach its group");
    probe = cluster.new_write(6'd1, burst_address(other_node(), 1), 0, 5, 1, 0, group_user(4));
    cluster.issue(probe);
    cluster.wait_done(probe, 5000, "multicast to an unwritten entry");

    note("TEST DR-5 aresetn in random traffic, access in the first cycle after the joint reset");
    fork
      traffic(40, 30);
    join_none
    aclk_cycles(300);
    assert_cluster_reset(8);
    held_access(read, write);
    cluster.wait_done(read, 20000, "first read after the second aresetn");
    cluster.wait_done(write, 20000, "first write after the second aresetn");
    settings_default();
    aclk_cycles(2000);
    final_checks("reset_cluster");
    orphans.delete();
  endtask

  // fresetn on a configured idle tile: a read from the cluster or from a
  // remote node waits for the ring to write NODE_ID again
  task automatic node_id_after_fabric_reset(bit remote_read);
    transaction read;
    link_packet request;
    int         tile;
    int         node;
    int         waited;
    realtime    release_time;
    drain(remote_read ? "before the remote read" : "before the cluster read");
    tile = int'(node_id);
    node = other_node();
    cluster.valid_gap_percent = 0;
    network.strict_src_node = tile;
    node_gate_watch = 1'b1;
    assert_fabric_reset(8);
    release_time = $realtime;
    if (remote_read) begin
      request = stimulus::inbound(node, 1'b0, line_address(tile), 0, 5, 1, 0, 6'd6, 1'b0);
      network.push_request(request);
    end else begin
      read = cluster.new_read(6'd5, line_address(node), 0);
      cluster.issue(read);
    end

    waited = 0;
    while (!node_id_written && waited < 1000) begin
      @(posedge fclk);
      waited++;
    end
    if (!node_id_written) fail("the ring did not write NODE_ID after fresetn");
    note($sformatf("NODE_ID %0d taken by the ring node %0.3f ns after fresetn rose", tile, $realtime - release_time));

    if (remote_read) begin
      waited = 0;
      while (!request.req.answered && waited < 3000) begin
        @(posedge fclk);
        waited++;
      end
      if (!request.req.answered) fail($sformatf("the read from node %0d after fresetn was not answered", node));
    end else begin
      cluster.wait_done(read, 3000, "read presented as fresetn rose");
      if (!read.sent || !read.took_normal) fail("the read presented as fresetn rose did not complete normally");
    end
    node_gate_watch = 1'b0;
    network.strict_src_node = -1;
    wait_link_credits("after NODE_ID was written again");
    configure();
    settings_default();
  endtask

  // fresetn with NODE_ID written late, with the value that it holds after the reset
  task automatic node_id_written_late();
    transaction  read;
    logic [31:0] status;
    int          node;
    drain("before the late NODE_ID write");
    node = other_node();
    while (node == 0) node = other_node();
    cluster.valid_gap_percent = 0;
    ring.rewrite_node_id = 1'b0;
    node_gate_watch = 1'b1;
    assert_fabric_reset(8);
    read = cluster.new_read(6'd7, line_address(node), 0);
    cluster.issue(read);
    ring.read_register(REG_STATUS, status);
    if (!status[8]) fail($sformatf("STATUS %h before NODE_ID is written after fresetn, expected bit 8 set", status));
    fclk_cycles(500);
    if (read.accepted) fail("a read was accepted before NODE_ID was written after fresetn");

    network.strict_src_node = 0;
    ring.write_register(REG_NODE_ID, 32'd0);
    cluster.wait_done(read, 3000, "read after NODE_ID was written with its reset value");
    if (!read.sent || !read.took_normal) fail("the read after NODE_ID was written with its reset value did not complete normally");
    wait_link_credits("after NODE_ID was written with its reset value");
    node_gate_watch = 1'b0;
    network.strict_src_node = -1;
    ring.rewrite_node_id = 1'b1;
    configure();
    settings_default();
  endtask

  // STATUS while the fclk side waits for NODE_ID after fresetn
  // The joint clear comes only after the NODE_ID write, so the count must
  // already read 0 once the adapter has answered the old tags with SLVERR.
  task automatic status_after_fabric_reset();
    transaction  reads[$];
    logic [31:0] status;
    realtime     answered_time;
    int          tile;
    int          polls;
    drain("before the unanswered reads");
    tile = int'(node_id);
    ring.write_register(REG_CREDIT_LIMIT, 32'd63);
    cluster.rready_percent = 100;
    network.hold_all_responses = 1'b1;
    for (int i = 0; i < 3; i++) begin
      reads.push_back(cluster.new_read(6'(44 + i), line_address(other_node()), 0));
      cluster.issue(reads[i]);
    end
    foreach (reads[i]) wait_sent(reads[i], 2000, "reads left unanswered");
    ring.expect_register(REG_STATUS, 32'h003, "three reads outstanding");

    ring.rewrite_node_id = 1'b0;
    assert_fabric_reset(8);
    network.hold_all_responses = 1'b0;
    foreach (reads[i]) begin
      cluster.wait_done(reads[i], 3000, "read outstanding at fresetn");
      if (reads[i].took_normal) fail($sformatf("tag %0d, outstanding at fresetn, was not answered with SLVERR", reads[i].tag));
    end
    answered_time = $realtime;
    while ($realtime < answered_time + 500.0) @(posedge aclk);
    ring.expect_register(REG_STATUS, 32'h100, "500 ns after the SLVERR answers, before NODE_ID");

    ring.write_register(REG_NODE_ID, 32'(tile));
    status = 32'h100;
    for (polls = 0; polls < 5 && status[8]; polls++) begin
      ring.read_register(REG_STATUS, status);
      if (status[5:0] != 0) fail($sformatf("STATUS %h after the NODE_ID write, with no tag outstanding", status));
    end
    if (status !== 32'h000) fail($sformatf("STATUS %h after %0d reads following the NODE_ID write, expected 0", status, polls));
    ring.rewrite_node_id = 1'b1;
    wait_link_credits("after the STATUS check");
    configure();
    settings_default();
  endtask

  // fresetn alone
  task automatic test_reset_fabric();
    transaction first[$];
    transaction held[$];
    transaction partial_write;
    transaction read;
    transaction write;
    int         waited;
    bring_up();
    settings_default();
    cluster.rready_percent = 100;

    note("TEST case-3 fresetn with tags 20 to 23 outstanding and the commit pointer at 20");
    for (int i = 0; i < 20; i++) begin
      first.push_back(cluster.new_read(6'(i), line_address(other_node()), i % 2));
      cluster.issue(first[i]);
    end
    foreach (first[i]) cluster.wait_done(first[i], 5000, "reads before fresetn");
    network.hold_tag = 20;
    for (int i = 0; i < 4; i++) begin
      held.push_back(cluster.new_read(6'(30 + i), line_address(other_node()), 1));
      cluster.issue(held[i]);
    end
    for (int i = 1; i < 4; i++) wait_answered(held[i], 5000, "reads 21 to 23");
    if (held[0].tag != 20) fail($sformatf("the held read has tag %0d, expected 20", held[0].tag));

    note("TEST case-5 fresetn after 3 of 16 subordinate W beats, and after 5 of 16 manager W beats");
    partial_write = cluster.new_write(6'd40, burst_address(other_node(), 16), 15, 5, 1, 0);
    partial_write.w_stop_after = 3;
    cluster.issue(partial_write);
    waited = 0;
    while (partial_write.w_sent < 3 && waited < 2000) begin
      @(posedge aclk);
      waited++;
    end
    cluster.w_beats_since_hold = 0;
    cluster.mem_w_ready_percent = 100;
    cluster.mem_w_ready_hold_after = 5;
    network.inject(other_node(), 1'b1, burst_address(node_id, 16), 15, 5, 1, 0, 6'd21);
    waited = 0;
    while (cluster.w_beats_since_hold < 5 && waited < 4000) begin
      @(posedge aclk);
      waited++;
    end
    if (waited >= 4000) fail("the inbound write did not reach its fifth beat");
    aclk_cycles(10);
    ring.rewrite_node_id = 1'b0;
    assert_fabric_reset(20);
    partial_write.w_stop_after = -1;
    cluster.mem_w_ready_hold_after = -1;
    cluster.mem_w_ready_percent = 80;
    held_access(read, write);
    network.inject(other_node(), 1'b0, line_address(0), 1, 5, 1, 0, 6'd22);
    network.inject(other_node(), 1'b1, burst_address(0, 3), 2, 5, 1, 30, 6'd23);
    foreach (held[i]) cluster.wait_done(held[i], 5000, "reads outstanding at fresetn");
    cluster.wait_done(partial_write, 5000, "write cut by fresetn");
    if (partial_write.w_sent != 16) fail($sformatf("only %0d of 16 W beats were taken after fresetn", partial_write.w_sent));
    foreach (held[i]) if (held[i].took_normal) fail($sformatf("tag %0d returned old data after fresetn", held[i].tag));
    aclk_cycles(50);
    if (cluster.zero_strobe_beats == 0) fail("the manager write cut by fresetn was not finished with WSTRB zero beats");
    note($sformatf("case-5: %0d manager W beats finished with WSTRB zero", cluster.zero_strobe_beats));

    // NODE_ID comes late here, so the reset values are read before it.
    note("TEST DR-8 credits granted after fresetn; inbound requests sent as soon as they come");
    check_reset_values("after fresetn");
    configure();
    ring.rewrite_node_id = 1'b1;
    wait_link_credits("after fresetn");
    cluster.wait_done(read, 5000, "first read after fresetn");
    cluster.wait_done(write, 5000, "first write after fresetn");

    note("TEST DR-5 fresetn in random traffic");
    fork
      traffic(40, 30);
    join_none
    aclk_cycles(400);
    assert_fabric_reset(12);
    held_access(read, write);
    wait_link_credits("after the second fresetn");
    cluster.wait_done(read, 5000, "first read after the second fresetn");
    configure();
    settings_default();
    aclk_cycles(2000);

    // "NIU interfaces", Resets, fresetn alone: the receive depths are granted
    // when the joint reset ends on the fclk side, before any request can
    // leave, and a cluster reset after the grant does not take them back. So
    // aresetn soon after fresetn must find the response credits granted, and
    // its drain must end once the router answers the tags that were out.
    note("TEST aresetn soon after fresetn: the port's first cycle, a request on the link, its response due");
    for (int k = 0; k < 3; k++) begin
      drain($sformatf("before fresetn %0d of the aresetn window", k));
      assert_fabric_reset(8);
      settings_default();
      network.response_delay_min = 40;
      network.response_delay_max = 60;
      network.old_response_delay = 0;
      read = cluster.new_read(6'(50 + k), line_address(other_node()), 1);
      cluster.valid_gap_percent = 0;
      cluster.issue(read);
      wait_accepted(read, 3000, $sformatf("aresetn window %0d", k));
      if (k > 0) wait_sent(read, 3000, $sformatf("aresetn window %0d", k));
      if (k > 1) fclk_cycles(20);
      // the grant is one pulse a cycle: by the time a request has left, the
      // router must hold a VN1 credit for its response
      if (k > 0 && network.rx_credits_granted(1) == 0)
        fail($sformatf("aresetn window %0d: no VN1 credit granted when the request left", k));
      note($sformatf("aresetn window %0d: %0d VN0 and %0d VN1 credits granted when aresetn came", k,
                     network.rx_credits_granted(0), network.rx_credits_granted(1)));
      if (k > 1 && read.answered) fail("aresetn window 2: the response came before aresetn, the case tests nothing");
      assert_cluster_reset(6);
      settings_default();
      held_access(read, write);
      cluster.wait_done(read, 20000, $sformatf("first read after aresetn window %0d", k));
      cluster.wait_done(write, 20000, $sformatf("first write after aresetn window %0d", k));
      foreach (orphans[i])
        if (orphans[i].sent && !orphans[i].answered)
          fail($sformatf("aresetn window %0d: old tag %0d was not answered before the joint reset ended", k, orphans[i].tag));
      note($sformatf("aresetn window %0d: %0d old tags, joint reset ended at %0.3f ns", k, orphans.size(), joint_end_time));
      orphans.delete();
      wait_link_credits($sformatf("after aresetn window %0d", k));
      configure();
    end

    note("TEST NODE_ID written again after fresetn: ports, receive credits and packets wait for it");
    node_id_after_fabric_reset(1'b0);
    node_id_after_fabric_reset(1'b1);
    node_id_written_late();

    note("TEST STATUS after fresetn: three reads answered with SLVERR, 0x100 until NODE_ID is written, then 0");
    status_after_fabric_reset();

    note("TEST router credits from the second fclk edge after fresetn are all counted");
    drain("before the third fresetn");
    assert_fabric_reset(8);
    wait_link_credits("after the third fresetn");
    check_first_grant("credits from the second edge", 0);
    final_checks("reset_fabric");
  endtask

  // All three resets fall together, as at power-on, and each is released after
  // its own count of cycles of its own clock. A stopped fclk starts again just
  // after the resets fall, so its count runs from the restart.
  task automatic power_on_resets(int fclk_count, int aclk_count, int rclk_count);
    #(0.23);
    fresetn = 1'b0;
    aresetn = 1'b0;
    rresetn = 1'b0;
    clear_registers();
    if (fclk_hold) begin
      #(0.2);
      fclk_hold = 1'b0;
    end
    fork
      begin
        fclk_cycles(fclk_count);
        #(fclk_period * 0.43);
        fresetn = 1'b1;
      end
      begin
        aclk_cycles(aclk_count);
        #(aclk_period * 0.41);
        aresetn = 1'b1;
      end
      begin
        repeat (rclk_count) @(posedge rclk);
        #(rclk_period * 0.3);
        rresetn = 1'b1;
      end
    join
    fclk_cycles(20);
  endtask

  // reset values and closed ports until NODE_ID, then open with that node
  task automatic check_closed_until_node_id(string what, int node);
    transaction read;
    logic [31:0] status;
    int          polls;
    read = cluster.new_read(6'd27, line_address(node == 1 ? 2 : 1), 0);
    cluster.issue(read);
    ring.expect_register(REG_NODE_ID, 32'd0, what);
    ring.expect_register(REG_ROUTE_MODE, 32'd0, what);
    ring.expect_register(REG_CREDIT_LIMIT, 32'd8, what);
    ring.expect_register(REG_STATUS, 32'h100, what);
    fclk_cycles(300);
    if (read.accepted) fail($sformatf("%s: a read was accepted before NODE_ID was written", what));
    if (network.rx_credits_granted(0) + network.rx_credits_granted(1) != 0)
      fail($sformatf("%s: %0d VN0 and %0d VN1 receive credits granted before NODE_ID was written", what,
                     network.rx_credits_granted(0), network.rx_credits_granted(1)));

    network.strict_src_node = node;
    ring.write_register(REG_NODE_ID, 32'(node));
    cluster.wait_done(read, 3000, $sformatf("%s, read presented before NODE_ID", what));
    if (!read.sent || !read.took_normal) fail($sformatf("%s: the read presented before NODE_ID did not complete normally", what));
    wait_link_credits(what);
    status = 32'h100;
    for (polls = 0; polls < 5 && status[8]; polls++) ring.read_register(REG_STATUS, status);
    if (status !== 32'h000) fail($sformatf("%s: STATUS %h after NODE_ID %0d was written, expected 0", what, status, node));
    network.strict_src_node = -1;
  endtask

  // power-on with three reads outstanding
  task automatic power_on_with_reads();
    transaction reads[$];
    drain("before the power-on with reads out");
    ring.write_register(REG_CREDIT_LIMIT, 32'd63);
    network.hold_all_responses = 1'b1;
    for (int i = 0; i < 3; i++) begin
      reads.push_back(cluster.new_read(6'(24 + i), line_address(other_node()), 0));
      cluster.issue(reads[i]);
    end
    foreach (reads[i]) wait_sent(reads[i], 2000, "reads out at power-on");
    ring.expect_register(REG_STATUS, 32'h003, "three reads outstanding");

    ring.rewrite_node_id = 1'b0;
    node_gate_watch = 1'b1;
    power_on_resets(64, 50, 4);
    network.hold_all_responses = 1'b0;
    orphans.delete();
    check_closed_until_node_id("power-on with three reads out", 21);
    node_gate_watch = 1'b0;
    ring.rewrite_node_id = 1'b1;
    configure();
  endtask

  // power-on with a ring command held in the node
  // fclk is stopped so that niu_config cannot acknowledge, and the node keeps
  // a NODE_ID write of 5 raised until its own reset drops it, at its third
  // rclk edge. niu_config is out of reset by then and must not apply it. The
  // write is never answered, so it goes in as bare words.
  task automatic power_on_held_command();
    logic [31:0] command;
    drain("before the held ring command");
    ring.rewrite_node_id = 1'b0;
    ring.ignore_replies = 1'b1;
    @(negedge fclk);
    fclk_hold = 1'b1;
    repeat (2) @(posedge rclk);

    command = ring.command_word(0, RING_WRITE, REG_NODE_ID);
    ring.send_pair(command, 32'd5);
    while (!(ring_in_valid && ring_in_data == command)) @(posedge rclk);
    repeat (3) @(posedge rclk);

    node_gate_watch = 1'b1;
    power_on_resets(5, 5, 5);
    orphans.delete();
    ring.ignore_replies = 1'b0;
    check_closed_until_node_id("power-on with a NODE_ID write held in the ring node", 37);
    node_gate_watch = 1'b0;
    ring.rewrite_node_id = 1'b1;
    configure();
  endtask

  // rresetn alone
  task automatic test_reset_ring();
    logic [31:0] value;
    logic [31:0] command;
    logic [63:0] old_entry;
    logic [63:0] new_entry;
    transaction  probe;
    bring_up();
    settings_default();

    note("TEST rresetn during a group-entry write, traffic running");
    fork
      traffic(60, 40);
    join_none
    aclk_cycles(200);
    old_entry = group_value[1];
    new_entry = random_nodes(2);
    ring.write_register(REG_GROUP_BASE + 16'd2, new_entry[31:0]);
    ring.ignore_replies = 1'b1;
    command = ring.command_word(0, RING_WRITE, REG_GROUP_BASE + 16'd3);
    ring.send_pair(command, new_entry[63:32]);
    while (!(ring_in_valid && ring_in_data == command)) @(posedge rclk);
    #(rclk_period * 0.5);
    rresetn = 1'b0;
    repeat (6) @(posedge rclk);
    fork
      ring.write_register(REG_NODE_ID, 32'd9, 1'b1);
    join_none
    #(rclk_period * 0.3);
    rresetn = 1'b1;
    repeat (50) @(posedge rclk);
    if (ring.first_word_after_reset != ring.command_word(0, RING_WRITE, REG_NODE_ID))
      fail("the ring command held over rresetn was not the first word after it");
    ring.ignore_replies = 1'b0;
    group_changing[1] = 1'b1;
    group_value_next[1] = new_entry;
    probe = cluster.new_write(6'd2, burst_address(other_node(), 1), 0, 5, 1, 0, group_user(1));
    cluster.issue(probe);
    cluster.wait_done(probe, 5000, "multicast after rresetn");
    if (probe.sent) begin
      group_value[1] = probe.acks_expected == popcount64(new_entry) ? new_entry : old_entry;
    end
    group_changing[1] = 1'b0;
    ring.write_group(1, random_nodes(3));

    note("TEST rresetn just after a complete command, configuration kept");
    ring.ignore_replies = 1'b1;
    command = ring.command_word(0, RING_WRITE, REG_ROUTE_MODE);
    ring.send_pair(command, 32'd1);
    while (!(ring_in_valid && ring_in_data == command)) @(posedge rclk);
    repeat (2) @(posedge rclk);
    #(rclk_period * 0.2);
    rresetn = 1'b0;
    route_mode_previous = route_mode;
    route_mode = 2'd1;
    route_change_until = 1.0e12;
    repeat (5) @(posedge rclk);
    #(rclk_period * 0.3);
    rresetn = 1'b1;
    ring.read_register(REG_ROUTE_MODE, value);
    repeat (20) @(posedge rclk);
    ring.ignore_replies = 1'b0;
    if (value != 32'd1 && value != 32'd2) fail($sformatf("ROUTE_MODE reads %h after rresetn, expected 1 or 2", value));
    ring.write_register(REG_ROUTE_MODE, 32'd2);
    ring.expect_register(REG_NODE_ID, 32'd9, "after rresetn");
    ring.expect_register(REG_CREDIT_LIMIT, 32'd8, "after rresetn");

    note("TEST power-on, all three resets together: STATUS 0x100 with three reads out before, closed until NODE_ID");
    power_on_with_reads();

    note("TEST power-on with a NODE_ID write held in the ring node and fclk stopped: the write is dropped");
    power_on_held_command();
    traffic(20, 20);
    final_checks("reset_ring");
  endtask

  // ordering
  task automatic test_order();
    transaction  first;
    transaction  second;
    transaction  first_read;
    transaction  batch[$];
    logic [39:0] addr;
    int          node;
    int          source;
    flit_t       expected;
    bring_up();
    settings_default();

    note("TEST out-of-order responses from six nodes, returned in tag order");
    network.response_delay_min = 5;
    network.response_delay_max = 400;
    for (int i = 0; i < 30; i++) begin
      node = (i % 6) + 1;
      if (node == int'(node_id)) node = 7;
      if (i % 3 == 0) batch.push_back(cluster.new_write(6'(i % 4), burst_address(node, 4), random_range(0, 7)));
      else batch.push_back(cluster.new_read(6'(i % 4), line_address(node), i % 2));
      cluster.issue(batch[i]);
    end
    foreach (batch[i]) cluster.wait_done(batch[i], 20000, "out-of-order responses");
    settings_default();

    note("TEST DR-2 same-ID writes to one remote line, responses delivered out of order on VN1");
    for (int round = 0; round < 3; round++) begin
      node = other_node();
      addr = burst_address(node, 16);
      first = cluster.new_write(6'd5, addr, round == 0 ? 1 : 15, 5, 1, 30);
      second = cluster.new_write(6'd5, addr, round == 0 ? 1 : 15, 5, 1, 30);
      cluster.issue(first);
      wait_accepted(first, 2000, "first same-ID write");
      network.hold_tag = first.tag;
      cluster.issue(second);
      wait_answered(second, 5000, "second same-ID write");
      network.hold_tag = -1;
      cluster.wait_done(second, 5000, "same-ID writes");
      for (int k = 0; k < second.beats(); k++) begin
        logic [34:0] word;
        word = beat_word(addr, 2'd1, k);
        expected = apply_strobes(apply_strobes(memory_pattern(node, word), first.wdata[k], first.wstrb[k]), second.wdata[k],
                                 second.wstrb[k]);
        if (network.remote_read(node, word) !== expected)
          fail($sformatf("DR-2: beat %0d of the line in node %0d does not hold the second write", k, node));
      end
    end

    note("TEST DR-2 same-ID writes from one remote node to one cluster line");
    for (int round = 0; round < 3; round++) begin
      inbound_request pair[2];
      source = other_node();
      addr = burst_address(node_id, 8);
      cluster.mem_latency_min = 1;
      cluster.mem_latency_max = 40;
      network.inject(source, 1'b1, addr, 7, 5, 1, 40, 6'd9);
      network.inject(source, 1'b1, addr, 7, 5, 1, 40, 6'd9);
      pair[0] = network.rx_queue[0][network.rx_queue[0].size() - 2].req;
      pair[1] = network.rx_queue[0][network.rx_queue[0].size() - 1].req;
      drain("same-ID inbound writes");
      for (int k = 0; k < 8; k++) begin
        logic [34:0] word;
        word = beat_word(addr, 2'd1, k);
        expected = apply_strobes(apply_strobes(memory_pattern(int'(node_id), word), pair[0].beat_data[k],
                                               pair[0].beat_strobes[k]), pair[1].beat_data[k], pair[1].beat_strobes[k]);
        if (cluster.cluster_read(word) !== expected)
          fail($sformatf("DR-2: beat %0d of the cluster line does not hold the second write", k));
      end
    end

    note("TEST DR-15 unsupported bursts behind a same-ID read that waits");
    first_read = cluster.new_read(6'd7, line_address(other_node()), 1);
    cluster.issue(first_read);
    wait_accepted(first_read, 2000, "first read");
    network.hold_tag = first_read.tag;
    batch.delete();
    batch.push_back(cluster.new_read(6'd7, line_address(other_node()), 0, 5, 0));
    batch.push_back(cluster.new_write(6'd7, burst_address(other_node(), 4), 3, 5, 2));
    batch.push_back(cluster.new_read(6'd7, line_address(other_node()), 3));
    batch.push_back(cluster.new_read(6'd7, line_address(other_node()), 0));
    foreach (batch[i]) cluster.issue(batch[i]);
    aclk_cycles(300);
    foreach (batch[i]) if (batch[i].done) fail($sformatf("tag %0d answered before the read ahead of it", batch[i].tag));
    network.hold_tag = -1;
    foreach (batch[i]) cluster.wait_done(batch[i], 5000, "bursts behind the first read");

    note("TEST reads of accepted and refused lengths outstanding together, junk on the idle request channels");
    network.hold_all_responses = 1'b1;
    batch.delete();
    for (int i = 0; i < 24; i++) begin
      node = other_node();
      case (i % 6)
        0: batch.push_back(cluster.new_read(6'(i), line_address(node), 0));
        1: batch.push_back(cluster.new_read(6'(i), line_address(node), 1));
        2: batch.push_back(cluster.new_read(6'(i), line_address(node), random_range(2, 15)));
        3: batch.push_back(cluster.new_write(6'(i), burst_address(node, 8), random_range(1, 7)));
        4: batch.push_back(cluster.new_read(6'(i), line_address(node), random_range(16, 255)));
        default: batch.push_back(cluster.new_read(6'(i), line_address(node) | 40'h20, 1, 5, 2));
      endcase
      cluster.issue(batch[i]);
    end
    aclk_cycles(300);
    network.hold_all_responses = 1'b0;
    foreach (batch[i]) cluster.wait_done(batch[i], 10000, "reads of mixed lengths");
    settings_default();

    note("TEST DR-16 all 32 tags retire within one cycle of a slowed aclk");
    cluster.valid_gap_percent = 0;
    cluster.rready_percent = 100;
    network.hold_all_responses = 1'b1;
    network.response_delay_min = 1;
    network.response_delay_max = 3;
    batch.delete();
    for (int i = 0; i < 36; i++) begin
      batch.push_back(cluster.new_read(6'(i), line_address(other_node()), i % 2));
      cluster.issue(batch[i]);
    end
    for (int i = 0; i < 32; i++) wait_sent(batch[i], 5000, "all 32 tags");
    aclk_cycles(20);
    if (by_tag.num() != TAGS) fail($sformatf("%0d tags in use with 36 reads offered, expected 32", by_tag.num()));
    set_clocks(fclk_period, 150.0);
    network.hold_all_responses = 1'b0;
    for (int i = 0; i < 32; i++) wait_answered(batch[i], 5000, "all 32 tags");
    set_clocks(fclk_period, 1.0);
    foreach (batch[i]) cluster.wait_done(batch[i], 5000, "reads after the commit pointer wrapped");
    settings_default();
    note("TEST random traffic with responses from the network far out of order");
    network.response_delay_min = 1;
    network.response_delay_max = 300;
    mix_ids = 4;
    traffic(200, 150);
    settings_default();
    final_checks("order");
  endtask

  // multicast
  task automatic test_multicast();
    transaction  t;
    transaction  batch[$];
    logic [63:0] bits;
    logic [63:0] old_entry;
    logic [63:0] new_entry;
    int          bad_node;
    bring_up();
    settings_default();

    note("TEST DR-3 repeated multicasts to three nodes, one answers SLVERR");
    bits = random_nodes(3);
    bad_node = 0;
    for (int n = 0; n < NODES; n++) if (bits[n] && bad_node == 0) bad_node = n;
    network.node_code[bad_node] = RESP_SLVERR;
    for (int i = 0; i < 12; i++) begin
      batch.push_back(cluster.new_write(6'(i % 3), burst_address(other_node(), 2), i % 3, 5, 1, 20, bit_string_user(bits)));
      batch[i].lock = (i % 4 == 3);
      cluster.issue(batch[i]);
    end
    foreach (batch[i]) begin
      cluster.wait_done(batch[i], 20000, "multicasts with one SLVERR");
      if (batch[i].acks_seen != 3) fail($sformatf("multicast of tag %0d got %0d acknowledges", batch[i].tag, batch[i].acks_seen));
    end
    network.node_code[bad_node] = RESP_OKAY;
    batch.delete();
    for (int n = 0; n < NODES; n++) begin
      if (bits[n]) begin
        batch.push_back(cluster.new_read(6'd1, line_address(n), 0));
        cluster.issue(batch[batch.size() - 1]);
      end
    end
    foreach (batch[i]) cluster.wait_done(batch[i], 5000, "unicast after the multicasts");

    note("TEST DR-17 multicast between the two ring words of a group entry");
    old_entry = random_nodes(2);
    ring.write_group(5, old_entry);
    new_entry = random_nodes(3);
    ring.write_register(REG_GROUP_BASE + 16'd10, new_entry[31:0]);
    t = cluster.new_write(6'd2, burst_address(other_node(), 1), 0, 5, 1, 0, group_user(5));
    cluster.issue(t);
    cluster.wait_done(t, 5000, "multicast between the words");
    if (t.acks_expected != popcount64(old_entry)) fail("the multicast between the words did not use the whole old entry");
    ring.write_register(REG_GROUP_BASE + 16'd11, new_entry[63:32]);
    t = cluster.new_write(6'd2, burst_address(other_node(), 1), 0, 5, 1, 0, group_user(5));
    cluster.issue(t);
    cluster.wait_done(t, 5000, "multicast after the second word");
    if (t.acks_expected != popcount64(new_entry)) fail("the multicast after the second word did not use the new entry");
    ring.write_register(REG_GROUP_BASE + 16'd12, 32'h0000_00ff);
    t = cluster.new_write(6'd2, burst_address(other_node(), 1), 0, 5, 1, 0, group_user(6));
    cluster.issue(t);
    cluster.wait_done(t, 5000, "multicast to an entry with only its low word");

    note("TEST case-6 multicast with a zero bit string, a zero entry, an index past the table; the port keeps working");
    batch.delete();
    batch.push_back(cluster.new_write(6'd3, burst_address(other_node(), 2), 1, 5, 1, 0, bit_string_user(64'd0)));
    batch.push_back(cluster.new_write(6'd3, burst_address(other_node(), 1), 0, 5, 1, 0, group_user(3)));
    batch.push_back(cluster.new_write(6'd3, burst_address(other_node(), 1), 0, 5, 1, 0, group_user(31)));
    batch.push_back(cluster.new_write(6'd3, burst_address(other_node(), 1), 0, 5, 1, 0, group_user(group_entries)));
    batch.push_back(cluster.new_write(6'd3, burst_address(other_node(), 16), 15, 5, 1, 30, bit_string_user(64'd0)));
    batch.push_back(cluster.new_write(6'd3, burst_address(other_node(), 1), 0, 5, 1, 0, group_user(4)));
    batch.push_back(cluster.new_write(6'd3, burst_address(other_node(), 4), 3, 5, 1, 0));
    batch.push_back(cluster.new_write(6'd3, burst_address(other_node(), 2), 1, 5, 1, 0, bit_string_user(random_nodes(2))));
    batch.push_back(cluster.new_read(6'd3, line_address(other_node()), 1));
    ring.write_group(7, 64'd0);
    batch.push_back(cluster.new_write(6'd3, burst_address(other_node(), 1), 0, 5, 1, 0, group_user(7)));
    foreach (batch[i]) cluster.issue(batch[i]);
    foreach (batch[i]) cluster.wait_done(batch[i], 5000, "zero multicasts");
    for (int i = 0; i < 6; i++) if (batch[i].sent) fail($sformatf("refused multicast of tag %0d was sent", batch[i].tag));
    if (!batch[6].sent || !batch[7].sent || !batch[8].sent) fail("the port stopped after the refused multicasts");

    note("TEST DR-9 multicast by group index after aresetn, and to an unwritten entry");
    assert_cluster_reset(10);
    orphans.delete();
    batch.delete();
    batch.push_back(cluster.new_write(6'd4, burst_address(other_node(), 2), 1, 5, 1, 0, group_user(0)));
    batch.push_back(cluster.new_write(6'd4, burst_address(other_node(), 2), 1, 5, 1, 0, group_user(4)));
    foreach (batch[i]) cluster.issue(batch[i]);
    foreach (batch[i]) cluster.wait_done(batch[i], 5000, "multicast after aresetn");
    if (!batch[0].sent || batch[0].acks_seen != popcount64(group_value[0]))
      fail("the multicast by group index after aresetn did not reach its group");

    note("TEST multicast with strobe flits and with the NIU's own node in the bit string");
    batch.delete();
    batch.push_back(cluster.new_write(6'd6, burst_address(other_node(), 16), 15, 5, 1, 40, bit_string_user(random_nodes(5))));
    batch.push_back(cluster.new_write(6'd6, burst_address(other_node(), 3), 2, 5, 1, 40,
                                     bit_string_user(random_nodes(2, 1'b1))));
    batch.push_back(cluster.new_write(6'd6, burst_address(other_node(), 2), 1, 5, 1, 40, group_user(1)));
    foreach (batch[i]) cluster.issue(batch[i]);
    foreach (batch[i]) cluster.wait_done(batch[i], 10000, "multicast with strobes");

    note("TEST multicasts mixed into random traffic");
    mix_multicast = 30;
    traffic(60, 30);
    mix_multicast = 6;
    final_checks("multicast");
  endtask

  // A loopback request is answered by our own cluster, so holding the
  // manager port holds its response.
  function automatic void hold_destination(int node, bit hold);
    if (node == int'(node_id)) begin
      cluster.mem_ar_ready_percent = hold ? 0 : 80;
      cluster.mem_aw_ready_percent = hold ? 0 : 80;
    end else begin
      network.hold_node[node] = hold;
    end
  endfunction

  // CREDIT_LIMIT 1 at one destination
  task automatic limit_one_at(int node);
    transaction first;
    transaction second;
    hold_destination(node, 1'b1);
    first = cluster.new_read(6'(node), line_address(node), node % 2);
    cluster.issue(first);
    wait_sent(first, 2000, $sformatf("first request to node %0d", node));
    second = (node % 4 == 3) ? cluster.new_write(6'(node), burst_address(node, 2), 1)
                             : cluster.new_read(6'(node), line_address(node), 0);
    cluster.issue(second);
    fclk_cycles(150);
    if (second.sent)
      fail($sformatf("a second request to node %0d left while the first was outstanding with CREDIT_LIMIT 1", node));
    hold_destination(node, 1'b0);
    cluster.wait_done(first, 5000, $sformatf("first request to node %0d", node));
    cluster.wait_done(second, 5000, $sformatf("second request to node %0d", node));
  endtask

  // one request to each of 32 destinations with every response held
  task automatic one_each(int first_node);
    transaction batch[$];
    for (int n = first_node; n < first_node + 32; n++) hold_destination(n, 1'b1);
    for (int n = first_node; n < first_node + 32; n++) begin
      batch.push_back(cluster.new_read(6'(n), line_address(n), 0));
      cluster.issue(batch[batch.size() - 1]);
    end
    foreach (batch[i]) wait_sent(batch[i], 3000, $sformatf("request to node %0d at CREDIT_LIMIT 1", first_node + i));
    for (int n = first_node; n < first_node + 32; n++) hold_destination(n, 1'b0);
    foreach (batch[i]) cluster.wait_done(batch[i], 5000, "one request to each destination");
  endtask

  // A refused multicast carries its beats through the injection buffer but is
  // answered without the link, so the write behind it is taken in while the
  // long write still waits for router credits. Each round sends three bursts
  // with data, so the refused one alternates between two queue places.
  task automatic stalled_plans(int rounds);
    transaction stalled;
    transaction refused;
    transaction behind;
    for (int round = 0; round < rounds; round++) begin
      drain("before the link stall");
      cluster.valid_gap_percent = 0;
      cluster.w_gap_percent = 0;
      network.drain_percent[0] = 0;
      stalled = cluster.new_write(6'd10, burst_address(other_node(), 32), random_range(23, 31), 5, 1, 0);
      refused = cluster.new_write(6'd11, burst_address(other_node(), 8), random_range(0, 7), 5, 1, 30,
                                  round % 2 == 0 ? bit_string_user(64'd0) : group_user(group_entries));
      behind = cluster.new_write(6'd12, burst_address(other_node(), 12), round % 4 < 2 ? 3 : 11, 5, 1, 0);
      cluster.issue(stalled);
      cluster.issue(refused);
      cluster.issue(behind);
      fclk_cycles(400);
      if (stalled.sent) fail("the long write left while the router returned no VN0 credit");
      network.drain_percent[0] = 100;
      cluster.wait_done(stalled, 5000, "write stalled on the link");
      cluster.wait_done(refused, 5000, "refused multicast behind the stall");
      cluster.wait_done(behind, 5000, "write behind the refused multicast");
    end
    settings_default();
  endtask

  // At CREDIT_LIMIT 1 a second read to a node waits for the first one's
  // response. Responses from that node to its own tag and to a free tag must
  // not let it go.
  task automatic stray_responses();
    transaction first;
    transaction second;
    transaction later;
    int         node;
    int         free_tag;
    realtime    hold_end;
    node = other_node();
    network.hold_node[node] = 1'b1;
    first = cluster.new_read(6'd20, line_address(node), 0);
    cluster.issue(first);
    wait_sent(first, 2000, "first read to the held node");
    hold_end = $realtime + 1200.0;
    second = cluster.new_read(6'd21, line_address(node), 0);
    cluster.issue(second);
    wait_accepted(second, 2000, "second read to the held node");
    network.hold_behind(second, first);
    fclk_cycles(50);

    free_tag = (second.tag + 1) % TAGS;
    network.stray_response(node, second.tag, second.id, random_flit());
    network.stray_response(node, free_tag, 6'd22, random_flit());
    while ($realtime < hold_end) @(posedge fclk);
    if (second.sent) fail($sformatf("the second read to node %0d left while the first one's response was held", node));
    if (network.rx_queue[1].size() != 0 || network.rx_current[1] != null) fail("the stray responses were not taken from the link");

    network.hold_node[node] = 1'b0;
    cluster.wait_done(first, 5000, "first read to the held node");
    cluster.wait_done(second, 5000, "second read to the held node");
    later = cluster.new_read(6'd23, line_address(other_node()), 0);
    cluster.issue(later);
    cluster.wait_done(later, 5000, "read on the tag of the stray response");
    if (later.tag != free_tag) fail($sformatf("the read after the strays has tag %0d, expected %0d", later.tag, free_tag));
    network.hold_behind(null, null);
  endtask

  // end-to-end and link credits
  task automatic test_credits();
    transaction batch[$];
    transaction other;
    int         node;
    int         answered_before;
    bring_up();
    settings_default();

    // one fresetn for each edge of the first pulse: only the first edge's is lost
    note("TEST a router credit pulsed at the first fclk edge after fresetn is lost, one at the second or third is counted");
    for (int first_edge = 1; first_edge <= 3; first_edge++) begin
      network.first_credit_edge = first_edge;
      assert_fabric_reset(8);
      wait_link_credits($sformatf("after fresetn with the first pulse at edge %0d", first_edge));
      configure();
      check_first_grant($sformatf("first pulse at edge %0d", first_edge), first_edge == 1 ? 1 : 0);
    end

    note("TEST DR-4 a request waits for credit while responses leave");
    ring.write_register(REG_CREDIT_LIMIT, 32'd2);
    fclk_cycles(100);
    node = other_node();
    network.hold_node[node] = 1'b1;
    for (int i = 0; i < 3; i++) begin
      batch.push_back(cluster.new_read(6'(i), line_address(node), 1));
      cluster.issue(batch[i]);
    end
    other = cluster.new_read(6'd8, line_address(node == 1 ? 2 : 1), 0);
    cluster.issue(other);
    fclk_cycles(300);
    if (!batch[0].sent || !batch[1].sent) fail("the first two requests to the node did not leave");
    if (batch[2].sent) fail("a third request left with CREDIT_LIMIT 2");
    if (other.sent) fail("a later request overtook the one waiting for credit");
    answered_before = inbound_answered;
    for (int i = 0; i < 8; i++) random_inbound();
    fclk_cycles(2500);
    if (inbound_answered - answered_before < 8)
      fail($sformatf("only %0d of 8 inbound requests were answered while a request waited for credit",
                     inbound_answered - answered_before));
    if (batch[2].sent) fail("the waiting request left before a credit returned");
    network.hold_node[node] = 1'b0;
    foreach (batch[i]) cluster.wait_done(batch[i], 5000, "requests after the credit returned");
    cluster.wait_done(other, 5000, "request behind the waiting one");

    note("TEST CREDIT_LIMIT 0 stops every request");
    ring.write_register(REG_CREDIT_LIMIT, 32'd0);
    other = cluster.new_write(6'd9, burst_address(other_node(), 2), 1);
    cluster.issue(other);
    fclk_cycles(400);
    if (other.sent) fail("a request left with CREDIT_LIMIT 0");
    ring.write_register(REG_CREDIT_LIMIT, 32'd8);
    cluster.wait_done(other, 5000, "request after CREDIT_LIMIT returned to 8");

    note("TEST CREDIT_LIMIT 1 holds and releases each of the 64 destinations");
    ring.write_register(REG_CREDIT_LIMIT, 32'd1);
    fclk_cycles(100);
    for (int n = 0; n < NODES; n++) limit_one_at(n);

    note("TEST every destination count back at zero: one request to each leaves at CREDIT_LIMIT 1");
    one_each(0);
    one_each(32);

    note("TEST responses to a tag that is not outstanding are dropped and return no end-to-end credit");
    stray_responses();
    ring.write_register(REG_CREDIT_LIMIT, 32'd8);
    settings_default();

    note("TEST refused multicasts and writes queued on VN0 behind a write stalled by link credits");
    stalled_plans(6);

    note("TEST link credits exhausted and returned in both directions");
    network.drain_percent = '{0, 0};
    cluster.mem_aw_ready_percent = 0;
    cluster.mem_ar_ready_percent = 0;
    fork
      traffic(20, 20, 2);
    join_none
    fclk_cycles(1500);
    if (network.tx_occupancy[0] + network.tx_occupancy[1] != network.router_depth[0] + network.router_depth[1])
      note($sformatf("router holds %0d and %0d flits", network.tx_occupancy[0], network.tx_occupancy[1]));
    network.drain_percent = '{30, 30};
    cluster.mem_aw_ready_percent = 20;
    cluster.mem_ar_ready_percent = 20;
    fclk_cycles(1500);
    settings_default();
    traffic(200, 150);
    final_checks("credits");
  endtask

  // fclk and aclk at several ratios
  task automatic test_ratios();
    real fclk_list [6] = '{0.937, 0.937, 0.937, 0.937, 2.5, 1.6};
    real aclk_list [6] = '{1.0, 2.3, 3.7, 1.13, 1.0, 1.0};
    bring_up();
    settings_default();
    for (int i = 0; i < 6; i++) begin
      note($sformatf("TEST DR-13 fclk %0.3f ns and aclk %0.3f ns", fclk_list[i], aclk_list[i]));
      set_clocks(fclk_list[i], aclk_list[i]);
      if (i == 1 || i == 4) settings_fast();
      else settings_default();
      network.error_percent = 3;
      traffic(250, 150, 2);
      drain($sformatf("ratio %0d", i));
    end
    set_clocks(0.937, 1.0);
    final_checks("ratios");
  endtask

  // interleaved read data on the manager port
  task automatic test_interleave();
    transaction batch[$];
    bring_up();
    settings_default();
    note("TEST case-1 inbound two-beat reads from many sources, the cluster interleaves R between IDs");
    cluster.mem_interleave = 1'b1;
    cluster.mem_ar_ready_percent = 100;
    cluster.mem_latency_min = 10;
    cluster.mem_latency_max = 30;
    cluster.mem_r_gap_percent = 0;
    for (int i = 0; i < 40; i++) begin
      network.inject(other_node(), 1'b0, line_address(node_id) | (i % 3 == 0 ? 40'h20 : 40'h0), 1, 5, i % 3 == 0 ? 2 : 1,
                     0, 6'(i));
      if (i % 8 == 7) fclk_cycles(20);
    end
    for (int i = 0; i < 20; i++) begin
      batch.push_back(cluster.new_read(6'(i), line_address(other_node()), 1));
      cluster.issue(batch[i]);
    end
    drain("interleave");
    note($sformatf("case-1: %0d R beats on m_axi followed a beat of another burst", cluster.interleaved_beats));
    traffic(200, 150);
    final_checks("interleave");
  endtask

  // fresetn from 0 to 60 ns after the command word of a STATUS read or a
  // CREDIT_LIMIT write, held 4 to 12 fclk cycles
  task automatic fabric_reset_during_access(int index, ref int replies [string]);
    ring_request request;
    logic [31:0] command;
    bit          write;
    write = index % 2 == 1;
    request = ring_request::make(write ? RING_WRITE : RING_READ, write ? REG_CREDIT_LIMIT : REG_STATUS,
                                 write ? 32'd3 : 32'd0, 1'b0);
    command = ring.command_word(0, request.op, request.address);
    while (!(ring_in_valid && ring_in_data == command)) @(posedge rclk);

    #(0.75 * index);
    fresetn = 1'b0;
    clear_registers();
    fclk_cycles(4 + index % 9);
    #(fclk_period * 0.43);
    fresetn = 1'b1;

    while (!request.done) @(posedge rclk);
    if (write) replies[$sformatf("CREDIT_LIMIT write replied %0h", request.value)]++;
    else replies[$sformatf("STATUS read replied %0h", request.value)]++;
    ring.wait_rewrite($sformatf("fresetn %0d during a ring access", index));
  endtask

  // register ring during traffic
  task automatic test_ring();
    logic [31:0] value;
    transaction  probe;
    int          replies [string];
    bring_up();
    settings_default();

    note("TEST ring commands for other nodes are forwarded with one hop fewer");
    ring.forward(1, RING_WRITE, REG_NODE_ID, 32'd44);
    ring.forward(5, RING_READ, REG_ROUTE_MODE, 32'd0);
    ring.forward(63, RING_WRITE, REG_CREDIT_LIMIT, 32'd1);
    ring.forward_reply(REG_NODE_ID, 32'h1234_5678);
    ring.expect_register(REG_NODE_ID, 32'd9, "after forwarded commands");
    ring.expect_register(REG_CREDIT_LIMIT, 32'd8, "after forwarded commands");

    note("TEST register widths and unused addresses");
    ring.write_register(16'h0004, 32'h5555_5555);
    ring.expect_register(16'h0004, 32'd0, "unused address");
    ring.write_register(16'h0200, 32'h5555_5555);
    ring.expect_register(16'h0200, 32'd0, "unused address");
    ring.write_register(REG_CREDIT_LIMIT, 32'hffff_ff08);
    ring.write_register(REG_ROUTE_MODE, 32'hffff_fff2);
    ring.write_register(REG_NODE_ID, 32'hffff_ffc9);
    ring.expect_register(REG_GROUP_BASE + 16'd1, group_value[0][63:32], "group entry 0");
    ring.expect_register(REG_GROUP_BASE, group_value[0][31:0], "group entry 0");

    note("TEST STATUS counts outstanding tags");
    network.hold_all_responses = 1'b1;
    for (int i = 0; i < 5; i++) cluster.issue(cluster.new_read(6'(i), line_address(other_node()), 0));
    aclk_cycles(100);
    ring.expect_register(REG_STATUS, 32'd5, "five reads outstanding");
    network.hold_all_responses = 1'b0;
    drain("STATUS");

    note("TEST ROUTE_MODE, CREDIT_LIMIT and group entries rewritten during traffic");
    mix_multicast = 20;
    fork
      traffic(120, 80, 3);
      begin
        for (int i = 0; i < 6; i++) begin
          ring.write_register(REG_ROUTE_MODE, 32'(i % 4));
          ring.write_register(REG_CREDIT_LIMIT, 32'(i % 2 == 0 ? 3 : 8));
          ring.write_group(i % 3, random_nodes(random_range(1, 4)));
          ring.read_register(REG_STATUS, value);
          if (value[5:0] > 32) fail($sformatf("STATUS %h counts more than 32 tags", value));
          aclk_cycles(100);
        end
      end
    join
    mix_multicast = 6;
    drain("ring during traffic");

    // Every fresetn clears the configuration, so the ring writes NODE_ID again
    // after each and the rest is written once at the end.
    note("TEST fresetn during a register access, 80 points 0.75 ns apart: every reply fills one idle frame");
    for (int i = 0; i < 80; i++) fabric_reset_during_access(i, replies);
    foreach (replies[text]) note($sformatf("replies after fresetn: %0d %s", replies[text], text));
    wait_link_credits("after the fresetn sweep");
    configure();
    traffic(20, 20);
    drain("after the fresetn sweep");

    note("TEST NODE_ID changed while idle");
    ring.write_register(REG_NODE_ID, 32'd33);
    mix_loopback = 10;
    traffic(40, 30);
    mix_loopback = 3;
    final_checks("ring");
  endtask

  // seeded random mix
  task automatic test_random();
    bring_up();
    settings_default();
    cluster.w_early = 1'b1;
    network.error_percent = 4;
    cluster.mem_error_percent = 4;
    mix_unsupported = 8;
    mix_multicast = 10;
    mix_loopback = 8;
    mix_ids = 8;
    note("TEST random mix in both directions, random gaps and error responses");
    fork
      traffic(1500, 1000, 3);
      begin
        aclk_cycles(1500);
        ring.write_register(REG_ROUTE_MODE, 32'd3);
        ring.write_group(2, random_nodes(2));
      end
    join
    drain("random, first phase");

    note("TEST random mix back to back");
    settings_fast();
    cluster.w_early = 1'b1;
    network.error_percent = 4;
    traffic(1200, 800, 1);
    drain("random, second phase");

    note("TEST random mix against slow ports");
    settings_default();
    cluster.w_early = 1'b1;
    cluster.rready_percent = 25;
    cluster.bready_percent = 25;
    cluster.mem_ar_ready_percent = 30;
    cluster.mem_aw_ready_percent = 30;
    cluster.mem_w_ready_percent = 40;
    network.drain_percent = '{40, 40};
    network.rx_gap_percent = 50;
    mix_ids = 64;
    traffic(600, 400, 2);
    settings_default();
    final_checks("random");
  endtask

  // run selection
  initial begin
    int unsigned seed;
    real         period;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("period_ns=%f", period)) begin
      fclk_period = period;
      network.fclk_period = period;
    end
    seed = 32'h5eed_0000;
    foreach (test_name[i]) seed = seed * 31 + int'(test_name[i]);
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    $display("niu_tb: test %s seed %0d fclk %0.3f ns aclk %0.3f ns", test_name, seed, fclk_period, aclk_period);
    case (test_name)
      "workload":      begin watchdog_ns = 60000.0;  test_workload(); end
      "latency":       begin watchdog_ns = 20000.0;  test_latency(); end
      "reset_cluster": begin watchdog_ns = 60000.0;  test_reset_cluster(); end
      "reset_fabric":  begin watchdog_ns = 60000.0;  test_reset_fabric(); end
      "reset_ring":    begin watchdog_ns = 40000.0;  test_reset_ring(); end
      "order":         begin watchdog_ns = 100000.0;  test_order(); end
      "multicast":     begin watchdog_ns = 60000.0;  test_multicast(); end
      "credits":       begin watchdog_ns = 100000.0;  test_credits(); end
      "ratios":        begin watchdog_ns = 200000.0;  test_ratios(); end
      "interleave":    begin watchdog_ns = 80000.0;  test_interleave(); end
      "ring":          begin watchdog_ns = 60000.0;  test_ring(); end
      "random":        begin watchdog_ns = 200000.0;  test_random(); end
      "write_stream":  begin watchdog_ns = 40000.0;  test_write_stream(); end
      default:         fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
