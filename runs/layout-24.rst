Layouts 24 to 27: spare flops and the read registers' clock
===========================================================

Layouts L24 to L27 carry the release 1.1 RTL (commit 9963641), the setup
ECO and the spare clusters of *Layouts 22 and 23*, now with a plain flop in
each cluster. Each ran the whole flow at 8 threads in about 3 minutes.

Spare flops
-----------

The placement check and the gating check failed the spare flops of L22.
Both now leave out a flop only when it is named ``spare_*``, a tie drives
its clock and its outputs have no load (commit c4dad16). On L24::

    check_placement: pass scan coverage: 17552 of 17552 scan flops chained, 17 plain flops
      and 100 spare flops, plain flops feeding a scan input: none, plain flops outside
      synchronizers: none
    check_gating: PASS 99.33% of 17569 flops gated (limit 90%), depth 0: 117, 1: 4003,
      2: 9225, 3: 4224; 10 first-level gates

The flow placed 100 clusters of 11 cells and 4 ties on a 168 um lattice,
1,500 cells in all.

Read data setup
---------------

L24 routed with setup +0.271 ns at the slow corner, under the 0.30 ns that
the block keeps. The path was a memory read::

    Startpoint: u_grid_mem_3.u_macro
    Endpoint: u_grid_mem_3.rdata[20]$_DFF_PP0_
        2.623    2.623   clock network delay (propagated)
        6.776    9.399 ^ u_grid_mem_3.u_macro/A_DOUT[20]
        2.492   10.129   clock network delay (propagated)
                 0.271   slack (MET)

The ECO's setup repair cannot help, since the path holds no cell. The
memory led the mean of its own registers by 0.225 ns, within the plan's
0.2 to 0.4 ns, but trailed its read registers by 0.131 ns. The read
registers sit behind the wrapper's gate on a short branch, which the tree
clocked about 0.5 ns ahead of the registers that drive the memory. The
tree of L24 was also 0.5 ns deeper than that of L21 (latency 2.11 to
2.76 ns against 1.61 to 2.24 ns, with 3,968 clock buffers against 4,911),
which lowered the balance of every memory; the cause of the deeper tree was
not found.

L25 aimed the balance at 0.28 ns within 0.24 to 0.32 ns (0.25 within 0.2 to
0.3 before). The slack rose to +0.299 ns, on ``u_grid_mem_7``, which still
trailed its read registers by 0.100 ns. A first try at L26 measured that
gap after the tree and delayed the read registers where it was positive,
but the estimated wires showed every memory 0.23 to 0.32 ns ahead of its
read registers, so no buffer went in. The routed wires move the read
registers about 0.35 ns earlier against the memory than the estimate.

L26 therefore puts a buffer of about 0.15 ns on the output of every read
gate before the memories are balanced (commit eedc5a5). The read registers'
own paths onward kept 2.06 ns or more of setup in L25.

====  ====================================  =========  =========  ==============  ==========
Run   Change                                Setup      Hold       Memory leads    ECO cells
====  ====================================  =========  =========  ==============  ==========
L21   1.1 RTL, setup ECO, no spares         +0.379 ns  +0.120 ns  0.273-0.378 ns  24
L24   spares with flops                     +0.271 ns  +0.119 ns  0.225-0.381 ns  88
L25   balance aimed at 0.28 ns              +0.299 ns  +0.120 ns  0.275-0.371 ns  37
L26   read registers delayed 0.15 ns        +0.404 ns  +0.121 ns  0.276-0.395 ns  32
L27   delay buffers sg13g2_buf_4 at most    +0.353 ns  +0.120 ns  0.277-0.389 ns  21
====  ====================================  =========  =========  ==============  ==========

L26 chose ``sg13g2_buf_16`` for most read gates, and its sweep drew
35.49 mW of standard cells, above the 35.21 mW of release 1.0, because the
buffers switch in every cycle that reads a memory. L27 (commit c091a57)
keeps them at ``sg13g2_buf_4`` or smaller, which delays the read
registers by 0.10 to 0.13 ns, and its sweep drew 35.17 mW.

The slack is the flow's own, on extracted wires, in the worst mode. Router
DRC was 0 in every run. The power of L24's full-lane pass was 63.26 mW, the
partial pass 43.4% and idle 6.8% of it. Sign-off's figures for L27 are in
*Sign-off of release 1.1*.
