Layouts 47 to 68: the floorplan of release 3.0
===============================================

Release 3.0 stores the burst in one 2048x64 macro (``u_cap_mem``) in place of
four 512x64 ones, so the block holds 14 macros of 2.373 mm2. The floorplan
script sized the new netlist for 70% in a core of 2972.64 x 1969.38 um and a
die of 3010.44 x 2007.18 um (6.042 mm2, commit a959c58). The tiers keep their
height, so the middle band has 380.42 um of placeable height against 410.66 um
in 2.0. The capture macro is 626.70 um wide upright and fills one tier.

Each arrangement ran synthesis, placement, the clock tree and the post-tree
repair, then the flow's own global route, at 4 threads (90 to 130 s each).
Arrangements were ranked as in *Layouts 29 to 38*: by the overflow that the
global router reports after the tree and the repair, beside its fill of the
tightest area and the congestion picture. Only the chosen one was routed in
detail. Densities are the placed standard-cell area in a region over its free
area (the region less the macros and a 10 um margin round them), from the
placed DEF.

Region budget
-------------

Before the first run the cells that L43 placed in each region were set
against the free area of the regions in the first arrangement (capture macro
in the north tier's west end, a 120 um channel in front of its pins, the
scratch and grid pairs as in 2.0). Three quarters of L43's capture wrapper
cells were taken off the capture channel, since the new wrapper has a quarter
of them. The array includes the south tier's west end that the capture macro
leaves free.

======================  ==========  ==========  =============  ============
Region                  Free, mm2   L43 cells,  Placed         Final
                                    mm2         density        density
======================  ==========  ==========  =============  ============
array                   1.637       1.076       65.7%          68.9%
capture band            0.292       0.137       46.9%          49.3%
grid band               0.630       0.460       73.0%          79.0%
capture channel         0.086       0.028       32.5%          34.8%
grid channels           0.612       0.168       27.5%          29.9%
whole core              3.258       1.869       57.4%          60.9%
======================  ==========  ==========  =============  ============

Only the grid block's middle band passes 70%. It would have to shed about
0.04 mm2 to sit with the array at 66%, and the west of the block has room
for it, since the array and the capture band together would hold 64%.

Arrangements
------------

=====  =============================================  ========  ===========  ======================  ==============
Run    Change                                         Overflow  Fill         Densities (array,       Setup, hold
                                                                             capture band, grid      after the tree
                                                                             band, capture channel,
                                                                             grid channels)
=====  =============================================  ========  ===========  ======================  ==============
L47    capture macro north-west, scratch as in 2.0,   458       112%, 0.6%   65.0, 63.9, 65.5,       -1.807, +0.150
       middle grid channel 170 um                                            22.7, 27.6
L48    L47, scratch in the south-west corner          307       109%, 0.5%   65.0, 63.5, 66.0,       -1.697, +0.150
                                                                             22.1, 27.3
L49    L47, middle grid channel 200 um                1,058     113%, 0.8%   65.6, 64.7, 66.7,       -1.744, +0.150
                                                                             22.0, 27.0
L50    L48, middle grid channel 200 um                57        109%, 0.4%   65.7, 64.4, 66.7,       -2.130, +0.150
                                                                             21.7, 26.8
L51    L50, middle grid channel 230 um                57        112%, 1.0%   66.6, 65.3, 68.4,       -1.648, +0.125
                                                                             22.1, 25.9
L52    L50, outer grid channels 160 um                76        111%, 0.7%   66.9, 65.8, 68.3,       -1.761, +0.150
                                                                             21.8, 25.8
L53    L50, keep-outs 30 um deep at the mouths'       146       107%, 0.4%   66.0, 64.5, 66.4,       -1.748, +0.150
       corners                                                               21.1, 27.2
L54    L50, band halo 15 um                           226       109%, 0.6%   65.9, 64.5, 66.3,       -1.706, +0.150
                                                                             21.9, 27.1
L55    L50, capture macro's lead aimed at 0.8 ns      70        107%, 0.5%   65.7, 64.4, 66.7,       -1.767, +0.150
                                                                             21.7, 26.8
L56    L55, band halo 5 um                            112       108%, 0.3%   65.5, 63.9, 67.1,       -1.663, +0.150
                                                                             22.1, 27.6
L57    L55, channels limited to 30%                   164       110%, 0.7%   65.0, 63.3, 66.1,       -1.545, +0.150
                                                                             24.2, 29.8
L58    L55, channels limited to 20%                   67        108%, 0.8%   66.6, 65.3, 67.9,       -1.701, +0.150
                                                                             18.9, 23.9
=====  =============================================  ========  ===========  ======================  ==============

Overflow is the total of the global router's congestion report (GRT-9010).
Fill is the router's fill of its tightest area and the share of the die
above 100% (GRT-9011). Setup and hold are the post-tree repair's worst slack
at the slow corner, in ns. Every setup figure is the capture macro's read
data into ``u_cap_mem.rdata``, timed as a single-cycle path until the
constraints give it its two cycles. From L51 on, the capture macro's clock
lead is aimed at 0.8 ns (below). L51 and L52 slide the south pins west to
stay clear of the wider grid block.

Cause and fix
-------------

Every arrangement placed the grid band at 65% to 68%, not the 73% of the
budget: global placement moved about 0.03 mm2 of ``u_regs`` and 0.03 mm2 of
``u_detector`` west into the array. The overflow instead gathered in the
middle grid pair's channel, on vertical edges of Metal2 and Metal4 within
80 um of both mouths. In L47 and L49 the router's extra iterations still
left 1,113 and 1,545 tracks at the 13th and ended at 458 and 1,058, while
L50 fell below 100 within ten::

    L49  [INFO GRT-9038] Overflow: 1545 tracks on 1359 gcell edges, 0 edges short of tracks.   (iteration 13)
    L50  [INFO GRT-9038] Overflow: 69 tracks on 66 gcell edges, 0 edges short of tracks.      (iteration 11)

The cell densities in and in front of the middle channel of L49 and L50 are
within two points of each other, so the cells there do not tell them apart.
What does is the scratch memory. With it at the array's east end, back to
back with the first grid pair, the north tier beside the grid block takes
none of the logic that the grid band sheds, and both pairs of runs converged
only with the scratch in the south-west corner (L48 against L47, L50 against
L49). The corner was free because the capture macro fills the north tier.
The middle channel is 200 um, 60 um wider than the outer ones, since 170 um
left 307 tracks (L48). 230 um gave no more (L51).

What remains lies at the two corners of the mouths that flank grids 1 and 2
(7 and 8), where the read data turn west into the band. Keep-outs at those
corners (L53), a wider or narrower band halo (L54, L56) and other channel
limits (L57, L58) did not lower it, and a change of the capture macro's
clock alone moved it between 57 and 70 tracks (L50, L55). No later run was
made, because the runs no longer converged on a change that a cause could
account for.

The capture macro's clock lead
------------------------------

The capture macro's read register takes A_DOUT at the second edge, so its
reads need no lead. Its inputs hold 0.85 ns (address and controls) and
1.05 ns (data) at the slow corner, against 0.35 to 0.4 ns from a register's
clock to its output, and the lead counts towards both. ``memory_clock.tcl``
therefore leaves the capture macro between 0.76 and 0.84 ns and buffers it
only above that. The tree gave it 0.617 ns without a buffer. At that lead the
routed layout holds 53 delay cells and hold buffers on its inputs (41 on 30
data bits, 12 on 8 BIST address bits, 0.0006 mm2), 51 of them in its
channel, which they fill by less than one point.

L59 routed the arrangement of L55 at commit a119d7b. Its memory leads grew by
0.06 to 0.13 ns through repair and routing, against 0.02 to 0.08 ns in 2.0,
and three grids ended above 0.4 ns::

    u_grid_mem_2.u_macro        2.016        232     0.485
    u_grid_mem_7.u_macro        2.065        232     0.433
    u_grid_mem_8.u_macro        2.070        232     0.426

L60 aims the single-cycle memories at 0.22 ns (commit fbf60e0). The
placement is that of L55 and L59, the tree's buffers on the memory clocks
changed, and the global route moved to 54 tracks.

L60
---

L60 is ``make finish route-timing`` and ``make views`` at 4 threads, 4 and
2.5 minutes from the tree on.
``runs/congestion-l60.png`` shows the global router's overflow over the
memories.

===================================  ======================  ======================
Figure                               L43 (2.0)               L60
===================================  ======================  ======================
Global-route overflow                11 tracks               54 tracks
Router fill, tightest area           112%, 0.5% above 100%   108%, 0.4% above 100%
Router DRC, route and hold ECO       0, 0                    0, 0
Utilization, placed and final        72.4%, 74.3%            72.2%, 73.9%
Array, placed and final              65.9%, 69.1%            65.7%, 68.6%
Capture band                         65.8%, 69.3%            64.4%, 66.7%
Grid band                            67.8%, 73.5%            66.7%, 71.9%
Capture channels                     31.3%, 33.4%            21.7%, 23.0%
Grid channels                        27.7%, 30.2%            26.8%, 29.2%
Slow insertion, min, mean, max       1.639, 1.970, 2.180 ns  1.578, 2.171, 2.341 ns
Memory leads, single-cycle           0.286 to 0.388 ns       0.267 to 0.378 ns
Capture macro lead                   n/a                     0.682 ns
Setup, slow corner                   +0.470 ns               -1.808 ns (64 capture
                                                             read bits), +0.170 ns
                                                             with the multicycle
Hold, fast corner                    +0.120 ns               +0.106 ns
Hold delay cells (ECO)               56                      22
Spare lattice                        100 clusters            100 of 113 points,
                                                             164 um pitch
===================================  ======================  ======================

The route check fails only on the capture read data, as it must until the
constraints land::

    check_route: pass route_memory_clock_func_slow: leads from 0.267 to 0.682 ns over 14 memories
    check_route: summary: setup WNS -1.808 ns (func slow), TNS -114.83 ns, hold WNS 0.106 ns (func fast), hold TNS 0.00 ns, DRC 0
    check_route: 2 checks failed

The 64 failing endpoints in the functional and BIST modes are
``u_cap_mem.rdata[*]``. With a multicycle of 2 (setup) and 1 (hold) from the
macro's clock to that register added to a copy of the routed timing script,
the worst setup at the slow corner is +0.170 ns, on the register file's read
of ``u_regs.south_q[15]`` (L59: +0.369 ns on ``u_regs.north_q[48]``). The
post-tree repair and the setup ECO both ran against the capture paths'
-1.8 ns, so setup is to be read again once the constraints hold the
multicycle. The placement check passes on the placed and the final DEF
(72.2% and 73.9%), and ``make check-abstract`` passes in derivative mode
against the abstracts of 1.0 and 2.0, with the south pins centred at 0.3143
of the width as in 2.0.

L61 to L68: with the capture multicycle
---------------------------------------

From L61 on the constraints hold the capture memory's multicycle (commit
6418d9e), and every run is ``make finish route-timing check-route`` at 8
threads, the project's count, in the working build (4 to 6 minutes from
synthesis). The global route changes with the thread count: L61 is L60's
arrangement at 8 threads with the multicycle, and it ended at 369 tracks,
all at the mouths of the middle grid channels.

Every net between a channel and the middle band crosses the channel's
mouth on Metal2 or Metal4, since the memories block both. Counted from the
placed DEF, 590 nets joined the south middle channel to the band in L61
(533 in the north one), against 393 and 406 in L43. The mouth of a 200 um
channel has about 600 vertical tracks after the router's reserve, so the
middle channels were full. The channel's density limit for global
placement, not its width, sets that count: filled to a quarter, the wider
channel took more logic, and its nets leave through the same mouth. L62
holds the middle channel to 12% and leaves the outer ones at 25%.

=====  ===================================================  ========  ====================  ==============
Run    Change                                               Overflow  Mouth nets, middle    Setup, hold
                                                                      channels (S, N)       routed
=====  ===================================================  ========  ====================  ==============
L61    L60 at 8 threads, with the multicycle                369       590, 533              +0.352, +0.119
L62    middle channel limited to 12%                        57        468, 456              +0.304, +0.097
L63    L62, outer channels 18% (west) and 30% (east),       228                             n/a
       leads aimed at 0.28 ns
L64    L63, middle channel 8%                               176                             n/a
L65    L62, leads aimed at 0.28 ns                          49                              +0.340, +0.095
L66    L65, east channel 20%                                77                              +0.445, +0.112
L67    L65, leads aimed at 0.30 ns, hold ECO to 0.145 ns    50                              +0.402, +0.123
L68    L67, west channel 18%                                62                              +0.423, +0.113
=====  ===================================================  ========  ====================  ==============

Overflow is the global router's total after the post-tree repair, in
tracks. Setup and hold are the routed design's worst slack in the flow's
own timing (slow and fast corner, every mode), in ns. L63 and L64 were
stopped in detailed routing once their global route had ranked them.

With the middle channels relieved, what is left is horizontal congestion
on a line across the middle band at x = 2,040 to 2,060 um, the west edge of
the middle channels, where their nets turn west and meet the band's traffic
between the grid block and the array, and at the two mouth corners beside
grids 1 and 2 (7 and 8). Moving logic east of that line (an east channel at
30%, L63) or out of the channels into the band (L64, L66, L68) raised it.

Routing moved the grids' clock leads between the tree and the routed layout
by -0.07 to +0.05 ns, the south middle grids losing most. With the aim at
0.22 ns four grids ended under 0.2 ns in L62, and at 0.28 ns one did in L65.
L67 aims at 0.30 ns. The hold ECO's margin goes from 0.12 to 0.145 ns,
since L65 ended at 0.095 ns on the inputs of a grid whose lead routing had
shortened.

L67 is the layout of release 3.0 (commit f6922bb, views at abefb9b).
``runs/congestion-l67.png`` shows its 50 tracks on 38 edges, at the west
corners of the middle channels' mouths and the east corners of the west
channels' mouths::

    [INFO GRT-9010] 49 gcell edges exceed the adjusted capacity by 50 tracks; all have free tracks.
    check_route: pass route_memory_clock_func_slow: leads from 0.225 to 0.835 ns over 14 memories
    check_route: summary: setup WNS 0.402 ns (func slow), TNS 0.00 ns, hold WNS 0.123 ns (func fast), hold TNS 0.00 ns, DRC 0

===================================  ======================  ======================  ======================
Figure                               L43 (2.0)               L60                     L67 (3.0)
===================================  ======================  ======================  ======================
Global-route overflow                11 tracks               54 tracks               50 tracks
Router fill, tightest area           112%, 0.5% above 100%   108%, 0.4% above 100%   114%, 0.6% above 100%
Router DRC, route and hold ECO       0, 0                    0, 0                    0, 0
Utilization, placed and final        72.4%, 74.3%            72.2%, 73.9%            72.2%, 73.9%
Array, placed and final              65.9%, 69.1%            65.7%, 68.6%            66.7%, 69.7%
Capture band                         65.8%, 69.3%            64.4%, 66.7%            65.2%, 67.4%
Grid band                            67.8%, 73.5%            66.7%, 71.9%            67.6%, 72.7%
Capture channels                     31.3%, 33.4%            21.7%, 23.0%            22.1%, 23.2%
Grid channels                        27.7%, 30.2%            26.8%, 29.2%            23.3%, 25.3%
Slow insertion, min, mean, max       1.639, 1.970, 2.180 ns  1.578, 2.171, 2.341 ns  1.306, 2.067, 2.226 ns
Memory leads, single-cycle           0.286 to 0.388 ns       0.267 to 0.378 ns       0.225 to 0.372 ns
Capture macro lead                   n/a                     0.682 ns                0.835 ns
Setup, slow corner                   +0.470 ns               -1.808 ns (see above)   +0.402 ns
Hold, fast corner                    +0.120 ns               +0.106 ns               +0.123 ns
Hold delay cells (ECO)               56                      22                      296
Spare lattice                        100 clusters            100 of 113 points,      100 of 113 points,
                                                             164 um pitch            164 um pitch
===================================  ======================  ======================  ======================

The bars of the slow insertion bind its mean and its latest register, and
the block's port budgets count from the mean. L67's hold ECO inserted 296 delay cells, most on the memories'
inputs, against 22 in L60, because its margin is 0.145 ns and the grid
leads sit nearer 0.3 ns.

L71: the sweep's power
----------------------

The full-lane pass of L67 draws 62.38 mW of standard cells and the detector
sweep 34.86 mW, against 62.68 and 34.54 mW in L43 (``make power-windows``
and ``make power-breakdown`` on both). In the sweep the registers'
switching power rose by 0.54 mW, 0.47 mW of it in the detector's phase
pipeline (``u_detector.stage_phase`` +0.29 mW, ``address_phase`` +0.18 mW),
whose wires run from the middle band into the grid channels, while the
clock trunk fell by 0.37 mW. L71 is L67 with the middle channel at 18%
(8 threads, after run F16 had started on L67):

=====  ========  ==============  ==============  ===================================
Run    Overflow  Setup, hold     Sweep, full     Memory leads
=====  ========  ==============  ==============  ===================================
L67    50        +0.402, +0.123  34.86, 62.38    0.225 to 0.372 ns
L71    66        +0.522, +0.139  35.18, 61.77    0.308 to 0.520 ns, two grids over
=====  ========  ==============  ==============  ===================================

The sweep rose again and two south grids' leads left their window, so L67
stays, and the sweep stays 0.32 mW over 2.0's.

Open and not run
----------------

* The global-route overflow of L67 is 50 tracks, over the bar of 7. It lies
  on the line across the middle band described above. Detailed routing is
  clean.
* The detector sweep of L67 draws 34.86 mW of standard cells, 0.9% over
  2.0's 34.54 mW (above).
* The tree's power, the sign-off command, equivalence and the ECO trials on
  L67 are in the records of run F16 and of the trials.
