==================
NIU specification
==================

The NIU connects one tile's core cluster to the tile's mesh router. It is a
strip between the cluster on its west side and the router on its east side.
Requests from the cluster arrive on an AXI4 subordinate port, become packets on
the router link, and their responses come back the same way. Requests from
other tiles arrive as packets and are issued into the cluster on an AXI4 manager
port. A register ring sets the node ID, the routing mode, the credit limit and
the multicast group table. The chip has 64 tiles, and the block is hardened once
in ASAP7 and placed in each of them.

What is seen at the ports (signals, packets, registers, ordering, resets,
latency and throughput) is specified in "NIU interfaces". This document
describes how the block is built to meet it, and derives its sizes and margins.

The block is one flat level named ``niu``. At about 65,000 cells and eight small
macros it fits one run of the flow, and the two clock halves are already
separated by the buffers, so a partition boundary would add budgets without
saving run time. The RTL is split into a bus-facing adapter on aclk and a
network-facing packet engine on fclk. This is the split of "Network interface
design based on mutual interface definition" (Section 4, Mutual interface
definition), where a resource-dependent part and a resource-independent part
meet at a fixed set of control and data signals. In our block the control half
of that interface is a set of descriptor FIFOs and the data half is the queues
in the two buffers. Synthesis keeps the unit hierarchy, so that cell counts and
timing paths carry their unit's name.

Units
=====

=================== ===================== ===================================================
unit                clock                 function
=================== ===================== ===================================================
niu_clocking        all                   test clock muxes, reset synchronizers, joint reset
niu_adapter         aclk                  bus-facing half, made of the next four units
niu_axi_sub         aclk                  subordinate port registers, request descriptors,
                                          write data into the injection buffer, R and B
                                          from committed slots
niu_axi_mgr         aclk                  manager port registers, inbound requests from their
                                          descriptors and data, response descriptors
niu_ott             aclk                  32 ordering tags, allocated and freed in order
niu_burst_check     aclk                  classifies bursts that are answered locally
niu_engine          fclk (and aclk in     network-facing half, made of the units below
                    the buffers)
niu_inject_buffer   aclk write, fclk read four macros, a data queue and a descriptor FIFO
                                          per VN
niu_packetizer      fclk                  header flits from descriptors: address map, node
                                          ID, routing mode, group lookup, credit check
niu_inject          fclk                  VN arbitration, strobe and data flits after the
                                          header, link credits, ``noc_tx_*`` registers
niu_eject           fclk                  ``noc_rx_*`` registers, header parse, slot address,
                                          per-tag status, multicast acknowledge count, link
                                          credit return
niu_retire          fclk                  outstanding mask, done bits, head, commit pointer
niu_eject_buffer    fclk write, aclk read four macros, 32 response slots, 32 request slots,
                                          inbound descriptor FIFO
niu_inbound_table   fclk                  node, tag and AXI ID of each inbound request
niu_credits         fclk                  64 end-to-end credit counters
niu_group_table     fclk                  ``GROUP_TABLE_DEPTH`` bit strings of 64 bits with a
                                          valid bit each
niu_config          fclk                  registers, ring handshake on the fclk side
niu_ring_node       rclk                  ring transport, register decode, handshake with fclk
=================== ===================== ===================================================

Cells that must not be resynthesized sit behind wrappers in ``rtl/lib``:
``niu_sram_128x64`` (the two-clock macro), ``niu_sync`` (two-flop
synchronizer), ``niu_reset_sync`` and ``niu_clock_mux``. Clock gates are
inserted by synthesis as ICG cells in front of enable groups of four or more
flops, and the scan step ties their test enable to ``scan_en``.

Adapter and engine
==================

The two halves meet only at the signals below, all named at the adapter's side
and all in the aclk domain. The engine owns both buffers, so the crossings
between the halves lie inside ``niu_inject_buffer`` and ``niu_eject_buffer``
(and in ``niu_clocking`` for the joint reset). Field layouts of ``out_desc_t``
and ``in_desc_t`` are in ``rtl/niu_pkg.sv``.

Injection side
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - signal
     - driver
     - meaning
   * - ``inj_wr_valid``, ``inj_wr_vn``, ``inj_wr_data[255:0]``
     - adapter
     - write one flit at the write pointer of queue ``inj_wr_vn``, which then
       advances by one
   * - ``inj_wr_space[1:0]``
     - engine
     - registered flag per VN, 1 while the queue has room for at least four
       more flits than have been written up to and including this cycle
   * - ``inj_desc_valid``, ``inj_desc_vn``, ``inj_desc``
     - adapter
     - push one ``out_desc_t`` into the FIFO of ``inj_desc_vn``, after the
       last flit of its packet has been written
   * - ``inj_desc_space[1:0]``
     - engine
     - registered flag per VN, 1 while the FIFO has room for at least two more
       descriptors

The adapter may write a flit or push a descriptor only in a cycle in which the
flag for that VN is 1. The margin of four flits and two descriptors covers the
register behind the flag, so the adapter needs no look-ahead.

Headers do not pass through the aclk side of the macros. One 256-bit write per
aclk cycle is exactly one beat per cycle, so any header written there would
take a beat's place. The adapter writes only data beats and strobe flits, and
the descriptor carries everything else that the header needs (AXI fields, tag,
bit string or group index, strobes of a short write, flit counts). The
packetizer builds the header on fclk.

Requests and local errors go on VN0, and responses on VN1. A response
descriptor (``OUT_READ_RSP`` or ``OUT_WRITE_RSP``) names its inbound table entry
in the ``tag`` field. An ``OUT_LOCAL_ERR`` descriptor completes a tag with the
code in ``resp`` and sends nothing. The adapter does not write the beats of an
unsupported write, so its ``OUT_LOCAL_ERR`` has zero flit counts. A multicast
whose bit string is zero, or whose group entry is unwritten, zero or out of
range, is found by the engine, which discards that packet's flits itself.

Strobe flits are written after the data, although the packetizer sends them
first. The adapter knows whether any strobe of a long write is clear only at
WLAST, so it cannot reserve their places in advance without leaving holes for
full writes. For example, a ten-beat write with a partial beat 3 that starts at
queue address ``p`` has its beats at ``p`` to ``p+9`` and two strobe flits at
``p+10`` and ``p+11``. The packetizer sends the header, then ``p+10`` and
``p+11``, then ``p`` to ``p+9``.

The packetizer starts a packet only when its descriptor has arrived and the
synchronized write pointer covers the packet's last flit, so a packet never
stalls on the link for want of data. Reads from the macros go back to back
across packet and VN boundaries, and a small skid buffer after the macros
absorbs link credit stalls. The read pointer crosses back to aclk for the space
flag.

Ejection side
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - signal
     - driver
     - meaning
   * - ``ej_rd_en``, ``ej_rd_addr[6:0]``
     - adapter
     - read one flit. ``ej_rd_data[255:0]`` is valid in the next aclk cycle,
       218 ps after the edge, straight from the macros
   * - ``commit_count[5:0]``
     - engine
     - commit pointer after its synchronizer, in binary
   * - ``tag_resp[63:0]``
     - engine
     - response code of tag ``t`` in bits ``2t+1:2t``
   * - ``ib_desc_valid``, ``ib_desc``
     - engine
     - head of the inbound descriptor FIFO, shown ahead
   * - ``ib_desc_pop``
     - adapter
     - takes the head descriptor
   * - ``rq_count[5:0]``, ``rq_head_addr[6:0]``
     - engine
     - request queue flits written and not yet popped, and the address of the
       oldest one (96 plus its index)
   * - ``rq_pop``
     - adapter
     - frees the head flit and returns its VN0 link credit

One read per cycle is shared by the subordinate side (response slots) and the
manager side (request queue), and the adapter arbitrates between them. The
adapter keeps a 6-bit read count ``n``. Tag ``n mod 32`` is committed while
``n`` differs from ``commit_count``, and its code in ``tag_resp`` is then stable
until the tag is freed. Reading at ``rq_head_addr`` and popping in the same
cycle streams one request flit per cycle, because the head address moves on the
next edge.

The manager side copies each strobe flit of an inbound write into a register
when it reads it, and pops it at once. A write has at most four strobe flits,
which together hold the strobes of 32 beats (1,024 bits).

Ring and configuration
----------------------

``niu_ring_node`` (rclk) raises a register access by toggling ``cfg_req`` with
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` held until ``cfg_ack`` toggles
back. ``niu_config`` (fclk) synchronizes the toggle, applies the write or
captures the read on one fclk edge, and toggles ``cfg_ack`` with ``cfg_rdata``
held. The held fields do not change while a request is pending, even through
rresetn.

``niu_config`` applies nothing while rresetn is low. The ring node takes its
reset only at its third rclk edge, up to 30 ns after the pin falls, so at
power-on its request and held fields can keep their power-up values well after
``niu_config`` is ready, and the node's reset returning ``cfg_req`` to 0 looks
like a toggle. ``niu_clocking`` therefore samples rresetn on fclk as well
(``u_ring_pin_sync``). While that reset is high the acknowledge follows the
request, and the three-cycle settle that follows the engine reset starts again
after it falls. The ring node holds ``cfg_req`` at 0 until at least its fourth
rclk edge after rresetn rises, so ``niu_config`` is armed again with the request
at rest. A command in flight at rresetn is thus applied whole before fclk sees
the pin low, or dropped.

Crossing rules
--------------

Each crossing goes through ``niu_sync`` on a Gray pointer that steps by one
code per change, or on a toggle, and data is only used behind a synchronized
pointer or toggle. Crossing FIFOs have pointers one bit wider than its
depth, so that full and empty differ. The crossings are the data queue and
descriptor pointers of both buffers, the request queue pointers, the commit
pointer, the joint reset handshake and the ring handshake.

Buffers
=======

Each buffer is four ``fakeregfile_128x64`` macros side by side, one 64-bit slice
each, read and written at one address as a 128 x 256 store. The macro is 8.36 x
33.6 um with all signal pins on its left edge on M4 and a blockage on M1 to M4
only. Read data appears 218 ps after the read clock, and the inputs need 50 ps
of setup and 50 ps of hold. Its Liberty view is typical only, so sign-off
derates it by 10% at all corners and any figure that rests on it is an
estimate. The platform's simulation model has other ports, so
``tb/models/fakeregfile_128x64.sv`` is written for it.

Injection buffer
----------------

========= ============================================================
address   contents
========= ============================================================
0 to 63   VN0 data queue: data beats and strobe flits of requests
64 to 127 VN1 data queue: read data of responses to inbound reads
========= ============================================================

Beside the macros are two flop FIFOs of eight descriptors, one per VN. A
request waiting for credit holds up only VN0, because VN1 has separate
descriptors and a separate data queue.

Ejection buffer
---------------

========== ==================================================================
address    contents
========== ==================================================================
0 to 95    response slots: flit ``k`` of the response to tag ``t`` at ``3t + k``
           (``k`` = 0 header, 1 and 2 data)
96 to 127  inbound request queue: 32 one-flit slots in arrival order, holding
           strobe and data flits
========== ==================================================================

A response lands in its tag's slot in whatever order the network delivers it,
so the buffer is the reorder store. The R and B fields of each response header
are also kept in the per-tag status, so the adapter reads only data flits.
Inbound request headers are parsed on fclk into a flop FIFO of 32 inbound
descriptors and do not reach the macros.

Ordering, retire and credits
============================

Tags
----

``niu_ott`` allocates the 32 tags in the order in which the subordinate port
accepts AR and AW (AR first when both come in one cycle), unsupported bursts
included, and frees them in the same order after the R handshake with RLAST or
the B handshake. The tag field of the header is 5 bits.

Retire
------

``niu_retire`` keeps a 32-bit outstanding mask, a done bit per tag, a one-hot
head and a 6-bit Gray commit pointer whose next value is precomputed. A tag
becomes outstanding when its request header leaves, or when its
``OUT_LOCAL_ERR`` descriptor is processed. Its done bit is set by ``niu_eject``
when the response's last flit is written, or for a multicast when the last
acknowledge has arrived. Response codes are ORed into the tag's status, so a
multicast with one SLVERR acknowledge ends with SLVERR whatever order the
acknowledges arrive in.

The count of outstanding tags that STATUS shows is kept beside the mask. The
joint clear clears it with the mask, and the engine reset clears it too. After
fresetn the adapter answers every outstanding transaction, so no tag is
outstanding, although the mask is only cleared once NODE_ID has been written.

The retire decision takes one fclk cycle. If the head's done bit is set, the bit
is cleared, the head moves on by one and the commit pointer steps on the same
edge. The one-hot head turns the done-bit select into an AND-OR, so the loop is
a few gate levels deep. A response whose tag is not outstanding is dropped, its
link credit is returned and no end-to-end count changes.

End-to-end credits
------------------

``niu_credits`` holds a 6-bit count of outstanding requests for each of the 64
destinations. At most 32 requests can be outstanding, so six bits cannot
overflow. A request leaves only while the count of each destination that it
addresses is below ``CREDIT_LIMIT``. The 64 comparisons are made one cycle ahead
into a registered vector of destinations below the limit, so the check at fclk 4
is an AND-OR of that vector with the request's destination bits. Each arriving
response, multicast acknowledges included, lowers its sender's count by one.

The default limit of 8 lets one node keep 256 beats of 32-beat writes in flight
to one destination, more than a round trip needs, and lets four requesters fill
a destination's 32 inbound entries. It is a register, so software can change it.

Multicast
---------

A multicast write travels as one packet, and the router copies it to each
node in its bit string. The packetizer takes the bit string from the
descriptor, or reads group entry ``awuser[4:0]`` at fclk 4, checks the credit of
each node in it, and records the acknowledge count (the number of ones) for
``niu_eject``. The ring writes a group entry whole, so a lookup sees either the
old or the new entry. Group indexes are 5 bits, so indexes from
``GROUP_TABLE_DEPTH`` to 31 always give SLVERR.

A bit string of zero, supplied or read from a group entry, is treated like an
unwritten entry. The engine discards the packet's flits, sends nothing and
completes the tag with SLVERR. Without this rule no acknowledge would ever come
to set the tag's done bit, retire would stop at that tag, and the subordinate
port would stop once the tags ran out.

Classes and deadlock
--------------------

Requests travel on VN0 and may back up in the network. Responses travel on VN1
and always sink, because each response slot was reserved when its request left
and each VN1 link credit is returned as soon as its flit is written. Outbound
responses have a separate descriptor FIFO and data queue, so VN1 is served
whatever VN0 is waiting for. This keeps the two classes free of protocol
deadlock.

Manager port order
------------------

Every inbound read is issued with ARID 0 and every inbound write with AWID 0.
The cluster then returns read data and write responses in issue order per
channel and never interleaves the beats of two reads. This matters because the
manager side packs R beats into VN1 response packets as they come. Had reads
used several IDs, beats A0 B0 A1 B1 of two reads would reach one VN1 queue
interleaved and be packed into the wrong packets. With one ID per channel,
same-ID writes from one source also stay in order, and VN0 always takes the
deterministic route so that requests between two nodes arrive in order.

An error read response carries no data flits. The requester's adapter emits
ARLEN+1 beats of zero data with the code, so the manager side can drop R data
of an error at once.

Link credits and the inbound table
----------------------------------

A VN0 link credit reserves both a request queue slot and an inbound descriptor
entry. The credit of a request header is returned when its inbound table entry
frees, which is when its response descriptor has been turned into a response
header. The credit of each strobe or data flit is returned when its slot is
popped. ``niu_inbound_table`` holds the requester's node, tag and AXI ID for 32
entries, and ``in_desc_t.entry`` names the entry that the response will return.

Pipeline and latency
====================

A crossing costs up to three cycles of the receiving clock. The first
synchronizer flop samples at the first receiving edge after the launch, which
can be almost a full period later, and if that edge comes too close it resolves
to the old value and takes the new one at the next edge. The second flop adds
one more edge. Logic can then use the value in the fourth receiving cycle.

Both budgets are counted at aclk 1.000 ns and fclk 0.937 ns, at the worst phase,
between the edges defined in "NIU interfaces" (Latency and throughput).

============================================== ================== ===========
request path                                   cycle              time (ns)
============================================== ================== ===========
port register                                  aclk 1             1.000
tag, descriptor, data, Gray pointers written   aclk 2             1.000
descriptor and data pointer synchronizers      fclk 1 to 3        2.811
address map, group table, credit check         fclk 4             0.937
header into the ``noc_tx_*`` register          fclk 5             0.937
used                                           2 aclk + 5 fclk    6.685
spare                                          aclk 3, 4, fclk 6  2.937
limit                                          4 aclk + 6 fclk    9.622
============================================== ================== ===========

============================================== ================== ===========
response path                                  cycle              time (ns)
============================================== ================== ===========
``noc_rx_*`` input register                    fclk 1             0.937
macro write, status, done bit                  fclk 2             0.937
retire, commit pointer                         fclk 3             0.937
commit pointer synchronizer                    aclk 1 to 3        3.000
compare, macro read                            aclk 4             1.000
R output register                              aclk 5             1.000
used                                           3 fclk + 5 aclk    7.811
spare                                          fclk 4, 5, aclk 6  2.874
limit                                          5 fclk + 6 aclk    10.685
============================================== ================== ===========

The spare cycles are for register stages that the floorplan may need on the
256-bit buses, which must cross the block's full length past the macros. Each
fclk cycle holds about 12 to 16 gate levels of scan flops at the slow corner
(SS, 0.63 V, 100 C), so wide decisions are precomputed, kept one-hot and
registered. The retire decision and the packetizer's credit check are the two
fclk loops that cannot be pipelined, and they are the first paths to watch in
synthesis.

For a one-beat write the data flit and its descriptor are written in the same
aclk cycle and both pointers cross in parallel, so a write has the same budget
as a read. A B response needs no macro read and is ready a cycle early.

Throughput
==========

The link carries one flit per fclk cycle in each direction, 1.067 flits per ns,
against one AXI beat per ns in each direction on the two ports together. The
margin is 6.7%, and it has to carry the headers.

With writes in both directions each outbound write costs a header and its data
flits, and each inbound write costs a one-flit write response on the same
outbound link. An N-beat write in each direction therefore puts N + 2 flits on
each link direction for N beats.

================ ====================== =============== ========================
write length     flits per N beats      link time       beats per 1000 aclk
================ ====================== =============== ========================
16 beats         18                     16.87 ns        about 948 (link bound)
32 beats         34                     31.86 ns        1000 (AXI bound)
================ ====================== =============== ========================

Both directions run at the full beat rate only when (N + 2) x 0.937 ns is at
most N ns, which needs N of at least 30. That is why a write of 1 to 32 beats
travels as one packet. With 32-beat writes the link is 99.6% busy, so the AXI
figures are taken with 32-beat writes and the figures that measure the link
itself with a shorter mix, offered faster than the link can carry it at any
fclk period from 0.833 to 0.937 ns. That mix is eight-beat writes in both
directions, with a two-beat read from the network after each of its writes,
which offers 1.344 flits per ns each way against at most 1.2. The windows,
figure names and the derivation are in "NIU interfaces" (Latency and
throughput).

Two limits follow from the packet format and are accepted. A long write with a
partial strobe adds up to four strobe flits, 38 flits for 32 beats, and the
adapter spends four more aclk cycles writing them, so such writes run at about
89% of a beat per cycle. Reads move one line per request with a header on each
response, so reads in both directions at once are held by the link to about
0.53 beats per ns each way.

A third limit is open. The packetizer loads a request descriptor only into an
empty stage and never on two cycles in a row, so it starts a VN0 header at most
every third fclk cycle. A stream of reads (one flit each) then fills at most a
third of the outbound link. A stream of one-beat writes fills 4/7 of it,
because its headers start three and four cycles apart in turn (571.0 VN0 flits
per 1000 fclk cycles at 0.937 and 0.833 ns in r25). VN1 can use the cycles
left over.

Sizes and margins
=================

Injection queues
----------------

The largest VN0 packet body is 32 data flits and four strobe flits. With 32-beat
writes back to back, a packet is complete in the queue when the packetizer
starts it, and the adapter writes the next one at one flit per ns while the
link reads at 1.067 per ns. The queue then peaks at about 36 flits, and with the
four-flit margin of ``inj_wr_space`` and three aclk cycles of read pointer lag
it needs about 43 of its 64 places (47 for partial writes). VN1 holds read data
for responses to inbound reads, at most two flits each, and there are at most
32 inbound requests, so its 64 places hold all the response data that can exist.

Descriptor FIFOs
----------------

A descriptor slot comes back to the adapter after the write pointer crosses to
fclk (three fclk cycles), the engine takes it (one fclk cycle), the read pointer
crosses back (three aclk cycles) and the space flag is registered (one aclk
cycle). That loop is 7.75 ns, about eight aclk cycles, so eight entries per VN
let the adapter push a descriptor in every aclk cycle.

Ejection slots and request queue
--------------------------------

The largest response is a two-beat read, a header and two data flits, so three
flits per tag and 32 tags take addresses 0 to 95. The request queue has the
remaining 32 places.

Link receive depths
-------------------

The NIU grants 32 credits on VN0 and 8 on VN1.

An inbound header holds one VN0 credit until its inbound entry frees, and a
strobe or data flit holds one until it is popped. With 32 credits there cannot
be more than 32 inbound headers or 32 queued flits, so the inbound table (32
entries), the inbound descriptor FIFO (32) and the request queue (32) cannot
overflow and the header parser needs no check of its own. A 32-beat
write with strobe flits is 37 flits long, more than the depth, and streams
through because the manager side pops flits as it issues W beats.

The VN0 credit loop of a strobe or data flit inside the NIU is the input
register and macro write (two fclk cycles), the request queue pointer crossing
to aclk (three aclk), the read and pop (one aclk), the pop crossing back (three
fclk) and the credit register (one fclk). That is 9.62 ns, about 10.3 fclk
cycles. A header holds its credit much longer, until its response header has
been built, which includes the cluster's access and, for a write, all of its W
beats. At full rate the 32 credits must cover both, so the router's share that
they allow depends on how many headers the traffic has. The share is counted
from the cycle in which ``noc_rx_credit`` pulses to the cycle in which the
flit that it pays for is on ``noc_rx``, so a flit in the next cycle is a share
of 1. In the link window two of every ten inbound VN0 flits are headers. There
the inbound figure stays at 1000 up to a share of 16 fclk cycles at 0.937 ns
and 15 at 0.833 ns, and falls to 997.5 to 999.0 at 16 and to 926.5 to 928.0
at 20 at 0.833 ns (r25, ``scripts/link_share.sh``). The router's share must
therefore be at most 15 fclk cycles at any period from 0.833 to 0.937 ns.

On VN1 a credit is returned as soon as the flit is written, so the NIU's share
of the loop is three fclk cycles (input register, macro write, credit
register). Eight credits keep VN1 at full rate while the router's share is at
most five fclk cycles. That figure is a requirement on the router, to be
confirmed with the router's specification.

Tags and the commit pointer
---------------------------

A tag is held for the whole round trip. With 32 tags and two beats per read, R
stays at one beat per aclk cycle while the round trip is under 64 ns. Our
share of it is 9.622 ns plus 10.685 ns at most, and the rest is the network and
the remote node. For 32-beat writes the end-to-end limit, not the tag count,
bounds the traffic to one destination.

The adapter's read count and the commit count differ by 0 to 32. A 5-bit pointer
cannot tell 0 from 32 (all tags retired while aclk is slow), so the commit
pointer has 6 bits, like the other crossing pointers one bit wider than its
depth.

Clocks and modes
================

====== ================================= ========== ============ =========== ====================
clock  source                            period     setup unc.   hold unc.   entry
====== ================================= ========== ============ =========== ====================
fclk   fabric PLL, locked to the         0.937 ns   28.1 ps      10 ps       east edge, middle
       LPDDR5X-8533 controller clock
aclk   cluster DVFS, up to 1 GHz         1.000 ns   30 ps        10 ps       west edge, middle
rclk   register ring                     10 ns      300 ps       10 ps       north edge
tclk   scan                              10 ns      300 ps       10 ps       north edge, middle
====== ================================= ========== ============ =========== ====================

Setup uncertainty is 3% of the period. fclk, aclk and rclk are asynchronous to
each other, and fclk needs no FIFO toward memory because it is locked to the
memory controller.

There are two modes. In ``func`` both ``test_mode`` and ``scan_en`` are 0. In
``shift`` both are 1, and tclk drives all three trees through one
``niu_clock_mux`` at each tree's root, placed at that clock's entry. Each
functional crossing is bounded with ``set_max_delay -ignore_clock_latency`` and
its hold check removed with ``set_false_path -hold``, and no clock groups are
used, so a crossing that matches no constraint shows up as a timed path.

In shift the trees built for fclk, aclk and rclk are all clocked from tclk, so
the crossings and the chain segments that change domain become a timed paths
between two trees. The rclk tree is small and would come out about 220 ps
shorter than the aclk tree behind a balanced trunk. The tclk trunk is therefore
built with its branch to each mux delayed so that the three insertion delays
from tclk lie within 50 ps of each other at SS. The limit is 100 ps, and the
other half is left for the spread between corners.

Resets
======

Each domain has its own reset pin, which ``niu_reset_sync`` samples with two
flops of its own into ``adapter_reset``, ``engine_reset`` and ``ring_reset``.
A fourth synchronizer takes rresetn into fclk for ``niu_config`` ("Ring and
configuration").
Every flop resets synchronously, because no ASAP7 scan flop has an
asynchronous reset. The domain reset therefore leaves the second stage on a
clock edge and is timed to every flop of the domain, so all of them take the
assertion at the same edge, the third after the pin falls. Were the reset
asserted straight from the pin, a clock edge inside its arrival spread would
clear some registers and not others, and state that the reset does not clear
(done bits, retire head, the ring node's held fields) could be updated from
half-cleared state. In test mode the synchronizers are bypassed from the pins.

The structures that span aclk and fclk are cleared by a joint reset: both
buffers' pointer pairs with their synchronizers, the descriptor FIFOs, the OTT
allocate and free pointers, the retire head, the outstanding mask and done
bits, and the commit pointer. ``niu_clocking`` runs it in four steps.

1. Stop. A side raises its stop (``a_stop`` or ``f_stop``) at the edge at
   which its own reset takes effect, or at the third edge of its clock after
   the other side's phase leaves RUN (the fourth if the phase synchronizer
   captures it one edge late). From then the ports accept and issue nothing
   new, shared pointers are held, and changes seen through pointer
   synchronizers are ignored. After fresetn the adapter thus stops up to three
   fclk and three aclk periods after the pin falls, and its ports still work
   until then ("NIU interfaces", Resets).
2. Drain. The side whose partner was reset answers what it still owes, as
   described below, and raises its ``drained`` output. A side that is itself in
   reset counts as drained.
3. Clear. One or more cycles after both sides are drained, ``a_joint_clear``
   and ``f_joint_clear`` clear the joint structures. When both resets are
   asserted the clear comes at once. The fclk side clears only once NODE_ID
   has been written since the engine reset (``node_id_set`` from
   ``niu_config``), so after fresetn the stop lasts until the ring controller
   has written it, and no packet leaves with node 0 in place of the tile's
   own.
4. End. Stop falls when both resets are released and both sides have seen the
   clear. The handshake uses levels or toggles through ``niu_sync`` and a small
   state machine in each domain.

The pointers are held before they are cleared because the drain still needs
them. Clearing first would zero the OTT pointers that the adapter uses to answer
tags in order, make the commit pointer jump to 0 (which the other side would
read as a burst of commits), and reset the injection read pointer while the
engine is still finishing a packet on the link.

aresetn alone
-------------

``f_cluster_reset_seen`` tells the engine that the cluster was reset. The
engine finishes the packet on the link, discards the rest of the injection
buffer, and answers each inbound table entry with a header-only SLVERR
response on VN1, reads included. The VN0 receiver keeps running. Each request
that arrives is answered with SLVERR, its flits are discarded and their credits
returned, and the inbound table may be used to do so. The router still holds
the VN0 credits that we granted before the reset, so a receiver that stopped
would lose requests and leave the requesters' tags hanging. The engine then
waits until every tag in the outstanding mask has its done bit set, dropping
those responses and returning their credits, and raises ``f_drained``. It waits
for done bits rather than for an empty mask, because the retire head is held
during the stop and tags that were already done at the reset never retire. Configuration and link
credit counts are kept, and no receive credit is granted again, because the
router's counts are still valid.

fresetn alone
-------------

The router and all other tiles are reset with fresetn, so no packet is in
flight. ``a_fabric_reset_seen`` tells the adapter to answer each outstanding
subordinate tag with SLVERR in tag order, without reading the buffer (reads as
ARLEN+1 beats of zero data). A write whose W beats have not all arrived first
has the rest taken and discarded through WLAST, so that the cluster's W channel
neither hangs nor feeds those beats to the next write. Inbound requests not yet
issued are dropped. Manager transactions already issued are completed on AXI,
since AXI cannot abort a burst. Each remaining W beat of an issued AW is sent
with WSTRB zero, so the cluster's memory is left as it was, and the responses
are discarded. The adapter then raises ``a_drained``. Once the joint reset has
ended on the fclk side (``f_stop`` low), the engine grants its receive depths
(32 on VN0, 8 on VN1) as credit pulses.

rresetn alone
-------------

The ring node is cleared and configuration is kept. A register write in flight
is applied whole or not at all, because the ring node's held request fields do
not change while a request is pending and ``niu_config`` applies nothing while
rresetn is low.

Power-on
--------

At power-on all three resets are asserted together, and each is released after
at least four cycles of its own clock in any order. The three domain resets
start the joint reset with both sides in reset, and the fclk side clears only
once NODE_ID is written. Until then no register changes, whatever the ring node
held at power-up, and STATUS reads 0x100.

Each domain takes its reset only at the third edge of its own clock, so one
side of the joint reset can leave its reset while the other still holds its
power-up state: the fclk side when aclk is slow, the aclk side when fclk starts
late. Each side therefore also samples the other side's reset pin on its own
clock (``u_cluster_pin_sync``, aresetn on fclk, and ``u_fabric_pin_sync``,
fresetn on aclk) and stays at STOP while that pin is low. Every pin is held for
four edges of its own clock, so the other side has taken its reset before its
pin rises, and the phase that a side reads after the wait is the one that
reset set. Outside power-on the wait only keeps a side at STOP, rather than
DRAINED, while the other side is still in reset, which no port shows.

The ring node reads ``niu_config``'s acknowledge, which has no known value
before fclk's third edge. At power-on fclk must therefore run for three cycles
before the ring controller's first access reaches the tile.

Test
====

Full scan runs on 16 chains. The flow's ``scan_replace`` does not work on this
kit, so a database script of ours swaps each flop for an SDFH cell and stitches
the chains by location after global placement. Once the clock trees are built,
each chain keeps its flops, lockup latch and ports and is ordered again by the
clock arrival of each flop's leaf, latest first, so that a link rarely
captures later than it launches. Chains are balanced to within one flop, run through one
clock domain at a time, and change domain at most once, through a DLLx1 lockup
latch. SDFH has only an inverted output, so a chain inverts between
neighbouring flops and the shift simulation expects a pattern to come out
inverted after an odd number of flops. Chain lengths follow from the flop count
of the first synthesis.

The scan ports stand in the RTL with ``scan_out`` tied low until the chains are
stitched. Clock gates take ``scan_en`` on their test enable. The macros' write
enables are held off in test mode inside ``niu_sram_128x64``, so shift cannot
corrupt the buffers.

Floorplan
=========

Outline
-------

The outline is twice as wide as it is tall and sized for a starting utilization
of 53%, cells and macros over the core. The eight macros take 8 x 8.36 x 33.6 =
2,247 um2. With the planned 7,500 um2 of cells the core needs 9,747 / 0.53 =
18,391 um2, which at 2:1 is about 192 x 96 um. The outline is now sized by
``flow/floorplan.tcl`` from the synthesized netlist, with the growth of the scan
swap added (every DFFHQN becomes the larger SDFH right after the floorplan):
9,819 um2 of cells and 1,386 um2 of scan growth need 224.64 x 114.48 um, an
aspect of 1.96 and 52.5% at the start of placement. The height is a whole
number of 2.16 um steps so that the macro rows stay flush with the north and
south edges, and the width takes up the rest within 2% of 2:1. The runs up to
r04 used an earlier outline of 216.0 x 108.0 um sized before the swap, which
started placement at 57.9%. The outline is fixed at RTL freeze.

Pin floor
---------

The west edge carries both AXI ports, 780 signal pins for the subordinate port
and 710 for the manager port, plus aclk and aresetn, 1,492 in all. Pins go on M4
and M6, the two horizontal pin layers, whose pitches in the ASAP7 technology LEF
are 48 nm and 64 nm. A pin on every second track leaves the neighbouring track
free for the via that leads into the core and keeps end-of-line spacing, which
gives 10.4 pins per um on M4 and 7.8 per um on M6, 18.2 per um together. The
west pins then need 82 um. With about 10% kept free for the corner keep-outs
and for moving pins, the floor is 90 um of height. At 90 um the 2:1 outline
holds 180 x 90 x 0.53 = 8,586 um2, so the cells must come to at least 6,339 um2
or the west edge, not the utilization, sets the size. The east edge has 526
pins and needs about 29 um. The north edge carries tclk, rclk, rresetn, the
scan ports and ``ring_in_*`` (70 pins), and the south edge ``ring_out_*`` (33
pins).

M4 and M6 do not run across the north and south edges, so each pin there is a
short M4 shape on the edge, reached from M5: a square of 0.12 um (a width that
M4's width table allows) on an M5 track, every fourth track, which leaves
72 nm between squares, M4's wide-metal spacing. The via from M5 lands on the
second M4 track in from the edge. A 0.024 um shape on the edge track alone
leaves it no room, since VIA45's M5 part would reach 23 nm past the die. M6 power stripes stop
short of the west and east pin bands, so that they take no pin places.

Macro rows
----------

::

                 north: tclk, rclk, rresetn, ring_in_*, scan_*, test_mode
   +---------------------------------------------------------------------+
   | s_axi AW W AR, m_axi R B | adapter | INJ x4       |  engine:        | noc_tx_*
 W | aclk, aresetn            | (aclk)  | read east    |  packetizer,    | fclk, fresetn   E
   |                          |         |--------------|  inject, eject, |
   | s_axi R B, m_axi AW W AR | ring    | EJ x4        |  retire, tables | noc_rx_*
   |                          | node    | read west    |  (fclk)         |
   +---------------------------------------------------------------------+
                 south: ring_out_*

The outbound stream runs along the north half and the inbound stream along the
south half. The injection row's top edge is flush with the core's north edge
and the ejection row's bottom edge with the south edge, which leaves a gap of
about 29 um between the rows for the buffers' pointer and control logic.

The rows stand where the two halves' cell areas put them, so that both sides
start at the same density. With the unit estimates (19,700 cells west of the
rows in the adapter, ring node and clocking, 28,000 in the engine) both sides
sit at about 46% cell density when the rows start about 70 um from the west
edge. That is 36% of the width, and the middle of the rows then lies near 47%.
The floorplan script repeats this from the first synthesis's unit areas.

Within a row the four macros form two mirrored pairs (MY then R0, west to
east), so the pin edges of a pair face each other across one shared channel.
The channel is only as wide as the two macro halos, because the macros block
only M1 to M4 and the routes leave the pins on M5 to M7 over the macros. The
injection row is written from the adapter and read by the engine, so its write
registers are placed west of it and its read registers east of it. The ejection
row is the other way round. The drawing's "read east" and "read west" mark the
side toward which each row's read data goes.

Power
-----

Sign-off measures power at TT in func mode, with extracted wires, on the
bench's workload test (``test=workload``): the link window's mix and then
32-beat writes in both directions, with fclk at 0.937 ns, aclk at 1 ns and rclk
at 10 ns. The activity comes from a simulation of the final netlist without cell
delays, so glitches are not counted, and the figure is the average over the
whole run. On the release database (r11, rebuilt as r12), with the
sixteen-beat link window that the bench ran up to release 1.2, it is
92.90 mW, where the bump pitch was chosen for
about 50 mW. The macros take three quarters of it. Their Liberty gives each
about 5.8 mW on this workload, and sign-off adds 3 mW to each macro
(``power.macro_mw`` in the limits), so each draws about 8.8 mW.

=============================================== ====== ======== =====
group                                           cells  mW       share
=============================================== ====== ======== =====
macros (fakeregfile_128x64)                     8      70.54    75.9%
clock tree (buffers, inverters, gates, muxes)   2,579  8.88     9.6%
registers (flip-flops, lockup latches)          19,022 8.99     9.7%
rest (logic and 7,465 hold cells)               53,621 4.49     4.8%
total                                           75,230 92.90
=============================================== ====== ======== =====

The clock tree is every cell between a clock port and the clock pins, the
test clock's trunk included. Sign-off's own split runs in func mode and counts the
cells that only tclk reaches as logic, so its clock figure is 8.87 mW.
The table is made by ``scripts/power_groups.py`` from r12's sign-off power
table, and its output is ``runs/r12-power-groups.txt`` (r09's, 93.07 mW, is
``runs/r09-power-groups.txt``). Tap, fill and decap
cells draw nothing in that table.

Power grid
----------

The grid has M1 and M2 rails along the cell rows, M5 and M6 stripes, and M7, M8
and M9 straps, with the supply pins on M9. Sign-off feeds it at the tile's bump
sites on M9, so the 3% drop limit covers the whole path from bump to cell.
The bump sites stand 40 um apart on each rail, each with a 16 um pad over the
M9 straps (``flow/bumps.tcl`` writes them to ``signoff/niu.bumps.toml``). That
pitch must be confirmed against the chip's bump map. The drop analysis takes
each cell's power from the workload, with each macro's 3 mW on top.

Two places drew most of the drop on r08 (3.58% on VDD, 3.18% on VSS). A
macro's 8.8 mW enters its M4 rails, which the core grid's M5 stripes at 5.4 um
cross only once or twice over an 8.36 um macro, so the worst macro sat 23 mV
below the grid around it. Each macro now has its own M5 stripes at 2.16 um,
joined to the M6 stripes above. In the west and east pin bands the rails are
fed only along the rows, from the last M5 stripe, and the fclk input buffer
and a macro's clock tap stand at the east edge, 19 to 20 mV down. The bands
are 5.4 um wide, half r08's. ``make ir-probe`` judged both changes on r08's
database (runs/r09-routed-eco.rst).

Macro clock
-----------

The macros' clock pins are tapped at most 25 ps ahead of the registers that
drive them, and each macro input comes straight from a register. At FF the
SDFH flops' clock-to-output is about 33 ps at light load (ASAP7 RVT Liberty),
so the lead and the clock-to-output together give 58 ps against the macros'
50 ps hold window. What remains after the 10 ps hold uncertainty and the macro's
10% derate is a few ps per pin, left to the router's wire or one small buffer. A
longer lead would cover more of the window, but it comes out of the 80 ps skew
budget. A 60 ps lead plus the registers' own spread gave 85 to 144 ps of skew,
while 25 ps leaves 55 ps for that spread.

Sizing parameter
================

=================== ======= ========= ==========================================
parameter           planned accepted  chosen
=================== ======= ========= ==========================================
GROUP_TABLE_DEPTH   16      8 to 24   8, from the first synthesis (r01)
=================== ======= ========= ==========================================

Before synthesis we expected about 18,000 cells in the adapter, 28,000 in the
engine, 1,500 in the ring node and 200 in clocking, 47,700 in all, and about
220 cells a group entry. The first synthesis (runs/r01) counted 67,937 cells at
16 entries, with 394 cells an entry, so the accepted range moves the count by
only about 3,100 cells. At 8 entries, the nearest to 48,000, it counts 64,992:
22,334 in the adapter, 42,134 in the engine, 385 in the ring node and 122 in
clocking. The largest parts are the 32-entry inbound descriptor FIFO of the
ejection buffer, the descriptor FIFOs and read skid of the injection side, the
link output stage, the 64 credit counters, and the adapter's strobe and port
registers; 19,223 cells are flops. Since no setting reaches 48,000, the planned
size is corrected to 65,000 cells, and no function was cut or logic added.
The locked ceiling of 96,000 cells still holds.

Protocol models
===============

Two small Murphi models in ``model/murphi`` (``make model``) check the message
protocol between three nodes (both VNs, link and end-to-end credits, tags,
reordering and the resets) and the retire pipeline edge by edge on fclk and
aclk. Both pass, and each of sixteen planted faults (a shared packetizer, a
binary commit pointer, a done bit set on the first flit, early tag free,
preset credits and others) stops on its own check. The message model found
one gap in the reset rules: if receive credits after fresetn are granted only
once the ports reopen, aresetn following fresetn at a node with a request
outstanding elsewhere deadlocks, since the response can't be delivered and
the drain waits for it. The engine therefore starts granting its receive
depths, one pulse per fclk cycle on each VN, when the joint reset ends on its
fclk side, and a request can leave before all the pulses are out. A cluster
reset that follows does not hold the pulses back.
``model/murphi/README.rst`` lists what each model leaves out.

Targets
=======

The limits are the specification's and stand in ``signoff/niu.limits.toml``. The
measured figures are in the README's table and in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - target
     - measured by
   * - setup and hold in func and shift, SS, TT and FF, 5% OCV
     - sign-off timing
   * - fclk 1.067 GHz, aclk 1 GHz
     - sign-off timing
   * - one flit per fclk cycle each way on the link
     - ``test=workload`` figures, eight-beat writes and reads
   * - one beat per aclk cycle each way on both AXI ports together
     - ``test=workload`` figures, 32-beat writes
   * - request latency 9.622 ns, response latency 10.685 ns
     - ``test=latency`` assertions and figures
   * - hold buffers at most 8% of cell area, split by cause
     - own script
   * - skew at most 80 ps per domain over its registers and macro clock pins, insertion at most 350 ps on fclk and aclk, macro clock lead at most 25 ps
     - skew script on the clock tree
   * - shift-mode insertion delays of any two trees within 100 ps at SS
     - shift-mode insertion script
   * - SLVT at most 28% of cells
     - own script
   * - static IR drop at most 3% per rail, 3 mW per macro, fed at the bump sites
     - sign-off ir
   * - 65,000 cells (corrected from 48,000), 53% starting utilization, 2:1 outline
     - first synthesis cell count, then a sign-off goal at RTL freeze
   * - equal density on both sides of the macro rows
     - floorplan run (placed density by region)
   * - west edge pins on M4 and M6 within the height
     - pin placement run

Risks
=====

- The retire decision and the credit check are the fclk loops.
- Hold buffers for the macro pins, the 256-bit buses and the cross-tree shift
  paths share one 8% budget.
- The west edge's pin density.
- The joint reset and its drains, which the testbench must cover in mid-traffic.
