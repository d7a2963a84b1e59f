Sign-off 4: whole run on layout 12
==================================

Run F4 is the sign-off command's whole run on layout L12 (commit 5df0c4b),
from a clean checkout of commit e442e77 with the build folder linked in.
Every timing, electrical and function check passed. The static IR check
failed::

    fail drop/VDD: 1.7862 % (at most 1.6), 21.4 mV at u_grid_mem_11.u_macro (3140.66, 411.14)
    fail drop/VSS: 1.8417 % (at most 1.6), 22.1 mV at u_grid_mem_11.u_macro (3117.93, 411.14)

=================  =====================================================================
Check              Result
=================  =====================================================================
pass               design, size, placement, bench, structure, antenna, grid, equivalence,
                   crossings, coverage, macros, parasitics, electrical, slack, corners,
                   exceptions, clocks, constrained, sdc, gate-level simulation, power,
                   RTL comparison, mutants, routing, LVS
ir                 1.79% on VDD and 1.84% on VSS at the sweep's 141.3 mW, against 1.6%
drc                no verdict: the front, back, well and five of the six extra decks ended
                   with no marker; the run was stopped in the sixth once L14 replaced L12
lock               not applicable: the clean checkout had no copy of the locked files
                   beside it; the lock check passes in the project's own tree
=================  =====================================================================

Slack was +0.334 ns for setup at the slow corner and +0.044 ns for hold at
the fast corner. The power was the same as on L6 (141.3 against 141.6 mW),
but the average drop rose from 5.5 to 9.1 mV.

Cause
-----

The TopMetal1 strap pairs repeat every 1/(12 k) of the die width, with k the
least that puts a whole pair over the narrowest row. The wider memory
channels of L12 let k fall from 9 to 3, so the pairs stood 89.8 um apart
instead of 29.9 um, and the flow's log said so::

    pdn: TopMetal1 pairs every 89.795 um (die width / 36), narrowest row 109.44 um

The pitch is now also held to at most 30 um (3374e58). With that alone
(run L13) the drop was back under the limit, but the global router's
overflow rose from 2,128 to 37,688 tracks and one grid memory input went
over the slew limit (0.620 ns against 0.595). TopMetal1 reaches the Metal1
rails only through via stacks at every crossing, and at 8 um wide each
stack closed about 17 Metal2 and Metal4 tracks under every strap, on every
row. The rails draw little current, so the stacks are now at most two cuts
wide (6ba854b); the memories, which draw most of the current, keep their
full Metal5 to TopMetal1 vias.

=========================  ===========  ===========  ===========
Figure                     L12          L13          L14
=========================  ===========  ===========  ===========
TopMetal1 pair pitch       89.8 um      29.9 um      29.9 um
Rail stacks                full width   full width   two cuts
Static drop VDD / VSS      1.79/1.84%   1.14/1.26%   1.24/1.35%
Global-route overflow      2,128        37,688       673
Edges short of tracks      0            10           0
Sign-off electrical        pass         1 slew pin   pass
Setup, slow (sign-off)     +0.334 ns    +0.345 ns    +0.323 ns
Hold, fast (sign-off)      +0.044 ns    +0.054 ns    +0.048 ns
=========================  ===========  ===========  ===========

The L13 and L14 columns come from the sign-off command's timing, electrical,
power and IR checks alone (``--only``), the L14 ones on a trial tree whose
layout is the same file as L14's (equal checksums of the final DEF). The
whole run on L14 is F5 (``signoff-5.rst``).
