# Modes, ports, macro, scan and crossings of the sign-off configuration (niu.toml)

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# port environment: a BUFx2 output stage of the neighbour and 10 fF of edge wiring
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan shift: the tester's budget on every port, against tclk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# the platform's register file, with our own model of its LEF pins
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# scan is stitched by our own database script after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after synthesis"

# lockup latches between clock domains in mixed chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latch where a scan chain changes clock domain"

# manager port IDs
[[allow]]
what = "constant_output"
names = ["m_axi_arid", "m_axi_awid"]
reason = "every inbound read goes out on ARID 0 and every inbound write on AWID 0, so the cluster keeps issue order per channel and never interleaves read data"

[[allow]]
what = "unread_input"
names = ["m_axi_bid", "m_axi_rid"]
reason = "responses come back on ID 0 in issue order, so the returned ID carries nothing"

# clock-domain crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["aresetn", "fresetn", "rresetn"]
reason = "each reset pin reaches only the first stages of its niu_reset_sync instances, two per pin (aresetn on aclk and fclk, fresetn on fclk and aclk, rresetn on rclk and fclk), whose two stages assert and release a reset on clock edges"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_engine.u_inject_buffer.write_gray", "u_engine.u_inject_buffer.write_done",
  "u_engine.u_inject_buffer.desc_write_gray", "u_engine.u_inject_buffer.desc_write_pointer",
  "u_engine.u_inject_buffer.read_gray", "u_engine.u_inject_buffer.desc_read_gray",
  "u_engine.u_inject_buffer.desc_read_pointer",
  "u_engine.u_eject_buffer.request_gray", "u_engine.u_eject_buffer.request_written",
  "u_engine.u_eject_buffer.inbound_gray", "u_engine.u_eject_buffer.inbound_pointer",
  "u_engine.u_eject_buffer.pop_gray", "u_engine.u_eject_buffer.pop_pointer",
  "u_engine.u_retire.commit_gray",
  "u_clocking.adapter_side", "u_clocking.engine_side",
  "u_ring_node.cfg_req", "u_engine.u_config.cfg_ack",
]
gated_by = ["u_clocking.a_joint_clear", "u_clocking.f_joint_clear"]
reason = "Gray pointers of the queues and descriptor FIFOs and the commit pointer (synthesis shares each top bit with its binary pointer, hence the binary names), the joint reset handshake and the ring toggles, each through niu_sync; the joint reset clears the pointer synchronizers with the pointers"

[[crossing]]
scheme = "qualified"
from = [
  "u_engine.u_inject_buffer.request_entry", "u_engine.u_inject_buffer.response_entry_write",
  "u_engine.u_inject_buffer.response_entry_tag", "u_engine.u_inject_buffer.response_entry_resp",
  "u_engine.u_inject_buffer.response_entry_flits", "u_engine.u_eject_buffer.inbound_entry",
  "u_engine.u_eject.tag_resp",
  "u_ring_node.cfg_addr", "u_ring_node.cfg_wdata", "u_ring_node.cfg_write",
  "u_engine.u_config.cfg_rdata",
]
reason = "descriptor FIFO words read only behind their synchronized write pointer, tag status read only once the synchronized commit pointer shows the tag committed, ring fields and read data held until their toggle is synchronized"
