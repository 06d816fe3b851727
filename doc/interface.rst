==============
NIU interfaces
==============

The NIU has two AXI4 ports on aclk toward the cluster, one router link on fclk
toward the mesh router, a register ring node on rclk, and scan. This document
gives what is seen at each of them: signals, packet formats, registers, the
order in which requests take effect, and what each reset does. It is written so
that a testbench can be built from it alone. Field layouts are also in
``rtl/niu_pkg.sv``.

Ports
=====

Clocks, resets and test
-----------------------

========== ===== ====== ====================================================
port       dir   clock  meaning
========== ===== ====== ====================================================
aclk       in           AXI clock, up to 1,000 MHz (cluster DVFS)
aresetn    in    async  cluster reset, active low
fclk       in           fabric clock, 1,067 MHz (0.937 ns)
fresetn    in    async  fabric reset, active low, asserted at every tile
rclk       in           register ring clock, 100 MHz
rresetn    in    async  ring reset, active low
tclk       in           scan clock, 100 MHz
test_mode  in    static 1 in scan: tclk drives all trees, resets come from the pins
scan_en    in    tclk   1 while shifting
scan_in    in    tclk   16 chain inputs
scan_out   out   tclk   16 chain outputs (0 until chains are stitched)
========== ===== ====== ====================================================

The three functional clocks are asynchronous to each other. Each reset pin can
change at any time, and the NIU asserts and releases the domain reset on edges
of the domain's clock ("Resets"). A reset must be held for at least four
cycles of its own clock.

Subordinate port (``s_axi_``, aclk)
-----------------------------------

AXI4 with 6-bit IDs, 40-bit addresses and 256-bit data. Signals: AW (``awid``,
``awaddr``, ``awlen``, ``awsize``, ``awburst``, ``awlock``, ``awcache``,
``awprot``, ``awqos``, ``awuser[65:0]``, ``awvalid``, ``awready``), W
(``wdata``, ``wstrb[31:0]``, ``wlast``, ``wvalid``, ``wready``), B (``bid``,
``bresp``, ``bvalid``, ``bready``), AR (as AW without ``aruser``), R (``rid``,
``rdata``, ``rresp``, ``rlast``, ``rvalid``, ``rready``). AxREGION is not
implemented.

``awuser`` selects multicast:

========== ==============================================================
bits       meaning
========== ==============================================================
65         1: multicast write
64         1: bits 4:0 are a group-table index; 0: bits 63:0 are the
           destination bit string (bit n is node n)
63:0       bit string, or index in 4:0 with 63:5 ignored
========== ==============================================================

Manager port (``m_axi_``, aclk)
-------------------------------

AXI4 with 5-bit IDs and the same widths, without user signals. Every inbound
read is issued with ARID 0 and every inbound write with AWID 0, so the cluster
returns read data and write responses in issue order and never interleaves read
data. ``m_axi_arlock`` and ``awlock`` carry the requester's lock bit.

Router link (``noc_tx_``, ``noc_rx_``, fclk)
--------------------------------------------

============== === =========================================================
port           dir meaning
============== === =========================================================
noc_tx_flit    out 256-bit flit
noc_tx_valid   out a flit is sent this cycle
noc_tx_vn      out virtual network: 0 requests, 1 responses
noc_tx_head    out first flit of a packet
noc_tx_tail    out last flit of a packet (a one-flit packet has both)
noc_tx_credit  in  one-cycle pulse per VN: the router has freed one flit place
noc_rx_flit    in  256-bit flit
noc_rx_valid   in  a flit arrives this cycle
noc_rx_vn      in  virtual network
noc_rx_head    in  first flit of a packet
noc_rx_tail    in  last flit of a packet
noc_rx_credit  out one-cycle pulse per VN: the NIU has freed one flit place
============== === =========================================================

All link outputs come straight from registers and all link inputs go straight
into registers. Flits of one packet are sent on consecutive valid cycles of one
VN, but flits of the other VN may come between them. The sender keeps one
credit count per VN, starts at zero after its own reset, and sends a flit only
while that count is above zero. Neither side presets credits. After reset each
receiver grants its depth as pulses once it can accept, and the NIU grants 32
flits on VN0 and 8 flits on VN1.

Edges after fresetn are counted from the rising fclk edge at which the NIU's
reset synchronizer captures its release, which is the first. The synchronizer
holds the engine through the first two edges. A ``noc_tx_credit`` pulse is
counted when it is sampled at the second edge or any later one. A pulse
sampled at the first edge is lost, and the NIU works with one credit fewer on
that VN until the next fresetn. The register that samples the port is not
cleared by the engine reset, so a pulse that it takes at the second edge
enters the count at the third, the first edge out of reset. While the engine
is held, only the count reads that register, and the count and the flag that
allows a send stay cleared through the first two edges.

The router must therefore drive no credit pulse before the cycle that ends at
the NIU's second edge. It can send its first pulse in the cycle that ends at
the third edge counted from its own capture of the release. Because fresetn
is asynchronous to fclk, the router's synchronizer can capture the release
one edge before or after the NIU's, and that pulse is then sampled at the
NIU's second, third or fourth edge, each of which is counted. For example, a
router that grants 16 credits per VN as pulses sampled at edges 2 to 17
leaves the NIU with all 16, while pulses sampled at edges 1 to 16 leave it
with 15.

Register ring (``ring_in_``, ``ring_out_``, rclk)
-------------------------------------------------

================ === =============================================
port             dir meaning
================ === =============================================
ring_in_valid    in  a word arrives
ring_in_data     in  32-bit word
ring_out_valid   out a word leaves, one rclk cycle after it arrived
ring_out_data    out 32-bit word
================ === =============================================

Packets
=======

A packet is a header flit, then for a write request zero to four strobe flits,
then data flits. Data flit k of a write carries beat k. Data flit k of a read
response carries beat k of the burst.

================ ================= ====== ===========================================
packet           VN                flits  contents
================ ================= ====== ===========================================
read request     0                 1      header
write request    0                 1+S+N  header, S strobe flits, N data flits (N = beats)
read response    1                 1+N    header, N data flits if OKAY or EXOKAY; header only on an error
write response   1                 1      header
================ ================= ====== ===========================================

Header flit
-----------

========= ============ ==================================================
bits      field        meaning
========= ============ ==================================================
5:0       dest_node    destination node (unused by the router for multicast)
11:6      src_node     sender's node ID
16:12     tag          requester's ordering tag; a response returns it
22:17     axi_id       requester's AXI ID
25:23     pkt_type     0 read request, 1 write request, 2 read response, 3 write response
27:26     route_mode   router's routing mode: 0 for every request, the ROUTE_MODE register for responses
28        multicast    the router delivers the packet to every node in dest_bits
30:29     resp         response code of a response
38:31     len          AxLEN of the request
41:39     size         AxSIZE
43:42     burst        AxBURST
44        lock         AxLOCK
48:45     cache        AxCACHE
51:49     prot         AxPROT
55:52     qos          AxQOS
95:56     addr         40-bit address
159:96    strobes      write of one or two beats: beat 0 in 127:96, beat 1 in 159:128; else all ones
223:160   dest_bits    multicast destination bit string
226:224   strobe_flits strobe flits that follow the header
232:227   data_flits   data flits that follow
255:233   reserved     0
========= ============ ==================================================

A write of one beat has all ones in bits 159:128. A write of one or two beats
carries its strobes in the header and has no strobe flits, and neither has a
longer write in which every byte strobe is set. Any other write has one strobe
flit for each group of up to eight beats. Strobe flit g holds the strobes of
beats 8g to 8g+7, beat 8g+j in bits 32j+31:32j, and zero for beats past the end
of the burst. Response headers carry the responder's node in src_node, the
requester's node in dest_node, the requester's tag and ID, the response code,
route_mode and data_flits; their other fields are zero.

Address map
-----------

The destination node of a request is ``addr[39:34]``: each node owns 16 GB of
the 1 TB space. A request to the NIU's own node is sent to the router like any
other.

Subordinate port behaviour
==========================

Accepted bursts
---------------

============================================================= ==========
request                                                       outcome
============================================================= ==========
read, ARLEN 0, any ARSIZE, INCR or WRAP                       sent
read, ARLEN 1, ARSIZE 5, INCR with araddr[5] = 0, or WRAP     sent (one 64-byte line)
write, AWLEN 0, any AWSIZE, INCR or WRAP                      sent
write, AWLEN 1 to 31, AWSIZE 5, INCR, not crossing 4 KB       sent
write as above, multicast with a nonzero bit string           sent once, the router copies it
anything else (FIXED, narrow or longer bursts, WRAP writes
longer than one beat, longer reads)                           SLVERR, nothing sent
multicast with a zero bit string, a group index at or above
GROUP_TABLE_DEPTH, or an unwritten or zero group entry        SLVERR, nothing sent
============================================================= ==========

An unsupported write has its W beats accepted and discarded through WLAST
before its SLVERR. A refused read returns ARLEN+1 beats of zero data with
SLVERR.

Tags and response order
-----------------------

Every accepted AR and AW, supported or not, takes the next of 32 ordering tags,
in the order in which the port accepted them (AR before AW when both are
accepted in one cycle). R and B are returned in tag order, across both
channels and all IDs, so responses of one ID are in order and so are responses
of different IDs. At most 32 transactions are outstanding; AWREADY and ARREADY
stay low while all tags are in use. A tag is reused only after its response has
been accepted at the port (RREADY with RLAST, or BREADY).

A read response with an error code carries no data, and the R channel gives
ARLEN+1 beats of zero data with that code. A multicast write completes when
every destination has answered, and its BRESP is the OR of their codes. On the
manager side, a read response packet carries the code of its first R beat with
an error, else EXOKAY if every beat has EXOKAY, else OKAY. For example, a
two-beat read answered SLVERR then DECERR gives SLVERR.

End-to-end credits
------------------

For each of the 64 destinations the NIU counts the requests outstanding there.
A request is sent only while that count is below the CREDIT_LIMIT register, for
every destination that it addresses. Each arriving response to an outstanding
tag, every multicast acknowledge included, lowers its sender's count by one
when its head flit arrives. A response to a tag that is not outstanding is
dropped and changes no count. A request that waits for credit stays at the head
of the request queue and holds up later requests, but never a response. It
leaves in the cycle after the credit that it needs returns, or later. Reads
enter the request queue in AR order and writes in AW order, a write once its
last W beat has arrived, and the two are taken in turn, so a request can
overtake an older one of the other class.

Manager port behaviour
======================

Inbound requests are issued in arrival order, reads on ARID 0 and writes on
AWID 0. A write's W beats follow its AW, with the strobes of its header or
strobe flits. The response (R beats or B) is turned into a response packet to
the requester's node with its tag and ID. R data of an error response is not
sent. Each inbound request is put on its channel only after the one before it,
so a waiting AW holds up later reads and a waiting AR holds up later writes.
The responses come back on independent channels, so a read may complete
before an earlier write from another node, and the reverse.

Ordering at the ports
=====================

Two or more requests can meet on one line or one resource. The outcomes are:

============================================== =========================================================
case                                           outcome
============================================== =========================================================
two writes to one line from two sources        both complete; the order is free, the line holds either
same-ID writes from one source to one line     applied in issue order: one route, one AWID
a read and a write to one line, one source     order free unless the source waits for the first response
read and write to one line, two sources        order free
same ID on s_axi                               responses in issue order (all responses are in tag order)
same ID on m_axi                               one ID per channel, so issue order per channel
tag reuse                                      only after the response is accepted at the port
a credit returns while a request waits         the request leaves in a later cycle
a ring write of a group entry and a lookup     the lookup sees the whole old or the whole new entry
============================================== =========================================================

Registers
=========

Registers are on fclk and are written and read over the ring. Word addresses:

========== ============== ===== ======= =====================================
address    name           bits  reset   meaning
========== ============== ===== ======= =====================================
0x0000     NODE_ID        5:0   0       this node's ID
0x0001     ROUTE_MODE     1:0   0       routing mode for responses
0x0002     CREDIT_LIMIT   5:0   8       requests outstanding per destination (0 stops all)
0x0003     STATUS         ro    \-      5:0 outstanding tags, 8 joint reset in progress
0x0100+2i  GROUP_LO[i]    31:0  0       bits 31:0 of group entry i, held
0x0101+2i  GROUP_HI[i]    31:0  0       bits 63:32; writing it writes the entry whole and marks it valid
========== ============== ===== ======= =====================================

The group table has GROUP_TABLE_DEPTH entries. The block is built with 8
(indices 0 to 7), the value set from the first synthesis; an index of 8 or more
is answered with SLVERR.

Registers are cleared only by fresetn. After a fresetn, and at power-on, the
block stays closed until NODE_ID has been written, even with the value that it
already holds: the ports accept nothing and no receive credit is granted, so
every packet carries the tile's own node. A tag counts in STATUS from when its
request header leaves until it retires. fresetn clears the count, since the
adapter answers every outstanding transaction after it, so STATUS reads 0x100
from a fresetn or power-on until NODE_ID is written and the joint reset ends,
and then 0x000. Reads of unused addresses return 0 and
writes to them are ignored. A LO write only loads the holding register, which
all entries share. A HI
write writes the entry whole, the holding register as its low half, and marks
it valid, so a lookup between the two writes sees the previous entry. Reads of
GROUP_LO and GROUP_HI return the halves of the entry as written, not the
holding register.

Ring protocol
-------------

A command is two consecutive valid words: a command word and a data word.

======= =========== ===================================================
bits    field       meaning
======= =========== ===================================================
31:26   hops        nodes still to pass
25:24   op          1 write, 2 read, 3 reply
23:16   reserved    0
15:0    reg_addr    register word address
======= =========== ===================================================

The controller keeps the ring framed. It sends a frame every two rclk cycles,
either a command or an idle frame of two valid zero words. Its first word
reaches ring_in at the fourth rising rclk edge after rresetn is released at the
pin, or later, because a node whose synchronizer captures the release one edge
late takes no word before that edge. A node that misses the first word frames
from the next one and stays out of step until the next rresetn. A node that receives a command with hops above
zero forwards it with hops lowered by one. A node that receives a write or read
with hops equal to zero takes it and puts an idle frame in its place. Once the
register has been written or read on fclk, the node sends a reply (op 3, hops
63, the same address, and as data word the value read or, for a write, the data
word masked to the register's bits) in the next idle frame. A write reply
carries the whole word for GROUP_LO and GROUP_HI, the register's value for
STATUS and 0 for an unused address. For example, writing 0xffffffff to NODE_ID
is answered with 0x0000003f. Replies and idle frames are forwarded unchanged.
The ring controller keeps one command outstanding at a time and waits for its
reply.

Latency and throughput
======================

Latency is counted without contention, with aclk at 1.000 ns and fclk at
0.937 ns, at any phase between them.

- Request: from the edge at which AR (or the last W beat, for a write of one
  beat) is accepted at the west pins to the edge at which the head flit is
  valid at the east pins, at most 4 aclk plus 6 fclk cycles (9.622 ns).
- Response: from the edge at which the last flit of a response is valid at the
  east pins to the edge at which the first R beat is valid at the west pins, at
  most 5 fclk plus 6 aclk cycles (10.685 ns).

Throughput is one flit per fclk cycle on the link in each direction, and one
beat per aclk cycle in each direction on the two AXI ports together. The
workload that measures it runs traffic in both directions at once. The figures
count over these windows:

- inject_flits_per_kcycle and eject_flits_per_kcycle: flits that pass the east
  pins per 1000 fclk cycles, with the link window's traffic (below) offered
  faster than the link can carry it, over 2000 fclk cycles after the first
  1000.
- axi_in_beats_per_kcycle (s_axi W and m_axi R) and axi_out_beats_per_kcycle
  (s_axi R and m_axi W): beats per 1000 aclk cycles with thirty-two-beat writes
  in both directions, over 2000 aclk cycles after the first 1000.

Thirty-two-beat writes need 34 flits (31.86 ns) per 32 beats, which the link
carries, so the AXI ports set the second pair of figures.

In the link window the cluster sends eight-beat writes, and the network sends
eight-beat writes to the NIU, each followed by a two-beat read of the cluster's
memory. Headers never pass the aclk side of the buffers, so only data flits
count against the one beat per ns that the AXI side moves each way (s_axi W
and m_axi R out, m_axi W and s_axi R in). The packets are:

================================ ========= ===== =================
packet                           direction flits beats on aclk
================================ ========= ===== =================
write request from the cluster   out, VN0  9     8 (s_axi W)
write response to it             in, VN1   1     0
write request from the network   in, VN0   9     8 (m_axi W)
write response to it             out, VN1  1     0
read request from the network    in, VN0   1     0
read response to it              out, VN1  3     2 (m_axi R)
================================ ========= ===== =================

The inbound beats are the network's write beats alone, so the AXI side lets
the network send one write and one read every 8 ns (0.125 of each per ns). Out
of the NIU the read data takes 0.25 beats per ns, which leaves 0.75 for s_axi W,
or 0.094 cluster writes per ns. The offered load is then 9 x 0.094 + (1 + 3) x
0.125 = 1.344 flits per ns outbound and (9 + 1) x 0.125 + 0.094 = 1.344 flits
per ns inbound. The link carries 1.067 flits per ns at 0.937 ns and 1.2 at
0.833 ns, so it is offered 26% and 12% more than it can carry.

With the link full, 1000 fclk cycles carry about 70 cluster writes and 93
network writes with their reads at any period (9 x 70 + 4 x 93 flits out and
10 x 93 + 70 flits in). That needs 746 beats out and 744 beats in, 0.9 beats
per ns at 0.833 ns, so the AXI ports keep up and a packet always waits for the
link at both ends. The figures therefore reach 1000 only if the NIU sends and
takes a flit in every fclk cycle. An idle cycle per packet would bring
inject_flits_per_kcycle down to about 770.

The cluster sends no reads in this window. A read request is a one-flit VN0
packet, and the packetizer holds each request until its header has left, so it
starts a VN0 header at most every third fclk cycle. Reads from the cluster
would leave the link idle in the other two unless VN1 happened to have a flit.
The network sends one read per write, which keeps responses to 37% of the
outbound link. The sender alternates between VNs that both have a flit, so
VN1 gets at least half of the link and its responses do not queue. With more
reads per write they would, and the inbound requests that they answer would
hold VN0 credits and slow the inbound link.

Resets
======

Each reset clears its own domain. A two-flop synchronizer on the domain's own
clock samples the pin, so the reset is asserted and released on clock edges.
The domain's registers take the assertion at the third rising edge after the
pin falls, or at the fourth when the synchronizer captures it one edge late,
and its outputs change from that edge: ``s_axi_*`` and ``m_axi_*`` for aresetn,
``noc_tx_*`` and ``noc_rx_credit`` for fresetn, ``ring_out_*`` for rresetn.

Every structure that spans aclk and fclk (the
buffers' pointer pairs, the descriptor FIFOs, the tag ring of allocate and
free pointers, retire head and commit pointer) is cleared by a joint reset. The
joint reset first stops both sides: shared pointers are held and changes seen
through their synchronizers are ignored. Each side then drains as below and
reports that it is drained. Only then are the shared pointers cleared (at once
if both resets are asserted), and the joint reset ends when both resets are
released and both sides have seen the clear. The subordinate and manager ports
accept and issue nothing after the edge at which the adapter stops until the
joint reset ends (AWREADY, WREADY and ARREADY low, except as below). For
aresetn that is the edge at which the adapter's reset takes effect. For
fresetn it is the third aclk edge after the engine's reset takes effect, or
the fourth when the adapter's synchronizer captures the engine's stop one
edge late.

After fresetn falls, the adapter therefore stops at most three fclk and three
aclk periods later (5.811 ns with fclk at 0.937 ns and aclk at 1.000 ns). A
synchronizer captures a change one edge late only when its first edge comes
right after the change, so a late capture adds nothing to that time. The
subordinate port can still accept AR or AW for up to 6 aclk cycles after
fresetn is asserted (up to the sixth rising aclk edge), and answers them with
SLVERR. The manager port can likewise raise ARVALID or AWVALID for a new request,
or WVALID for a beat with its own data and strobes, at any aclk edge up to the
sixth, and the transfer completes once the cluster is ready, at the seventh
edge or later. After that the manager port sends only the remaining W beats of
writes already issued, with WSTRB zero. The bound of 6 holds while aclk is no
faster than fclk. With fclk at 0.937 ns it falls to 5 once the aclk period
reaches 1.41 ns (one and a half fclk periods), and to 4 once it reaches
2.81 ns (three).

aresetn alone
  The adapter is cleared. The engine finishes the packet that is on the link,
  discards everything else in the injection buffer, and answers every inbound
  request not yet answered with an SLVERR response. The VN0 receiver keeps
  running: each request that arrives is answered with SLVERR, its flits are
  discarded and their credits returned. The engine waits until every tag that
  was outstanding at the reset has been answered, that is until each has its
  done bit (the retire head does not move while stopped); those responses are
  dropped, and their link and end-to-end credits returned. Configuration and link credits are kept, and no
  receive credit is granted again.

fresetn alone
  The engine, its configuration and its link state are cleared; the router and
  every other tile are reset with it, so no packet is in flight. The adapter
  answers every outstanding subordinate transaction with SLVERR, in tag order.
  An accepted write whose W beats have not all arrived first has the rest of
  its beats accepted and discarded through WLAST. Inbound requests not yet
  issued are dropped. Manager transactions already issued are completed on AXI
  (a write burst already started is finished with beats whose WSTRB is zero)
  and their responses are discarded. The joint reset does not end before
  NODE_ID has been written since the fresetn, so until then both ports stay
  closed and the engine builds no packet. A ring access that reaches the
  configuration while it is held in reset, or in the few fclk cycles after,
  is answered but not applied, with 0 as its reply's data word. The engine
  starts granting its receive depths, one pulse per fclk cycle on each VN,
  when the joint reset ends on its fclk side, and a request can leave before
  all the pulses are out. A cluster reset that comes after the grant has
  started does not take it back. A node that takes aresetn soon after
  fresetn has thus granted its response credits before any of its requests
  can be answered, so its drain never waits for a response that the router
  cannot deliver.

rresetn alone
  The ring node is cleared. A register write in flight is applied whole or not
  at all. The configuration applies no command from the third fclk edge after
  rresetn falls until a few fclk cycles after it rises, so a command that the
  ring node holds when rresetn falls is applied before then or dropped.
  Configuration is kept.

Power-on
  All three resets are asserted together, and each is released after at least
  four cycles of its own clock, in any order, at any aclk frequency and
  whichever clock starts first. fclk runs for at least three cycles before the
  ring controller's first access reaches the tile. No register changes before
  the ring controller's first write, whatever the ring node held at power-up,
  and the block stays closed until NODE_ID is written.

A port accepts a transfer in the first aclk cycle after the joint reset ends.

Scan
====

Full scan on 16 chains of at most one flop difference in length. Each chain
runs through one clock domain at a time and changes domain at most once,
through a lockup latch. Scan flops have only an inverted output, so every chain
inverts between flops. In shift mode (test_mode and scan_en at 1) tclk clocks
every flop, and the macros' write enables are held off.
