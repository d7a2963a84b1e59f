Layout 5: denser Metal5 straps
==============================

The sign-off command's IR check on the layout of run L4, with the sweep as
the power window (141.7 mW), gave a static drop of 1.87% on VDD and 2.04% on
VSS against the limit of 1.6%. The worst points were the grid memories at
the east edge::

    fail drop/VDD: 1.87 % (at most 1.6), at u_grid_mem_11.u_macro (3139.22, 411.14)

The TopMetal1 straps run north and south in pairs every 33.66 um, so the
only east-west path from the taps at 5/6 (north) and 3/4 (south) of the
width to the east memories is Metal5: the ring and the core straps, which
were 1 um wide every twenty rows.

Change
------

The Metal5 core straps now repeat every six rows (1ea801d). Run L5 is the
current RTL with that grid. A trial run of the same grid with four threads
gave the IR figures below; L5 itself ran with eight.

=========================  ==========  ==========
Figure                     L4          L5
=========================  ==========  ==========
Drop VDD (sweep)           1.87%       1.71%
Drop VSS (sweep)           2.04%       1.92%
Routed setup WNS (slow)    +0.611 ns   +0.371 ns
Routed hold WNS (fast)     +0.048 ns   +0.063 ns
Global-route overflow      20,857      27,290
Router DRC                 0           0
=========================  ==========  ==========

Diagnosis and next step
-----------------------

The denser straps took only a tenth off the drop, so most of it is not in
the core Metal5 mesh. Over the memory tiers the core straps stop, and the
current reaches the east memories through the 5 um Metal5 ring and the
memory grids' own Metal5 straps. The next run should measure the drop along
that path (the IR voltage map of the sign-off run shows it), then widen the
east-west path over the memory tiers. The extra Metal5 also raised the
global-route overflow, whose hot spot is now the mouth of the west capture
channel (135% of what detailed routing can fill).
