// Packet engine, the network-facing half on fclk together with both buffers.
// The injection side builds headers from the cluster's descriptors and sends
// them with their data, and the ejection side lands responses in tag slots that
// retire in order and hands inbound requests to the cluster. After a cluster
// reset the engine finishes the packet on the link, answers the inbound requests
// that the cluster lost and waits for every outstanding tag before it raises
// drained.
module niu_engine
  import niu_pkg::*;
#(
  parameter int GROUP_TABLE_DEPTH = 16
) (
  input  logic                  fclk,
  input  logic                  aclk,
  input  logic                  test_mode,

  // joint reset
  input  logic                  reset,
  input  logic                  ring_reset,
  input  logic                  stop,
  input  logic                  cluster_reset_seen,
  input  logic                  joint_clear,
  output logic                  drained,
  output logic                  node_id_set,
  input  logic                  a_joint_clear,
  input  logic                  a_stop,

  // router link
  output logic [DATA_W-1:0]     noc_tx_flit,
  output logic                  noc_tx_valid,
  output logic                  noc_tx_vn,
  output logic                  noc_tx_head,
  output logic                  noc_tx_tail,
  input  logic [1:0]            noc_tx_credit,
  input  logic [DATA_W-1:0]     noc_rx_flit,
  input  logic                  noc_rx_valid,
  input  logic                  noc_rx_vn,
  input  logic                  noc_rx_head,
  input  logic                  noc_rx_tail,
  output logic [1:0]            noc_rx_credit,

  // injection buffer, aclk
  input  logic                  inj_wr_valid,
  input  logic                  inj_wr_vn,
  input  logic [DATA_W-1:0]     inj_wr_data,
  output logic [1:0]            inj_wr_space,
  input  logic                  inj_desc_valid,
  input  logic                  inj_desc_vn,
  input  out_desc_t             inj_desc,
  output logic [1:0]            inj_desc_space,

  // ejection buffer, aclk
  input  logic                  ej_rd_en,
  input  logic [BUF_ADDR_W-1:0] ej_rd_addr,
  output logic [DATA_W-1:0]     ej_rd_data,
  output logic [5:0]            commit_count,
  output logic [2*TAGS-1:0]     tag_resp,
  output logic                  ib_desc_valid,
  output in_desc_t              ib_desc,
  input  logic                  ib_desc_pop,
  output logic [5:0]            rq_count,
  output logic [BUF_ADDR_W-1:0] rq_head_addr,
  input  logic                  rq_pop,

  // register ring node
  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [15:0]           cfg_addr,
  input  logic [RING_W-1:0]     cfg_wdata,
  output logic                  cfg_ack,
  output logic [RING_W-1:0]     cfg_rdata
);

  // configuration
  logic [NODE_W-1:0] node_id;
  logic [1:0]        route_mode;
  logic [5:0]        credit_limit;
  logic              group_write;
  logic [4:0]        group_index;
  logic [NODES-1:0]  group_bits;
  logic [NODES-1:0]  group_read_bits;
  logic [4:0]        lookup_index;
  logic [NODES-1:0]  lookup_bits;
  logic              lookup_valid;

  // injection
  logic                  read_enable;
  logic [BUF_ADDR_W-1:0] read_address;
  logic [DATA_W-1:0]     read_data;
  logic [1:0]            slot_free;
  logic [1:0][6:0]       write_count;
  logic [1:0]            desc_pop;
  logic                  request_valid;
  out_desc_t             request_desc;
  logic                  response_valid;
  logic                  response_write;
  logic [TAG_W-1:0]      response_entry;
  logic [1:0]            response_resp;
  logic [5:0]            response_flits;
  logic [1:0]            plan_push;
  logic [1:0][6:0]       plan_end;
  logic [1:0][2:0]       plan_strobes;
  logic [1:0][5:0]       plan_data;
  logic [1:0]            plan_skip;
  logic [1:0]            plan_ready;
  logic [1:0]            header_valid;
  header_t               request_header;
  header_t               response_header;
  logic [1:0][5:0]       header_flits;
  logic [1:0]            header_take;
  logic                  inject_idle;
  logic                  packetizer_quiet;

  // credits and tags
  logic [NODES-1:0] below;
  logic             take;
  logic [NODES-1:0] take_mask;
  logic             credit_return;
  logic [NODE_W-1:0] credit_node;
  logic             event_valid;
  logic [TAG_W-1:0] event_tag;
  logic             event_done;
  logic [1:0]       event_resp;
  logic [6:0]       event_count;
  logic [TAGS-1:0]  outstanding;
  logic             done_valid;
  logic [TAG_W-1:0] done_tag;
  logic [5:0]       commit_gray;
  logic [5:0]       outstanding_count;
  logic             settled;

  // inbound table
  logic              entry_alloc;
  logic [NODE_W-1:0] entry_node;
  logic [TAG_W-1:0]  entry_tag;
  logic [5:0]        entry_id;
  logic              entry_write;
  logic [TAG_W-1:0]  entry_free;
  logic              entry_released;
  logic [TAG_W-1:0]  lookup_entry;
  logic [NODE_W-1:0] lookup_node;
  logic [TAG_W-1:0]  lookup_tag;
  logic [5:0]        lookup_id;
  logic              answer_valid;
  logic [TAG_W-1:0]  answer_entry;
  logic              orphan_valid;
  logic [NODE_W-1:0] orphan_node;
  logic [TAG_W-1:0]  orphan_tag;
  logic [5:0]        orphan_id;
  logic              orphan_write;
  logic [TAG_W-1:0]  orphan_entry;

  // ejection
  logic                  buffer_write;
  logic [BUF_ADDR_W-1:0] buffer_address;
  logic [DATA_W-1:0]     buffer_data;
  logic                  request_push;
  logic [4:0]            request_slot;
  logic [5:0]            request_held;
  logic [5:0]            request_freed;
  logic                  inbound_push;
  in_desc_t              inbound_desc;

  niu_config #(
    .GROUP_TABLE_DEPTH (GROUP_TABLE_DEPTH)
  ) u_config (
    .fclk              (fclk),
    .reset             (reset),
    .ring_reset        (ring_reset),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .node_id           (node_id),
    .node_id_set       (node_id_set),
    .route_mode        (route_mode),
    .credit_limit      (credit_limit),
    .outstanding_count (outstanding_count),
    .stop              (stop),
    .group_write       (group_write),
    .group_index       (group_index),
    .group_bits        (group_bits),
    .group_read_bits   (group_read_bits)
  );

  niu_group_table #(
    .DEPTH        (GROUP_TABLE_DEPTH)
  ) u_group_table (
    .fclk         (fclk),
    .reset        (reset),
    .index        (group_index),
    .write        (group_write),
    .write_bits   (group_bits),
    .read_bits    (group_read_bits),
    .lookup_index (lookup_index),
    .lookup_bits  (lookup_bits),
    .lookup_valid (lookup_valid)
  );

  niu_inject_buffer u_inject_buffer (
    .aclk           (aclk),
    .a_joint_clear  (a_joint_clear),
    .a_stop         (a_stop),
    .inj_wr_valid   (inj_wr_valid),
    .inj_wr_vn      (inj_wr_vn),
    .inj_wr_data    (inj_wr_data),
    .inj_wr_space   (inj_wr_space),
    .inj_desc_valid (inj_desc_valid),
    .inj_desc_vn    (inj_desc_vn),
    .inj_desc       (inj_desc),
    .inj_desc_space (inj_desc_space),
    .fclk           (fclk),
    .joint_clear    (joint_clear),
    .stop           (stop),
    .test_mode      (test_mode),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .slot_free      (slot_free),
    .write_count    (write_count),
    .desc_pop       (desc_pop),
    .request_valid  (request_valid),
    .request_desc   (request_desc),
    .response_valid (response_valid),
    .response_write (response_write),
    .response_entry (response_entry),
    .response_resp  (response_resp),
    .response_flits (response_flits)
  );

  niu_packetizer u_packetizer (
    .fclk            (fclk),
    .reset           (reset),
    .joint_clear     (joint_clear),
    .stop            (stop),
    .request_valid   (request_valid),
    .request_desc    (request_desc),
    .response_valid  (response_valid),
    .response_write  (response_write),
    .response_entry  (response_entry),
    .response_resp   (response_resp),
    .response_flits  (response_flits),
    .desc_pop        (desc_pop),
    .write_count     (write_count),
    .node_id         (node_id),
    .route_mode      (route_mode),
    .group_index     (lookup_index),
    .group_bits      (lookup_bits),
    .group_valid     (lookup_valid),
    .below           (below),
    .take            (take),
    .take_mask       (take_mask),
    .lookup_entry    (lookup_entry),
    .lookup_node     (lookup_node),
    .lookup_tag      (lookup_tag),
    .lookup_id       (lookup_id),
    .answer_valid    (answer_valid),
    .answer_entry    (answer_entry),
    .orphan_valid    (orphan_valid),
    .orphan_node     (orphan_node),
    .orphan_tag      (orphan_tag),
    .orphan_id       (orphan_id),
    .orphan_write    (orphan_write),
    .orphan_entry    (orphan_entry),
    .plan_push       (plan_push),
    .plan_end        (plan_end),
    .plan_strobes    (plan_strobes),
    .plan_data       (plan_data),
    .plan_skip       (plan_skip),
    .plan_ready      (plan_ready),
    .header_valid    (header_valid),
    .request_header  (request_header),
    .response_header (response_header),
    .header_flits    (header_flits),
    .header_take     (header_take),
    .event_valid     (event_valid),
    .event_tag       (event_tag),
    .event_done      (event_done),
    .event_resp      (event_resp),
    .event_count     (event_count),
    .quiet           (packetizer_quiet)
  );

  niu_inject u_inject (
    .fclk            (fclk),
    .reset           (reset),
    .joint_clear     (joint_clear),
    .header_valid    (header_valid),
    .request_header  (request_header),
    .response_header (response_header),
    .header_flits    (header_flits),
    .header_take     (header_take),
    .plan_push       (plan_push),
    .plan_end        (plan_end),
    .plan_strobes    (plan_strobes),
    .plan_data       (plan_data),
    .plan_skip       (plan_skip),
    .plan_ready      (plan_ready),
    .write_count     (write_count),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .slot_free       (slot_free),
    .noc_tx_flit     (noc_tx_flit),
    .noc_tx_valid    (noc_tx_valid),
    .noc_tx_vn       (noc_tx_vn),
    .noc_tx_head     (noc_tx_head),
    .noc_tx_tail     (noc_tx_tail),
    .noc_tx_credit   (noc_tx_credit),
    .idle            (inject_idle)
  );

  niu_credits u_credits (
    .fclk      (fclk),
    .reset     (reset),
    .limit     (credit_limit),
    .take      (take),
    .take_mask (take_mask),
    .give      (credit_return),
    .give_node (credit_node),
    .below     (below)
  );

  niu_eject u_eject (
    .fclk           (fclk),
    .reset          (reset),
    .joint_clear    (joint_clear),
    .stop           (stop),
    .noc_rx_flit    (noc_rx_flit),
    .noc_rx_valid   (noc_rx_valid),
    .noc_rx_vn      (noc_rx_vn),
    .noc_rx_head    (noc_rx_head),
    .noc_rx_tail    (noc_rx_tail),
    .noc_rx_credit  (noc_rx_credit),
    .buffer_write   (buffer_write),
    .buffer_address (buffer_address),
    .buffer_data    (buffer_data),
    .request_push   (request_push),
    .request_slot   (request_slot),
    .request_held   (request_held),
    .request_freed  (request_freed),
    .inbound_push   (inbound_push),
    .inbound_desc   (inbound_desc),
    .entry_alloc    (entry_alloc),
    .entry_node     (entry_node),
    .entry_tag      (entry_tag),
    .entry_id       (entry_id),
    .entry_write    (entry_write),
    .entry_free     (entry_free),
    .entry_released (entry_released),
    .outstanding    (outstanding),
    .done_valid     (done_valid),
    .done_tag       (done_tag),
    .event_valid    (event_valid),
    .event_tag      (event_tag),
    .event_done     (event_done),
    .event_resp     (event_resp),
    .event_count    (event_count),
    .tag_resp       (tag_resp),
    .credit_return  (credit_return),
    .credit_node    (credit_node)
  );

  niu_inbound_table u_inbound_table (
    .fclk         (fclk),
    .reset        (reset),
    .stop         (stop),
    .alloc        (entry_alloc),
    .alloc_node   (entry_node),
    .alloc_tag    (entry_tag),
    .alloc_id     (entry_id),
    .alloc_write  (entry_write),
    .free_entry   (entry_free),
    .lookup_entry (lookup_entry),
    .lookup_node  (lookup_node),
    .lookup_tag   (lookup_tag),
    .lookup_id    (lookup_id),
    .answer_valid (answer_valid),
    .answer_entry (answer_entry),
    .orphan_valid (orphan_valid),
    .orphan_node  (orphan_node),
    .orphan_tag   (orphan_tag),
    .orphan_id    (orphan_id),
    .orphan_write (orphan_write),
    .orphan_entry (orphan_entry),
    .released     (entry_released)
  );

  niu_retire u_retire (
    .fclk              (fclk),
    .reset             (reset),
    .joint_clear       (joint_clear),
    .stop              (stop),
    .open_valid        (event_valid),
    .open_tag          (event_tag),
    .open_done         (event_done),
    .done_valid        (done_valid),
    .done_tag          (done_tag),
    .outstanding       (outstanding),
    .commit_gray       (commit_gray),
    .outstanding_count (outstanding_count),
    .settled           (settled)
  );

  niu_eject_buffer u_eject_buffer (
    .fclk           (fclk),
    .joint_clear    (joint_clear),
    .stop           (stop),
    .test_mode      (test_mode),
    .buffer_write   (buffer_write),
    .buffer_address (buffer_address),
    .buffer_data    (buffer_data),
    .request_push   (request_push),
    .request_slot   (request_slot),
    .request_held   (request_held),
    .request_freed  (request_freed),
    .inbound_push   (inbound_push),
    .inbound_desc   (inbound_desc),
    .commit_gray    (commit_gray),
    .aclk           (aclk),
    .a_joint_clear  (a_joint_clear),
    .a_stop         (a_stop),
    .ej_rd_en       (ej_rd_en),
    .ej_rd_addr     (ej_rd_addr),
    .ej_rd_data     (ej_rd_data),
    .commit_count   (commit_count),
    .ib_desc_valid  (ib_desc_valid),
    .ib_desc        (ib_desc),
    .ib_desc_pop    (ib_desc_pop),
    .rq_count       (rq_count),
    .rq_head_addr   (rq_head_addr),
    .rq_pop         (rq_pop)
  );

  // drain after a cluster reset
  logic fresh;

  always_ff @(posedge fclk) begin
    if (reset) begin
      fresh   <= 1'b1;
      drained <= 1'b1;
    end else begin
      fresh   <= fresh && stop;
      drained <= fresh
                 || (stop && cluster_reset_seen && inject_idle && packetizer_quiet && settled);
    end
  end

endmodule
