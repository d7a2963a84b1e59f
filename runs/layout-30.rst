Layouts 29 to 38: arrangements on the derivative's outline
==========================================================

Release 2.0 lays the block out again in a die of 3056.04 x 2037.42 um, sized
for 70% utilization (commit 2519640), with the clamp interrupt in the RTL.
The memory tiers keep their height, so the middle band shrinks from 528 to
411 um of placeable height and the array from about 1,064 to 857 um of
width. Each arrangement below ran synthesis, placement, the clock tree and
the post-tree repair, then the flow's own global route, at 8 threads unless
the table says otherwise (1 to 3 minutes each). Arrangements were ranked by
the overflow in tracks that global routing leaves after the tree and the
repair, read beside the router's fill of its tightest area and the
congestion picture. Only the chosen one was routed in detail.

Densities are the placed standard-cell area in a region over its free area
(the region less the macros and their halos), from the placed DEF.

Layout 29: the arrangement of 1.x
---------------------------------

L29 keeps the 1.x floorplan scaled to the new core: channels of 120 and
140 um kept free of logic during global placement by soft blockages. The
array placed at 71.4%, the grid block's middle band at 65.0% and the capture
block's middle band at 71.2%, while the grid channels held 13.8%. Global
routing overflowed by 1,215 tracks, nearly all of it in the middle band
between the west and middle grid pairs, where the read data of twelve grids
come out of the channels and the band's own logic sits at its densest::

    [INFO GRT-9010] 1091 gcell edges exceed the adjusted capacity by 1154 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (2145.6, 1123.2) (2174.4, 1152.0) um: 110% of what detailed routing can fill; 2.4% of the die is above 100%.

``congestion-l29.png`` shows it (titled arrangement A).

Logic in the channels
---------------------

The band was full while the channels beside it were nearly empty, so the
later runs let global placement use the channels. With the channels open
(L30) every region came to between 54% and 63%, and the overflow fell to
238 tracks, now at the mouths of the middle grid pair. A soft blockage over
the last 100 um of each channel (L31) moved the crowd to just inside the
channel and doubled the overflow. Widening every grid channel to 170 um
(L33) drew more logic into the channels and made the middle mouths worse.

A density limit over each channel during global placement spread that
logic instead (L34 to L36). At 40% the channels still filled their mouths;
at 15% the logic went back into the band, which reached 68%, and Metal5
overflowed there. 25% gave 105 tracks, the rest at the middle pair's mouths.
Widening that pair's channel alone to 170 um (L32 without a limit, L37
with 25%) left 39 tracks in 27 single edges at the mouth corners of the
middle and west pairs. A further limit of 30% in the band in front of each
mouth (L38) made it worse again. L37 is the arrangement of release 2.0
(commit d4ffdc6).

The detailed placer refuses fixed cells under a density limit, and the read
registers are fixed in the channels before placement. The limits therefore
serve global placement only, and the spare-cell step removes them before
detailed placement.

=====  ==========================================  ==========  =========  ==============  ===========================
Run    Change                                      Overflow    Tightest   Clock latency   Densities (array, band)
=====  ==========================================  ==========  =========  ==============  ===========================
L29    1.x arrangement, channels blocked           1,215       110%       1.82-2.41 ns    71.4%, 65.0%
L30    channels open                               238         114%       1.56-2.33 ns    56.9%, 57.0%
L31    L30, mouths blocked 100 um                  497         n/a        1.70-2.49 ns    57.7%, 58.1%
L32    L30, middle grid channel 170 um             313         n/a        1.64-2.31 ns    61.7%, 61.4%
L33    L30, every grid channel 170 um              1,239       n/a        1.82-2.55 ns    58.0%, 58.8%
L34    channels limited to 40%                     801         n/a        1.49-2.25 ns    62.8%, 64.3%
L35    channels limited to 25%                     105         n/a        1.96-2.62 ns    64.9%, 66.5%
L36    channels limited to 15%                     194         n/a        1.56-2.29 ns    66.6%, 68.0%
L37    L35 with the middle grid channel 170 um     39          110%       1.77-2.45 ns    65.7%, 67.6%
L38    L37, band before each mouth limited to 30%  635         n/a        1.83-2.55 ns    66.9%, 66.1%
=====  ==========================================  ==========  =========  ==============  ===========================

Overflow is the total of the global router's congestion report after the
tree and the repair. Clock latency is the tree builder's estimate for
``clk`` right after the tree. The band figure of L29 and L37 is the grid
block's middle band, of the others the whole middle band. L38 ran at 6
threads. Router fill was read only where the table gives it.

The overflow moves a long way between runs that differ little (L32 against
L33, L35 against L36), so no single figure above ranks two close
arrangements. The trend that holds across them is that the channels must
take some logic, but not so much that it crowds their mouths.

L37 routed in detail
--------------------

L37 was routed and went through the hold ECO at 8 threads in 2.4 minutes.
Routing was clean, the hold ECO put in 61 delay cells, and the flow's timing
of the extracted design passed in every mode::

    check_route: summary: setup WNS 0.423 ns (func slow), TNS 0.00 ns, hold WNS 0.118 ns (func fast), hold TNS 0.00 ns, DRC 0
    check_route: pass route_memory_clock_func_slow: leads from 0.262 to 0.371 ns over 17 memories

The slow insertion view gives ``clk`` 1.949 ns at the earliest register,
2.260 ns mean and 2.396 ns at the latest, within 1.0's 2.28 and 2.47 ns.

Open after these runs: 39 tracks of global-route overflow against the 7 of
1.x. ``congestion-l37.png`` shows where they are.
