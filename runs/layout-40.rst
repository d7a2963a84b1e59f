Layouts 40 to 46: clock tree, spare outputs and the ECO trials
===============================================================

These layouts take L37's arrangement (*Layouts 29 to 38*) to release 2.0.
Each ran the whole flow at 8 threads in 2.5 to 5 minutes, with the routed
timing of every mode and corner, the views and the placement checks.

Clock tree
----------

*Layout 39* found that the tree builder chooses its cells from a measure of
the whole netlist, in which unwired spare gates and flops count, and that
named cells take L27's tree from 2.11-2.76 ns back to 1.69-2.32 ns. On 2.0's
placement the builder had not switched to buffers alone, and naming the
same cells (L40) gave a different and later tree: the slow insertion view
put the latest register at 2.602 ns, over 1.0's 2.47 ns. The builder's own
log showed why its leaves were slow::

    [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 83.6 ps at the registers ...
    [INFO CTS-0901]  Latency 1981.4 - 2668.7 ps, skew 687.3 ps, largest slew at a register 101.3 ps

In the rows of 2.0, which are fuller than 1.x's, the leaves reached 101 ps.
L41 gives the builder that aim as a limit (the layout tool's own option,
in ``tools/tools.mk``), which it then keeps everywhere with 600 more
buffers.

Spare outputs
-------------

The ring trial joins every pin of every spare cell with the other wiring
held. On L41 it stopped before routing, because 46 of the 1,100 spare
outputs had no access point::

    [ERROR DRT-0073] No access point for spare_000_mux2/X (sg13g2_mux2_1). 46 pins have none
      (sg13g2_a22oi_1/Y ...: 15, sg13g2_mux2_1/X ...: 15, sg13g2_sdfrbpq_1/Q ...: 12, ...)

An open output is no net, so routing lays other wires over it. L42 kept
Metal2 and Metal3 clear 0.5 um round each spare output during routing and
released the space afterwards. The router then shorted the tie nets of the
inputs beside each output to the keep-outs (3,002 shorts, 667 spacing
violations) and stopped with 3,669. Keep-outs of the pin shape alone on
Metal2, tried on L37's placement, still left 1,506. Both were dropped.

L43 routes every spare output to an antenna diode (``sg13g2_antennanp``)
in its cluster, so routing itself keeps a way out of each output pin. A fix
moves the output and its diode onto the new net together, and the diode
then protects the new wire. The diodes add 0.006 mm2, and the floorplan now
counts 0.026 mm2 of spares, which puts the fixed core at 70.1%. The outline
stays as fixed, within its 72% stop.

=====  ==========================================  ================  ==========================  =========  =========  ========
Run    Change                                      Tree latency      Insertion, slow (min,       Setup      Hold       Overflow
                                                                     mean, max)
=====  ==========================================  ================  ==========================  =========  =========  ========
L37    arrangement of 2.0                          1.77-2.45 ns      1.949, 2.260, 2.396 ns      +0.423 ns  +0.118 ns  39
L40    clock cells named                           1.98-2.67 ns      2.153, 2.456, 2.602 ns      +0.426 ns  +0.119 ns  n/a
L41    slew aim of 83.6 ps at the registers        1.68-2.42 ns      1.870, 2.176, 2.356 ns      +0.472 ns  +0.120 ns  39
L42    keep-outs over the spare outputs            n/a               n/a                         n/a        n/a        n/a
L43    a diode on every spare output               1.47-2.18 ns      1.639, 1.970, 2.180 ns      +0.470 ns  +0.120 ns  11
=====  ==========================================  ================  ==========================  =========  =========  ========

Setup and hold are the flow's, on extracted wires, in the worst mode at the
slow and fast corner. Overflow is the global router's congestion report
after the tree and the repair. L42 was stopped in detailed routing.

The trials
----------

Both trials ran the metal-only ECO stage on L43 (``make trial-signoff``).

L44 is the ring trial: 100 clusters, 5,000 pins on 2,600 nets (a ring net
for each spare cell, the diode net that each output leaves and the tie
nets that the inputs leave). Routing was clean, with 22,627 um of new wire::

    [INFO DRT-0199]   Number of violations = 0.
    PASS  frozen       12 of 12 items passed, 110 s
    PASS  goals        8 of 8 items passed, 0 s

The ring joins each spare flop's clock pin to logic, so the sign-off counts
every spare gate of a cluster as a clock tree cell. The ring configuration
lets off the spare cells for that, and the trees of clk and pclk keep every
cell and sink.

L45 is the stitch trial: ``spare_072_flop`` goes into chain 13 between
flops 76 and 77, with its scan input from flop 76, its output and diode to
flop 77's scan input, its scan enable on a scan-enable net of 7 loads, its
clock on ``clknet_leaf_3__001144_`` (flop 76's leaf, 4 loads) and its reset
on a core reset net of 4 loads. The 7 nets took 602 um of wire with no
violation. ``frozen`` passed its 12 items with the flop under ``except``,
and every goal passed. The sign-off timing of the stitched layout passed
in every mode, shift included, and the scan-shift simulation read the
chain at its new length::

    PASS  slack        60 of 60 items passed, 252 s
    figures: period_ns=7.6368 setup_slack_ns=0.4744 hold_slack_ns=0.1175 timed_endpoints=1.4425e+05
    scan_shift:     13  clk      1166      1166      2461           0        0  pass
    scan_shift: PASS, all 16 chains shift at their listed lengths (17555 scan flops, 2 s)

Hold in shift mode is +0.118 ns at the fast corner at its worst, on a scan
path in chain 7 that the stitch does not touch.

Open after these runs: 11 tracks of global-route overflow, against 7 in
1.x and the 7 that 2.0 keeps as a bar. They sit at the west corner of the
middle grid pair's mouths, as in 1.x. L46 put every grid memory's pin edge
on an edge of the router's cells, so that no cell at a channel side is cut
by a memory. Its overflow was 39 tracks, in the band below the same
corner, and it was dropped.
