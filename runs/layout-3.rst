Layout 3 and 4: outline over 7 mm2
==================================

Run L3 took the RTL with the two-step indirect read (6bf4674, 82,552 cells,
17,498 flops) to GDS. The routed design met setup by +0.549 ns and hold by
+0.065 ns in every mode and corner by the flow's extraction, and the router
left no DRC violation. The outline, however, came out over the
specification's 7 mm2::

    cells without buffers        1453719 um2
    scan increment                253987 um2 (17498 flops)
    core target at 62%          6756555 um2
    die                       3240.72 x 2162.16 um, 7.007 mm2
    margin                      22.68 um

The core is fixed by 62% utilization, so the margin round it was the only
free term. It was six rows (22.68 um), of which the supply ring takes
16.5 um.

Fix
---

The margin was cut to five rows, 18.90 um (13c158e). Run L4 is the same
RTL with that floorplan.

======================  ===================  ===================
Figure                  L3                   L4
======================  ===================  ===================
Die                     7.007 mm2            6.962 mm2
Utilization (placed)    64.0%                64.0%
Routed setup WNS        +0.549 ns            +0.611 ns
Routed hold WNS         +0.065 ns            +0.048 ns
Global-route overflow   19,752 tracks        20,857 tracks
Router DRC              0                    0
======================  ===================  ===================

Open
----

The die now has 0.6% of headroom under 7 mm2, so every added flop costs
outline. The global router still reports overflow at the mouths of the grid
channels; detailed routing ends clean, but the overflow should reach zero
before sign-off runs rely on it. The next step is a wider grid channel or
fewer cells in it, judged at global route.
