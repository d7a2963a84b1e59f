Sign-off 5: whole run on layout 14
==================================

Run F5 is the sign-off command's whole run on layout L14 (commit 6ba854b),
from a clean checkout of that commit with its build folder linked in, with
``--record``, which wrote ``runs/signoff.csv``. Its verdict is::

    SIGNOFF PASS warminster_acq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The run took 82 minutes, 60 of them in DRC with the kit's extra rules (862
KLayout rules, no marker). Lock was not applicable because the clean
checkout had no copy of the locked files beside it; the lock check passes in
the project's own tree. The views were not yet listed under ``[[rebuilt]]``
at that commit; a run of that check alone on the same build at commit
c9c2944 passed (4 of 4 views equal).

=================  =====================================================================
Check              Result
=================  =====================================================================
pass               design, size, bench, placement, structure, antenna, grid, coverage,
                   crossings, equivalence, macros, parasitics, electrical, slack,
                   corners, exceptions, constrained, clocks, sdc, gate-level
                   simulation, power, mutants, routing, RTL comparison, IR, LVS, DRC,
                   goals
not applicable     lock (no locked copy beside the checkout), frozen, rebuilt, levels,
                   faults (none listed), record (first record written)
=================  =====================================================================

Figures
-------

=================================  ==========================================
Figure                             F5
=================================  ==========================================
Setup WNS, slow corner             +0.323 ns, SRAM read of ``u_grid_mem_10``
Hold WNS, fast corner              +0.048 ns, BIST address into ``u_grid_mem_0``
Power of the sweep window          141.8 mW
Static drop at the sweep           1.24% VDD, 1.35% VSS (limit 1.6%)
Coverage                           98.9% of lines, 98.1% of branches
Mutants caught                     29 of 30 (96.7%), control 15 of 20 (75%)
=================================  ==========================================

The project's own checks ran on the same layout with the targets that
``make signoff`` runs after the sign-off command, one by one in the same
checkout rather than through that target:

===========================  ======================================================
Own check                    Result
===========================  ======================================================
``check-power-sources``      every source on a supply pin
``scan-shift``               16 chains shift at their listed lengths (17,552 flops)
``xcheck``                   every control output known after reset
``power-windows``            idle 6.4%, partial 41.6% of the full pass
``check-gating``             99.33% of 17,569 flops gated, two levels under the root
``check-mem-enables``        no macro enabled in idle or off its accesses
``check-latency``            6 cycles for all 145 hypotheses measured
``ir-map``                   1.55% VDD and 1.69% VSS at 1.25 times the sweep's power
===========================  ======================================================

The worst setup path is the one the plan expected to bind, the read of a
grid memory into its read register beside the pins::

    Startpoint: u_grid_mem_10.u_macro
    Endpoint: u_grid_mem_10.rdata[23]$_DFF_PP0_
       2.2924 ^ u_grid_mem_10.u_macro/A_CLK
       9.0584 ^ u_grid_mem_10.u_macro/A_DOUT[23]  (6.766 ns clock to output)
      -0.3219   library setup time
       0.3231   slack (MET)

The worst hold path at the fast corner is a collar's BIST address into its
memory, +0.048 ns. Hold on the memory inputs is the thinnest margin left,
because the memory clocks are delayed to bring their leads into the plan's
range.

Congestion and layout
---------------------

The global router's overflow on L14 is 673 tracks on 569 edges, none short
of tracks. The router puts its tightest area at 102% of what detailed
routing can fill, and less than 0.05% of the die above 100%. What remains lies at the mouths of the grid channels in the middle
band, in overflowing tracks by 400 um square:

===========  ======  ======  ======  ======  ======
y, x (um)    1600    2000    2400    2800    3200
===========  ======  ======  ======  ======  ======
1200         23      179     91      1       0
800          10      177     4       1       0
400          7       96      83      1       0
===========  ======  ======  ======  ======  ======

The layout picture (``doc/layout.png``, from L14) shows the capture pairs on
the west with their 120 um channel, the lanes across the middle, and the
grid pairs on the east with 140 um channels, where most of the routing
lies along the middle band.

Next steps
----------

Hold at the fast corner on the memory inputs is near 0.05 ns, while the
flow asks for 0.1 ns of margin and reads it 8 ps better than sign-off. The
next closure step is a scripted ECO on the routed database that adds delay
cells on the memory inputs with the least hold slack. The remaining overflow
at the grid channel mouths could be taken out by spreading the read and
transport registers of the two memories of each pair along the channel
rather than towards its mouth.
