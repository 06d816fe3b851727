// Four-state NIU runs, idle and the earliest power-on at a fast and a slow aclk and with a
// late fclk: no control output may be X or Z after reset
`timescale 1ns/1ps

module niu_xprop_tb;
  import niu_pkg::*;

  // Cycles count in periods of the slowest clock, so every clock gets at
  // least that many.
  localparam int RESET_CYCLES = 20;
  localparam int IDLE_CYCLES = 2000;
  localparam real SLOWEST_PERIOD = 10.0;

  // clocks: each case sets the periods and the time of each clock's first rising edge
  logic aclk = 1'b0;
  logic fclk = 1'b0;
  logic rclk = 1'b0;
  logic tclk = 1'b0;
  real aclk_period = 1.0;
  real fclk_period = 0.937;
  real rclk_period = 10.0;
  real aclk_first = 0.5;
  real fclk_first = 0.4685;
  real rclk_first = 5.0;
  bit clocks_set = 1'b0;

  initial begin
    wait (clocks_set);
    #(aclk_first);
    forever begin
      aclk = 1'b1;
      #(aclk_period / 2.0);
      aclk = 1'b0;
      #(aclk_period / 2.0);
    end
  end

  initial begin
    wait (clocks_set);
    #(fclk_first);
    forever begin
      fclk = 1'b1;
      #(fclk_period / 2.0);
      fclk = 1'b0;
      #(fclk_period / 2.0);
    end
  end

  initial begin
    wait (clocks_set);
    #(rclk_first);
    forever begin
      rclk = 1'b1;
      #(rclk_period / 2.0);
      rclk = 1'b0;
      #(rclk_period / 2.0);
    end
  end

  always #5.0 tclk = ~tclk;

  // power-on cases: when the three resets fall together and when each rises
  real reset_fall;
  real fresetn_rise;
  real aresetn_rise;
  real rresetn_rise;

  // inputs, unknown until driven
  logic aresetn, fresetn, rresetn;
  logic test_mode, scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SUB_ID_W-1:0] s_axi_awid, s_axi_arid;
  logic [ADDR_W-1:0] s_axi_awaddr, s_axi_araddr;
  logic [7:0] s_axi_awlen, s_axi_arlen;
  logic [2:0] s_axi_awsize, s_axi_arsize, s_axi_awprot, s_axi_arprot;
  logic [1:0] s_axi_awburst, s_axi_arburst;
  logic s_axi_awlock, s_axi_arlock;
  logic [3:0] s_axi_awcache, s_axi_arcache, s_axi_awqos, s_axi_arqos;
  logic [AWUSER_W-1:0] s_axi_awuser;
  logic s_axi_awvalid, s_axi_arvalid;
  logic [DATA_W-1:0] s_axi_wdata;
  logic [STRB_W-1:0] s_axi_wstrb;
  logic s_axi_wlast, s_axi_wvalid;
  logic s_axi_bready, s_axi_rready;
  logic m_axi_awready, m_axi_wready, m_axi_arready;
  logic [MGR_ID_W-1:0] m_axi_bid, m_axi_rid;
  logic [1:0] m_axi_bresp, m_axi_rresp;
  logic m_axi_bvalid, m_axi_rvalid, m_axi_rlast;
  logic [DATA_W-1:0] m_axi_rdata;
  logic [1:0] noc_tx_credit;
  logic [DATA_W-1:0] noc_rx_flit;
  logic noc_rx_valid, noc_rx_vn, noc_rx_head, noc_rx_tail;
  logic ring_in_valid;
  logic [RING_W-1:0] ring_in_data;

  // outputs
  logic [SCAN_CHAINS-1:0] scan_out;
  logic s_axi_awready, s_axi_wready, s_axi_arready;
  logic [SUB_ID_W-1:0] s_axi_bid, s_axi_rid;
  logic [1:0] s_axi_bresp, s_axi_rresp;
  logic s_axi_bvalid, s_axi_rvalid, s_axi_rlast;
  logic [DATA_W-1:0] s_axi_rdata;
  logic [MGR_ID_W-1:0] m_axi_awid, m_axi_arid;
  logic [ADDR_W-1:0] m_axi_awaddr, m_axi_araddr;
  logic [7:0] m_axi_awlen, m_axi_arlen;
  logic [2:0] m_axi_awsize, m_axi_arsize, m_axi_awprot, m_axi_arprot;
  logic [1:0] m_axi_awburst, m_axi_arburst;
  logic m_axi_awlock, m_axi_arlock;
  logic [3:0] m_axi_awcache, m_axi_arcache, m_axi_awqos, m_axi_arqos;
  logic m_axi_awvalid, m_axi_arvalid;
  logic [DATA_W-1:0] m_axi_wdata;
  logic [STRB_W-1:0] m_axi_wstrb;
  logic m_axi_wlast, m_axi_wvalid;
  logic m_axi_bready, m_axi_rready;
  logic [DATA_W-1:0] noc_tx_flit;
  logic noc_tx_valid, noc_tx_vn, noc_tx_head, noc_tx_tail;
  logic [1:0] noc_rx_credit;
  logic ring_out_valid;
  logic [RING_W-1:0] ring_out_data;

  niu dut (.*);

  logic checking = 1'b0;
  real released_at;
  int samples = 0;

  string case_name = "idle";

  initial begin
    void'($value$plusargs("case=%s", case_name));
    if (case_name == "idle") begin
      clocks_set = 1'b1;
      idle_case();
    end else if (case_name == "power_on") begin
      // fclk and aclk at their fastest, each reset held for exactly four cycles of its clock
      reset_fall = 0.1;
      fresetn_rise = reset_fall + 4 * fclk_period;
      aresetn_rise = reset_fall + 4 * aclk_period;
      rresetn_rise = reset_fall + 4 * rclk_period;
      clocks_set = 1'b1;
      power_on_case();
    end else if (case_name == "power_on_slow_aclk") begin
      // aclk at 250 MHz. Each reset rises just after the fourth rising edge of its own clock
      // that samples it low, so fclk leaves its reset long before aclk takes its own.
      aclk_period = 4.0;
      aclk_first = 4.15;
      fclk_first = 1.20;
      rclk_first = 5.09;
      reset_fall = 0.05;
      fresetn_rise = 4.41;
      aresetn_rise = 18.75;
      rresetn_rise = 37.64;
      clocks_set = 1'b1;
      power_on_case();
    end else if (case_name == "power_on_late_fclk") begin
      // fclk starts 20 ns after the resets fall, so aclk leaves its reset long before fclk
      // takes its own.
      fclk_first = 20.0;
      reset_fall = 0.1;
      aresetn_rise = reset_fall + 4 * aclk_period;
      fresetn_rise = 23.0;
      rresetn_rise = reset_fall + 4 * rclk_period;
      clocks_set = 1'b1;
      power_on_case();
    end else begin
      $display("FAIL xprop: no case named %s", case_name);
      $finish;
    end
  end

  // reset, then idle
  // Test controls and handshakes go to 0 as on a legal idle bus, and every
  // payload input stays X for the whole run.
  task automatic idle_case();
    // Resets move between clock edges, away from races with the synchronizers.
    #2.3;
    aresetn = 1'b0;
    fresetn = 1'b0;
    rresetn = 1'b0;
    #(RESET_CYCLES * SLOWEST_PERIOD);

    test_mode = 1'b0;
    scan_en = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    m_axi_awready = 1'b0;
    m_axi_wready = 1'b0;
    m_axi_arready = 1'b0;
    m_axi_bvalid = 1'b0;
    m_axi_rvalid = 1'b0;
    noc_tx_credit = '0;
    noc_rx_valid = 1'b0;
    ring_in_valid = 1'b0;
    #(RESET_CYCLES * SLOWEST_PERIOD);

    aresetn = 1'b1;
    fresetn = 1'b1;
    rresetn = 1'b1;
    released_at = $realtime;
    checking = 1'b1;
    #(IDLE_CYCLES * SLOWEST_PERIOD);

    $display("FIGURE xprop_idle_ns %0.1f", $realtime - released_at);
    $display("FIGURE xprop_samples %0d", samples);
    $display("PASS xprop");
    $finish;
  endtask

  // power-on cases
  localparam real POWER_ON_END = 1300.0;
  localparam int  REPLY_CYCLES = 60;
  localparam logic [31:0] TILE = 32'd12;

  task automatic fail_case(input string reason);
    $display("FAIL xprop: %s at %0.3f ns", reason, $realtime);
    $finish;
  endtask

  // ring controller: back-to-back two-word frames, idle between commands
  logic framing = 1'b0;
  logic second_word = 1'b0;
  logic command_waiting = 1'b0;
  logic command_in_frame = 1'b0;
  logic [RING_W-1:0] command_word;
  logic [RING_W-1:0] data_word;

  always @(posedge rclk) begin
    if (framing) begin
      ring_in_valid <= 1'b1;
      if (!second_word) begin
        command_in_frame = command_waiting;
        command_waiting = 1'b0;
        ring_in_data <= command_in_frame ? command_word : '0;
      end else begin
        ring_in_data <= command_in_frame ? data_word : '0;
      end
      second_word = !second_word;
    end
  end

  // replies on ring_out
  logic reply_next = 1'b0;
  logic reply_seen = 1'b0;
  logic [15:0] reply_address;
  logic [RING_W-1:0] reply_value;

  always @(posedge rclk) begin
    if (framing && ring_out_valid === 1'b1) begin
      if (reply_next) begin
        reply_value = ring_out_data;
        reply_seen = 1'b1;
        reply_next = 1'b0;
      end else if (ring_out_data[25:24] === 2'd3) begin
        reply_address = ring_out_data[15:0];
        reply_next = 1'b1;
      end
    end
  end

  task automatic ring_access(input string what, input logic [1:0] op, input logic [15:0] address,
                             input logic [RING_W-1:0] data, input logic [RING_W-1:0] expected);
    int waited;
    reply_seen = 1'b0;
    reply_next = 1'b0;
    command_word = {6'd0, op, 8'd0, address};
    data_word = data;
    command_waiting = 1'b1;
    waited = 0;
    while (!reply_seen && waited < REPLY_CYCLES) begin
      @(posedge rclk);
      waited++;
    end
    if (!reply_seen) fail_case($sformatf("power_on: no ring reply to %s", what));
    if (reply_address !== address)
      fail_case($sformatf("power_on: ring reply to %s for address %h", what, reply_address));
    if (reply_value !== expected)
      fail_case($sformatf("power_on: %s replied %h, expected %h", what, reply_value, expected));
    $display("NOTE power_on: %s replied %h at %0.3f ns", what, reply_value, $realtime);
  endtask

  // ports closed until NODE_ID is written, then open
  // ARREADY and AWREADY are the sign: an idle open port holds both at 1.
  logic closed_watch = 1'b0;
  logic open_watch = 1'b0;
  int credit_pulses [2] = '{0, 0};

  always @(posedge aclk) begin
    if (closed_watch && (s_axi_arready !== 1'b0 || s_axi_awready !== 1'b0))
      fail_case($sformatf("power_on: ARREADY %b AWREADY %b before NODE_ID was written", s_axi_arready, s_axi_awready));
    if (open_watch && (s_axi_arready !== 1'b1 || s_axi_awready !== 1'b1))
      fail_case($sformatf("power_on: ARREADY %b AWREADY %b after NODE_ID was written, the block did not open",
                          s_axi_arready, s_axi_awready));
  end

  always @(posedge fclk) begin
    if (checking && noc_rx_credit[0] === 1'b1) credit_pulses[0]++;
    if (checking && noc_rx_credit[1] === 1'b1) credit_pulses[1]++;
    if (closed_watch && noc_rx_credit !== 2'b00)
      fail_case($sformatf("power_on: noc_rx_credit %b before NODE_ID was written", noc_rx_credit));
  end

  // The earliest power-on: controls and handshakes at 0 from time 0, the three
  // resets falling together just after it and each released as soon as four
  // edges of its own clock have sampled it low, the first ring word at the
  // fourth rclk edge after rresetn.
  task automatic power_on_case();
    test_mode = 1'b0;
    scan_en = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    m_axi_awready = 1'b0;
    m_axi_wready = 1'b0;
    m_axi_arready = 1'b0;
    m_axi_bvalid = 1'b0;
    m_axi_rvalid = 1'b0;
    noc_tx_credit = '0;
    noc_rx_valid = 1'b0;
    ring_in_valid = 1'b0;

    #(reset_fall);
    aresetn = 1'b0;
    fresetn = 1'b0;
    rresetn = 1'b0;
    fork
      #(fresetn_rise - reset_fall) fresetn = 1'b1;
      #(aresetn_rise - reset_fall) aresetn = 1'b1;
      #(rresetn_rise - reset_fall) rresetn = 1'b1;
    join
    released_at = $realtime;
    checking = 1'b1;
    closed_watch = 1'b1;

    repeat (2) @(posedge rclk);
    framing = 1'b1;
    ring_access("the STATUS read before NODE_ID", 2'd2, 16'h0003, '0, 32'h0000_0100);

    closed_watch = 1'b0;
    ring_access("the NODE_ID write", 2'd1, 16'h0000, TILE, TILE);
    ring_access("the STATUS read after NODE_ID", 2'd2, 16'h0003, '0, 32'h0000_0000);
    open_watch = 1'b1;

    #(POWER_ON_END - $realtime);
    if (credit_pulses[0] != RX_VN0_DEPTH || credit_pulses[1] != RX_VN1_DEPTH)
      fail_case($sformatf("power_on: %0d VN0 and %0d VN1 receive credits granted after NODE_ID, expected %0d and %0d",
                          credit_pulses[0], credit_pulses[1], RX_VN0_DEPTH, RX_VN1_DEPTH));
    $display("FIGURE xprop_power_on_ns %0.1f", $realtime - released_at);
    $display("FIGURE xprop_power_on_samples %0d", samples);
    $display("PASS xprop");
    $finish;
  endtask

  // control outputs at every sampled edge
  task automatic sample(input string clock_name);
    string unknown;
    unknown = "";
    if ((^s_axi_awready) === 1'bx) unknown = "s_axi_awready";
    else if ((^s_axi_wready) === 1'bx) unknown = "s_axi_wready";
    else if ((^s_axi_arready) === 1'bx) unknown = "s_axi_arready";
    else if ((^s_axi_bvalid) === 1'bx) unknown = "s_axi_bvalid";
    else if ((^s_axi_rvalid) === 1'bx) unknown = "s_axi_rvalid";
    else if ((^s_axi_rlast) === 1'bx) unknown = "s_axi_rlast";
    else if ((^m_axi_awvalid) === 1'bx) unknown = "m_axi_awvalid";
    else if ((^m_axi_wvalid) === 1'bx) unknown = "m_axi_wvalid";
    else if ((^m_axi_wlast) === 1'bx) unknown = "m_axi_wlast";
    else if ((^m_axi_arvalid) === 1'bx) unknown = "m_axi_arvalid";
    else if ((^m_axi_bready) === 1'bx) unknown = "m_axi_bready";
    else if ((^m_axi_rready) === 1'bx) unknown = "m_axi_rready";
    else if ((^noc_tx_valid) === 1'bx) unknown = "noc_tx_valid";
    else if ((^noc_tx_head) === 1'bx) unknown = "noc_tx_head";
    else if ((^noc_tx_tail) === 1'bx) unknown = "noc_tx_tail";
    else if ((^noc_tx_vn) === 1'bx) unknown = "noc_tx_vn";
    else if ((^noc_rx_credit) === 1'bx) unknown = "noc_rx_credit";
    else if ((^ring_out_valid) === 1'bx) unknown = "ring_out_valid";
    else if ((^scan_out) === 1'bx) unknown = "scan_out";
    samples++;
    if (unknown != "") begin
      $display("FAIL xprop: %s is X or Z at %0.3f ns, %0.3f ns after reset, on a rising %s edge",
               unknown, $realtime, $realtime - released_at, clock_name);
      $finish;
    end
  endtask

  always @(posedge aclk) if (checking) sample("aclk");
  always @(posedge fclk) if (checking) sample("fclk");
  always @(posedge rclk) if (checking) sample("rclk");

endmodule
