Layout 39: the clock tree and the spare cells
=============================================

The tree of ``clk`` grew about 0.5 ns later when the spare clusters came
in. L21, without spares, had a latency of 1.61 to 2.24 ns after the tree
step, with 4,911 clock buffers and a depth of 10 to 17 cells. L24 and L27,
the same RTL with the 100 clusters, had 2.11 to 2.76 ns with 3,968 buffers
and a depth of 10 to 14. Only L24's and L27's tree logs say that the tree
builder kept to the buffer family (``sg13g2_buf_1`` to ``sg13g2_buf_16``),
because it took sign-off to want every path from a clock to its registers
built of like cells. L21's log instead warned that two paths differed by
21 cells. The sign-off command's timing checks do not count the cells on
a clock path.

Cause
-----

The tree step was run alone, with the flow's arguments at 4 threads, on a
copy of L27's placed database after one edit each. A run takes about 20 s.
Latency is the tree step's own estimate for ``clk``.

=============================================  ============  =======  =======  ==================
Edit before the tree, on L27's placement       Cells         Buffers  Depth    Latency
=============================================  ============  =======  =======  ==================
none (L27)                                     buffers       3,968    10-14    2.112 to 2.756 ns
every spare cell removed                       both kinds    4,234    12-19    1.832 to 2.455 ns
spare flops removed                            buffers       3,984    10-14    2.189 to 2.829 ns
spare buffers removed                          buffers       3,968    10-14    2.091 to 2.736 ns
spare gates removed, flops and buffers kept    buffers       3,984    10-14    2.190 to 2.823 ns
only the ties kept                             both kinds    4,234    12-19    1.853 to 2.459 ns
only the multiplexers and ties kept            both kinds    4,234    12-19    1.832 to 2.456 ns
dont_touch taken off every spare               buffers       3,968    10-14    2.112 to 2.756 ns
spare inputs cut from their ties               buffers       3,968    10-14    2.112 to 2.756 ns
spares unplaced, or renamed                    buffers       3,968    10-14    2.112 to 2.756 ns
spares replaced by unwired, unplaced copies    buffers       3,968    10-14    2.112 to 2.756 ns
no spares, 100 unwired ``sg13g2_dfrbpq_1``     buffers       3,984    10-14    2.196 to 2.829 ns
no spares, 200 unwired ``sg13g2_mux2_1``       buffers       3,984    10-14    2.187 to 2.829 ns
no spares, 1,000 unwired ``sg13g2_nand2_1``    buffers       3,984    10-14    2.198 to 2.829 ns
no spares, 1,000 unwired ``sg13g2_buf_1``      both kinds    4,234    12-19    1.832 to 2.458 ns
spare flops as ``sg13g2_sdfrbpq_1``            buffers       3,968    10-14    2.112 to 2.756 ns
clock buffers and inverters named              both kinds    4,219    11-18    1.692 to 2.317 ns
the same, spare flops as ``sg13g2_sdfrbpq_1``  both kinds    4,219    11-18    1.692 to 2.317 ns
=============================================  ============  =======  =======  ==================

"Both kinds" means buffers and inverters, mostly ``sg13g2_inv_4``. The
spares' placement, wiring, names and dont_touch marks change nothing. What
counts is that their cells are in the netlist. Enough gates or flops added
instead, unwired and unplaced, keep the tree to buffers as well, while
buffers, inverters and ties do not. The tree builder therefore picks its
cells by a measure of the whole netlist, and the spare gates and flops took
L27 over its limit. Among the sets tried, 3,085 um2 of added gates
(buffers, inverters and ties aside) stayed under it and 3,629 um2 went
over. The measure itself was not found. A buffer is two stages, so the tree
of buffers alone is fewer cells deep but 0.4 to 0.5 ns later.

The fix names the clock cells for the tree builder (``CTS_BUF_LIST`` in
``flow/config.mk``: ``sg13g2_buf_1`` to ``_16`` and ``sg13g2_inv_1`` to
``_16``). It then builds the tree of both kinds whatever the netlist holds,
also with scan flops in the clusters. The spares stay as they are.

Layout 39
---------

L39 is ``make finish`` and ``make route-timing`` at 4 threads at commit
539a244, in about 5 minutes. Its RTL holds the clamp interrupt that the
commit before it folded in, so its netlist is not L27's.

==========================  =====================  =====================
Figure                      L27                    L39
==========================  =====================  =====================
Tree latency, ``clk``       2.112 to 2.756 ns      1.775 to 2.377 ns
Clock buffers, depth        3,968, 10 to 14        4,167, 9 to 16
Tree latency, ``pclk``      0.918 to 0.943 ns      1.076 to 1.085 ns
Setup, slow corner          +0.353 ns              +0.425 ns
Hold, fast corner           +0.120 ns              +0.120 ns
Memory leads                0.277 to 0.389 ns      0.224 to 0.385 ns
Hold delay cells (ECO)      21                     26
Global-route overflow       7 tracks               19 tracks
Router DRC                  0                      0
Standard-cell area          4.494 mm2, 66%         4.484 mm2, 66%
==========================  =====================  =====================

The route check passed on L39::

    check_route: summary: setup WNS 0.425 ns (func slow), TNS 0.00 ns, hold WNS 0.120 ns (func fast), hold TNS 0.00 ns, DRC 0
    check_route: routed design passes

The placement check passed as well, with the 100 spare flops outside the
chains.

Open and not run
----------------

L39's tree is still 0.23 ns later than the same placement gives without its
spare cells (1.543 to 2.130 ns, 4,654 buffers), and later than L21's. On
this placement the tree builder does not keep to buffers, but with the
spares present its leaves drive up to eight registers with edges of up to
101.6 ps, against 85.4 ps without them. A leaf slew of 83.6 ps, the aim
that the tree builder reports, given explicitly gave 1.643 to 2.238 ns with
4,624 buffers on trial, and on L27's placement 1.719 to 2.307 ns, no better
than the named cells alone. Only the router has that setting, so it would
belong in ``tools/``, and it was left out. OpenROAD's sink cluster size (6
and 7) and cluster diameter (80 um), and a clock-path transition limit in
the constraints, each made the tree later. A diameter of 40 um took 9,108
buffers, and the load derate changed nothing.

On L39's placement even 2,000 added NAND2 cells did not keep the tree to
buffers, so the limit is not simply an area of logic. The ``pclk`` tree of
L39 is 0.16 ns later than L27's, which was not looked into. The scan flop
was tried only by changing the spare flops' master in the database, and
``flow/spares.tcl`` still places ``sg13g2_dfrbpq_1``. The sign-off command,
equivalence, ``make eco-layout`` and ``make ci`` were not run on L39. Note
that the flow no longer rebuilds L27, the base of the ECO of release 1.2,
whose clock leaves ``eco/`` names.
