Layouts 15 to 17: hold margin, scan enable and global-route overflow
====================================================================

Layouts L15 to L17 take out what run F5 left open on layout L14: the thin
hold margin on the memory inputs, the untimed scan enable and the global
router's overflow at the grid channel mouths. The outline is now fixed in
the layout settings (commit 1864030), so every run below has the frozen die
of 3232.68 x 2158.38 um. Each layout ran the whole flow at 6 to 8 threads in
3 to 4 minutes; the experiments ran at 4 or 5 threads beside them.

Hold on the memory inputs
-------------------------

L14 ended at +0.056 ns of hold in the flow and +0.048 ns at sign-off, on the
BIST address of ``u_grid_mem_0``, although the flow asks repair for 0.1 ns.
The post-tree repair did reach its margin (+0.100 ns), and so did the repair
at global route (+0.101 ns). Detailed routing then took 0.045 ns away: the
repair works on global-route wires, and the memory inputs sit behind short
nets from a flop in the channel, where a few picoseconds of routed
capacitance decide the slack. The skew between launch and capture is not
the cause. At the fast corner the memory clock leads its registers by only
0.086 ns, and that lead helps hold.

The flow now repairs hold to 0.15 ns, and a new stage after detailed routing
(``flow/eco_hold.tcl``, ``make route``) extracts the routed design at both
corners. It puts a delay cell in front of every memory or register input
with less than 0.12 ns of hold, as long as the input keeps 0.5 ns of setup,
and then routes and fills incrementally. The margin allows for the 8 ps by
which the flow read hold better than sign-off on L14.

With the repair margin alone (HOLD_SLACK_MARGIN 0.15), the routed hold came
out at +0.089 ns. At 0.1 ns in the same run it was +0.033 ns.

The memory clock delay buffers had a fault of their own. In the first run
with the new margin, ``u_cap_mem_1``'s lead fell from 0.231 ns after the
tree to 0.091 ns routed. Its last delay buffer, a ``sg13g2_buf_1``, stood
188 um from the clock pin, and the routed wire slowed it. The buffers are
now placed beside the clock pin, outside the keep-out. A buffer that lands
no size in the lead window is taken out again: one lead of 0.307 ns had
gone to 0.175 ns with the smallest buffer.

========  ==========================================  =========  =========  ============  =============
Run       Change                                      Setup      Hold       ECO cells     Memory leads
========  ==========================================  =========  =========  ============  =============
L14       (commit 6ba854b)                            +0.316 ns  +0.056 ns  none          0.23-0.36 ns
L15       margin 0.15, buffers at the pin, ECO on     +0.342 ns  +0.092 ns  4             0.227-0.353 ns
          memory inputs (commit de345df)
L16       L15 with the router's new reserves, ECO on  +0.303 ns  +0.098 ns  44            0.243-0.347 ns
          register inputs too (commit 705abf7)
L17       L16 with one cell a memory input            +0.303 ns  +0.098 ns  33            0.243-0.347 ns
          (commit 8c7f2d5)
========  ==========================================  =========  =========  ============  =============

The slack is the flow's own, on extracted wires, in the worst mode. A
sign-off run of the timing group alone on L15 (``--only timing``) passed all
8 checks, with setup +0.351 ns and hold +0.102 ns. In L16 each memory input
under the margin got two delay cells, because the memories also count as
registers. The second cell served nothing, and setup kept 3.4 ns there. L17
takes it out (commit 8c7f2d5).

Scan enable in shift mode
-------------------------

Shift mode now holds only ``test_mode`` by case analysis, and ``scan_en``
is timed as a south-edge input with its 40% budget (16 ns) against the
25 MHz shift clock. The flow first timed ``scan_en`` against the core clock
as well. Post-tree repair then started from -2.533 ns and 4,187 failing
endpoints, most of them the scan enables of the ``pclk`` chain, which the
crossing bound of one core period ties to the 130 MHz clock. That repair
would chase a budget that no tester uses, so the flow still cuts
``scan_en``. Its tree is built for slew and fanout (8 loads a net at most),
and the routed timing of shift mode checks its delay and slew at both
corners. On L15 the scan enable arrives with 13.1 ns of setup to spare at
the slow corner, and sign-off's ``electrical``, ``slack`` and ``clocks``
checks pass in shift mode.

Global-route overflow
---------------------

On L14 the global router left 673 tracks of overflow on 569 edges, and 717
on L15 after repair. Every edge had free tracks, and detailed routing was
clean. The overflow sat at the mouths of the channels of the middle grid
pairs (``congestion-l14.png``, made by ``make congestion-picture``, with
the memories in blue), and 85% of it was on Metal2 and Metal3, the layers
with the largest reserves (0.65 and 0.5). Most of the nets there are the
read data of the grid memories, leaving the channel for the detector.

The ideas were judged at global route:

==========  ==================================================  ==================  =========
Run         Change from L15                                     Overflow, tracks    Setup
==========  ==================================================  ==================  =========
exp. 1      reserves 0.5 and 0.4, placement included            49, 77 after        +0.179 ns
                                                                repair
exp. 2      exp. 1 with 40% aprons 60 um deep at every mouth    167                 not read
exp. 3      exp. 1 with 160 um grid channels                    46                  +0.382 ns
exp. 4      exp. 1 with up to 100 rounds (ends after 26)        49                  not routed
exp. 5      reserves 0.4 and 0.3, placement included            6, 12               -0.284 ns
exp. 6      exp. 1 with a 10 um pin halo                        52                  +0.360 ns
exp. 7      exp. 1 with the pin edges 0.8 um into the           47                  +0.339 ns
            router's 7.2 um squares
exp. 8      pin edges aligned, reserves as in L15               774                 +0.431 ns
exp. 9      reserves 0.4 and 0.3 in the global router only      6, 8                +0.258 ns
exp. 10     0.5 and 0.4 in the global router only               43, 64              +0.285 ns
L16         0.4 and 0.2 in the global router only               4, 7                +0.303 ns
exp. 11     L16 with Metal5 at 0.05                             2, 3                +0.254 ns
exp. 12     L16 with Metal3 at 0.1 and Metal5 at 0.05           1, 5                +0.238 ns
exp. 13     L16 with Metal3 at 0.1 and Metal5 at 0              0                   +0.315 ns
exp. 14     L16 with timing left out of global routing          3, 5                +0.317 ns
==========  ==================================================  ==================  =========

Thinning the logic in front of the mouths made it worse, since the cells
that moved away lengthened their nets. A wider channel, a wider pin halo and
pin edges aligned to the router's grid changed little, so the mouth's width
and the squares that the memories cover are not the cause. Lower reserves
took the overflow down. With them in placement as well, the placer packed
the middle band and one run missed setup on a 1.98 ns slew, so L16 keeps
placement's reserves and sets 0.4 on Metal2 and 0.2 on Metal3 for the global
router alone (``flow/global_route.tcl``). Its demand is then 29% of the
capacity left on Metal2 and 26% on Metal3. What is left is a single track on
each of four edges: three horizontal ones in the column at x 2332.8 um just
above and below the west memory of the middle pairs, where the read data
turn west out of the mouth, and one vertical one at the east memory's pin
edge (``congestion-l17.png``).

The overflow count is against the reserved capacity, so lower reserves
also hide demand. The router's own measure of how full an area is against
what detailed routing can fill read 102% at the tightest spot of L14 (0.0%
of the die over 100%), and 104% for L16 (0.2% of the die over 100%).
Exp. 13, with no reserve on Metal5, reads zero overflow but 118% (2.0% of
the die over 100%), so it only moves the problem, and it was dropped.
Detailed routing ends with no violation in every run. The overflow of L16
and L17 is therefore 4 tracks, not zero. Its cause is the read data of the
two middle pairs turning west at one corner of each mouth, and no change
of the floorplan that was tried took it out.

Results
-------

L17 is L16 without the second delay cells. It has the same global route, 4
tracks of overflow (7 after the repairs that follow it), router DRC 0, and
the same hand-off views. Run F6 is the sign-off command's whole run on L16,
and run F7 the clean ``make signoff`` on L17 (*Sign-off 6 and 7*).
