r25: link figures against the router's share of the credit loop
=================================================================

r25 is ``scripts/link_share.sh . build/link_share`` at 6a1d190, run on
2026-12-25 in 4 min 36 s. It builds the bench at fclk 0.937 and 0.833 ns and
runs the workload test with ``+router_share=K``, which holds each
``noc_rx_credit`` pulse in the network model for K-1 fclk cycles before a flit
may use it. A share of 1 is the model's own timing, a flit in the cycle after
the pulse, and gives the same logs and link traces as the bench without the
setting. It also runs ``+test=write_stream``, a stream of one-beat writes from
the cluster and nothing else. Neither is in sign-off's bench list.

Inbound figure
--------------

Headers hold their VN0 credit until the response header has been built, so
at full rate the 32 credits cover the header's whole round trip through the
cluster as well as the data flits' loop of about 10.3 fclk cycles. The knee
comes at a share of 16 to 17 at 0.937 ns and 15 to 16 at 0.833 ns, because
the crossings and the cluster's access, timed partly on aclk, take more
cycles of the shorter fclk period. The outbound figure
stays at 1000 throughout, since the share only slows what the NIU receives.

::

    workload flits per 1000 fclk cycles, min and max over seeds 1 2 3
    fclk_ns  share  eject_min  eject_max inject_min inject_max
    0.937       15     1000.0     1000.0     1000.0     1000.0
    0.937       16     1000.0     1000.0     1000.0     1000.0
    0.937       17      999.0     1000.0     1000.0     1000.0
    0.937       18      994.5      997.0     1000.0     1000.0
    0.937       20      951.0      952.5     1000.0     1000.0
    0.833       15     1000.0     1000.0     1000.0     1000.0
    0.833       16      997.5      999.0     1000.0     1000.0
    0.833       17      982.0      983.0     1000.0     1000.0
    0.833       18      964.0      966.0     1000.0     1000.0
    0.833       20      926.5      928.0     1000.0     1000.0

Shares 1, 12 and 14 give 1000 in every column at both periods, and share 19
lies between 18 and 20. From these figures the specification sets the
router's share at 15 fclk cycles at most over the whole range of periods.

Near the knee the figure depends on the traffic. The cluster model's random
memory latency moves how long headers hold their credits, so the seed moves
the result by a few flits per 1000. A side run of the same bench at seeds 4
to 13, outside the script, gave 999.5 on two seeds at share 17 and 0.937 ns,
and 998.0 to 1000.0 at share 16 and 0.833 ns, with 1000 on one seed only.

One-beat write stream
---------------------

::

    one-beat write stream, VN0 flits per 1000 fclk cycles, seed 1
    fclk_ns  write_stream_vn0
    0.937               571.0
    0.833               571.0

The packetizer starts the stream's headers three and four cycles apart in
turn, so the rate is 4/7 of the link (571.4 per 1000). The 2000-cycle window
holds 1142 to 1144 flits depending on where it starts, and the test's window
gives 1142 at both periods.

Checks of the script
--------------------

The script fails when a figure is missing (a copy of the bench with the
write_stream figure line removed gave "FAIL link_share: 2 runs or figures
failed"), and when the bench ignores the setting (a copy of the bench from
before the setting failed every run above share 1, since the model must name
the share in its log). Not run: shares below 12, other traffic mixes, and
any share on VN1.
