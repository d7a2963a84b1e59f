Layouts 69 and 70: the ECO trials on release 3.0
================================================

Both trials of the metal-only ECO stage ran on L67, the layout of release 3.0
(*Layouts 47 to 68*), as release 2.0's trials L44 and L45 ran on L43
(*Layouts 40 to 46*). L67 was rebuilt from commit f6922bb in a build folder of
its own with ``make finish route-timing check-route views NUM_CORES=8``, and
its final DEF has the same MD5 as the main build's
(``afc80fd714e9f72aaaf59591c760ac3d``). Both tables were generated again from
that DEF with ``TRIAL_LAYOUT=L67``, and each trial ran as ``make
trial-signoff`` at 4 threads. Main moved on to commit 2e96564 during these
runs, but none of its changes touched the RTL, the constraints or the flow's
scripts and settings, so the layout of the trials is still L67's.

Ring trial
----------

L69 joins every pin of every spare cell in its cluster's ring. The table is
the one that L43 gave, because 3.0 keeps the 100 clusters and their net names.
Only its header line changed. The router held every other net and had no
violation left after its third iteration::

    eco_route: 5000 pins in eco/trial_ring.csv
    eco_route: 2600 nets change, 1100 of them new
    eco_route: 104547 nets held as 1747091 special shapes
    [INFO DRT-0199]   Number of violations = 27.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 22717 um.
    PASS  frozen       12 of 12 items passed, 189 s
            note: clock_tree: frozen.except allows 1100 changes
    PASS  goals        8 of 8 items passed, 0 s

The new wire is 10,334 um on Metal2, 12,207 um on Metal3 and 175 um on Metal4,
and the antenna check found no violation. The bench (16 of 16) and the
placement check (3 of 3) that feed the goals passed as well.

Stitch trial
------------

On L67 the stitch generator first put ``spare_093_flop`` into chain 14
between flops 203 and 204, the ``fail_q`` flops of the collars of
``u_grid_mem_4`` and ``u_grid_mem_5``. It clocked the flop from the leaf of
flop 204, the later one, because it took whichever of the two leaves lay
nearer. The stitch configuration and L45 join the leaf of the chain flop
before the stitched one. The generator now takes that leaf alone, and on L67
the cheapest pair is then in chain 9::

    eco_stitch_table:   u_mbist.address\[9\]: 7 loads, 6.7 um from spare_086_flop
    eco_stitch_table:   clknet_leaf_2__001065_: 7 loads, 6.7 um from spare_086_flop
    eco_stitch_table:   net25603: 7 loads, 6.7 um from spare_086_flop
    eco_stitch_table:   net31831: 6 loads, 4.8 um from spare_086_flop
    eco_stitch_table: spare_086_flop goes into chain 9 between flops 121 and 122, 34.7 um to its nets in all

L70 takes ``spare_086_flop``. Its scan input comes from flop 121
(``u_mbist.address[9]``), and its output and diode drive the scan input of
flop 122 (``gen_lane[2].u_lane.gen_group[1].gen_corr[5].u_corr.high_q[8]``).
Its clock joins ``clknet_leaf_2__001065_``, the leaf of flop 121, its scan
enable ``net31831`` and its reset ``net25603`` of the core reset tree. Every
joined net had 7 loads or fewer before the join. The configuration lets off
``spare_086_flop`` under ``except``. The 7 nets took 326 um of wire with no
violation in either iteration. ``frozen`` passed its 12 items with that one
clock tree change, and the 8 goals passed. The sign-off timing passed in every
mode, shift included, and the chain shifts at its new length::

    PASS  slack        60 of 60 items passed, 402 s
    figures: period_ns=7.6368 setup_slack_ns=0.41372 hold_slack_ns=0.11457 timed_endpoints=1.4048e+05
    scan_shift:      9  clk      1147      1147      2423           0        0  pass
    scan_shift: PASS, all 16 chains shift at their listed lengths (17271 scan flops, 3 s)

For comparison, the sign-off timing checks were also run on L67 itself.
Setup at the slow corner does not move. The new scan path from
``spare_086_flop`` into flop 122 becomes the worst hold path at the fast
corner in every mode, at +0.115 ns. The sign-off times the hold of a scan
input in the functional and BIST modes as well, so the path shows there too.

=====  ===========================  ===========================  ========================
Mode   L67, setup and hold          L70, setup and hold          L45 (2.0), setup and hold
=====  ===========================  ===========================  ========================
func   +0.414 ns, +0.121 ns         +0.414 ns, +0.115 ns         not recorded by mode
mbist  +0.414 ns, +0.121 ns         +0.414 ns, +0.115 ns         not recorded by mode
shift  +9.767 ns, +0.143 ns         +9.767 ns, +0.115 ns         hold +0.118 ns
worst  +0.414 ns, +0.121 ns         +0.414 ns, +0.115 ns         +0.474 ns, +0.118 ns
=====  ===========================  ===========================  ========================

The sign-off command's slack: setup at the slow corner, hold at the fast one.
The flow repairs hold to 0.145 ns. A metal-only ECO can add no delay cell, so
the new path keeps the hold that its wires give it. That is within the
sign-off bar of 0 but 0.03 ns below the flow's repair target. In L45 the
worst hold stayed on a path that the stitch did not touch.

Beside release 2.0
------------------

==============================  =================  =================  ====================  ====================
Figure                          L44, ring on L43   L69, ring on L67   L45, stitch on L43    L70, stitch on L67
==============================  =================  =================  ====================  ====================
Pins moved                      5,000              5,000              7                     7
Nets routed again (new)         2,600              2,600 (1,100)      7                     7 (1)
Routed length                   22,627 um          22,717 um          602 um                326 um
Router violations at the end    0                  0                  0                     0
``frozen`` items                12 of 12           12 of 12           12 of 12              12 of 12
Goals                           8 of 8             8 of 8             every goal            8 of 8
Stitched flop                   n/a                n/a                ``spare_072_flop``,   ``spare_086_flop``,
                                                                      chain 13 after flop   chain 9 after flop
                                                                      76                    121
Clock leaf (loads before)       n/a                n/a                flop 76's (4)         flop 121's (7)
Chain length after the stitch   n/a                n/a                1,166                 1,147
Scan flops in all               n/a                n/a                17,555                17,271
Sign-off setup, hold            not timed          not timed          +0.474 ns, +0.118 ns  +0.414 ns, +0.115 ns
==============================  =================  =================  ====================  ====================

Open and not run
----------------

* The stitched path's hold, +0.115 ns, is below the 0.145 ns to which the
  flow repairs hold. Another pair for the stitch was not tried.
* The ring trial was not timed, as in 2.0, since ``make trial-signoff``
  runs only ``frozen`` and the goals for it.
* Neither trial ran DRC, LVS, equivalence or the sign-off command's other
  checks. The new wiring was checked only by the router's own DRC and
  antenna check.
