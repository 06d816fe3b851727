// Clock roots, domain resets and the joint reset of the structures that span aclk and fclk.
// Each tree root takes tclk in test mode, and each domain reset is released through its own
// synchronizer. For the joint reset, one small state machine per domain shows its phase to
// the other through niu_sync. A side stops, drains if the other side's reset caused the stop,
// clears its half of every joint structure once both are drained, and resumes only after the
// other side has cleared too. The fclk side clears only once NODE_ID has been written since
// the engine reset, so after fresetn both ports stay closed and no receive credit is granted
// until then. rresetn is also sampled on fclk, for niu_config, which applies no ring command
// while the ring node has not yet been through its reset. Each side also samples the other
// side's reset pin, and stays at STOP while that pin is low, so that at power-on it never
// reads the other side's phase before that side has taken its reset.
module niu_clocking (
  input  logic aclk,
  input  logic aresetn,
  input  logic fclk,
  input  logic fresetn,
  input  logic rclk,
  input  logic rresetn,
  input  logic tclk,
  input  logic test_mode,

  output logic aclk_root,
  output logic fclk_root,
  output logic rclk_root,
  output logic adapter_reset,
  output logic engine_reset,
  output logic ring_reset,
  output logic f_ring_reset,

  output logic a_stop,
  output logic a_fabric_reset_seen,
  output logic a_joint_clear,
  input  logic a_drained,

  output logic f_stop,
  output logic f_cluster_reset_seen,
  output logic f_joint_clear,
  input  logic f_drained,
  input  logic f_node_id_set
);

  // clock roots
  niu_clock_mux u_aclk_mux (
    .clk_func  (aclk),
    .clk_test  (tclk),
    .test_mode (test_mode),
    .clk_out   (aclk_root)
  );

  niu_clock_mux u_fclk_mux (
    .clk_func  (fclk),
    .clk_test  (tclk),
    .test_mode (test_mode),
    .clk_out   (fclk_root)
  );

  niu_clock_mux u_rclk_mux (
    .clk_func  (rclk),
    .clk_test  (tclk),
    .test_mode (test_mode),
    .clk_out   (rclk_root)
  );

  // domain resets
  niu_reset_sync u_adapter_reset_sync (
    .clk       (aclk_root),
    .rst_n_in  (aresetn),
    .test_mode (test_mode),
    .reset     (adapter_reset)
  );

  niu_reset_sync u_engine_reset_sync (
    .clk       (fclk_root),
    .rst_n_in  (fresetn),
    .test_mode (test_mode),
    .reset     (engine_reset)
  );

  niu_reset_sync u_ring_reset_sync (
    .clk       (rclk_root),
    .rst_n_in  (rresetn),
    .test_mode (test_mode),
    .reset     (ring_reset)
  );

  // rresetn on fclk. At power-on it rises two fclk edges after rresetn falls, long before
  // the ring node takes its reset at its third rclk edge, and it falls two fclk edges after
  // rresetn rises, while the ring node is still held in reset.
  niu_reset_sync u_ring_pin_sync (
    .clk       (fclk_root),
    .rst_n_in  (rresetn),
    .test_mode (test_mode),
    .reset     (f_ring_reset)
  );

  // aresetn on fclk and fresetn on aclk. At power-on a side can leave its reset before the
  // other side, on a slower clock, has taken its own at its third edge. Every reset pin is
  // held low for at least four edges of its own clock, so the other side has taken its reset
  // before its pin rises, and a side that waits at STOP until the other's pin has been seen
  // high reads a phase that the other side's reset has set. Outside power-on the wait only
  // delays this side's step from STOP while the other side is still in reset.
  logic f_cluster_pin_reset;
  logic a_fabric_pin_reset;

  niu_reset_sync u_cluster_pin_sync (
    .clk       (fclk_root),
    .rst_n_in  (aresetn),
    .test_mode (test_mode),
    .reset     (f_cluster_pin_reset)
  );

  niu_reset_sync u_fabric_pin_sync (
    .clk       (aclk_root),
    .rst_n_in  (fresetn),
    .test_mode (test_mode),
    .reset     (a_fabric_pin_reset)
  );

  // Joint reset phases, in the order a side steps through them. Neighbors differ in
  // one bit, so the other domain samples either the old phase or the new one.
  typedef enum logic [1:0] {
    PHASE_RUN     = 2'b00,
    PHASE_STOP    = 2'b01,
    PHASE_DRAINED = 2'b11,
    PHASE_CLEARED = 2'b10
  } phase_t;

  typedef struct packed {
    phase_t phase;
    logic   stop;
    logic   seen;         // stopped by the other side's reset, so this side drains
    logic   seen_before;  // seen was already high in the previous cycle
    logic   clear;
  } side_t;

  // STOP with stop high, seen, seen_before and clear low
  localparam side_t SIDE_RESET = {PHASE_STOP, 1'b1, 1'b0, 1'b0, 1'b0};

  // Each side steps RUN, STOP, DRAINED, CLEARED and back to RUN, and its own reset puts it
  // back at STOP. A side leaves STOP only while the other shows STOP or DRAINED, clears only
  // while the other shows DRAINED or CLEARED, and leaves CLEARED only once the other shows
  // CLEARED or RUN. A side at CLEARED that finds the other back at STOP goes to RUN with its
  // stop held, and from there joins the new round or, if the other has cleared after all,
  // ends. Every pair of phases thus leaves one side a move at any clock ratio, and the only
  // open waits are for drained, which the units raise by themselves, and on the fclk side for
  // ready, which the ring's NODE_ID write raises.
  function automatic side_t advance(side_t now, phase_t other, logic drained, logic ready);
    side_t next;
    logic  other_stopped;

    next             = now;
    next.seen_before = now.seen;
    other_stopped    = (other == PHASE_STOP) || (other == PHASE_DRAINED);

    case (now.phase)
      // With stop still high this side is rejoining, and the other may turn out to have
      // merged its restart into the round that just cleared.
      PHASE_RUN: begin
        if (other_stopped) begin
          next.phase = PHASE_STOP;
          next.stop  = 1'b1;
          next.seen  = 1'b1;
        end else if (now.stop) begin
          next.stop  = 1'b0;
          next.seen  = 1'b0;
        end
      end

      // The unit's drained is taken only after it has had a full cycle to react to seen.
      PHASE_STOP: begin
        if (other_stopped && (!now.seen || (drained && now.seen_before))) begin
          next.phase = PHASE_DRAINED;
        end
      end

      // Clear for one cycle, then show CLEARED, so that the other side never sees
      // CLEARED ahead of this side's cleared pointers.
      PHASE_DRAINED: begin
        if (now.clear) begin
          next.phase = PHASE_CLEARED;
          next.clear = 1'b0;
        end else if ((other == PHASE_DRAINED || other == PHASE_CLEARED) && ready) begin
          next.clear = 1'b1;
        end
      end

      PHASE_CLEARED: begin
        if (other == PHASE_CLEARED || other == PHASE_RUN) begin
          next.phase = PHASE_RUN;
          next.stop  = 1'b0;
          next.seen  = 1'b0;
        end else if (other == PHASE_STOP) begin
          next.phase = PHASE_RUN;
          next.seen  = 1'b1;
        end
      end
    endcase

    return next;
  endfunction

  side_t      adapter_side;
  side_t      engine_side;
  logic [1:0] engine_phase_seen;
  logic [1:0] adapter_phase_seen;

  // aclk side
  // Each phase synchronizer is cleared with its own side's reset, so a restarted side acts
  // only on phases sampled after that reset.
  niu_sync #(
    .WIDTH (2)
  ) u_engine_phase_sync (
    .clk   (aclk_root),
    .reset (adapter_reset),
    .d     (engine_side.phase),
    .q     (engine_phase_seen)
  );

  always_ff @(posedge aclk_root) begin
    if (adapter_reset) begin
      adapter_side <= SIDE_RESET;
    end else if (!(a_fabric_pin_reset && adapter_side.phase == PHASE_STOP)) begin
      adapter_side <= advance(adapter_side, phase_t'(engine_phase_seen), a_drained, 1'b1);
    end
  end

  assign a_stop              = adapter_side.stop;
  assign a_fabric_reset_seen = adapter_side.seen;
  assign a_joint_clear       = adapter_side.clear;

  // fclk side
  niu_sync #(
    .WIDTH (2)
  ) u_adapter_phase_sync (
    .clk   (fclk_root),
    .reset (engine_reset),
    .d     (adapter_side.phase),
    .q     (adapter_phase_seen)
  );

  always_ff @(posedge fclk_root) begin
    if (engine_reset) begin
      engine_side <= SIDE_RESET;
    end else if (!(f_cluster_pin_reset && engine_side.phase == PHASE_STOP)) begin
      engine_side <= advance(engine_side, phase_t'(adapter_phase_seen), f_drained, f_node_id_set);
    end
  end

  assign f_stop               = engine_side.stop;
  assign f_cluster_reset_seen = engine_side.seen;
  assign f_joint_clear        = engine_side.clear;

endmodule
