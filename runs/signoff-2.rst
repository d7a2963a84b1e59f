Sign-off 2: whole run on layout 5
=================================

The second whole run of the sign-off command took the layout of run L5
(commit 1ea801d). It stopped during DRC, after 20 minutes of checks, and
gave no verdict, so mutants, IR, DRC and LVS have no result from it. The
checks that finished:

=================  ======================================================================
Check              Result
=================  ======================================================================
pass               lock, design, size, structure, bench, antenna, crossings, placement,
                   equivalence, grid, coverage, parasitics, corners, macros, gate-level
                   simulation (every run on the synthesized and the final netlist),
                   exceptions, clocks, constrained, sdc, power, RTL comparison
electrical         five pins over the Liberty slew limit at the slow corner, worst
                   ``u_apb.u_cg_request.u_cell/GATE`` at 2.861 ns (at most 2.507)
slack              setup -0.079 ns at the slow corner in func and mbist,
                   ``u_regs.state[3]`` to ``u_cap_mem_0.u_macro/A_DIN[54]``, 3 endpoints
=================  ======================================================================

Coverage passed for the first time, and the gate-level runs of the bench
include memory BIST on the final netlist.

Causes and fixes
----------------

The slew misses and the late memory input were paths that the flow had
passed with its nominal wire capacitance. The flow's repair now keeps 20%
slew and capacitance margin and 0.2 ns of setup margin (f4bffa8). On a trial
layout with that margin, electrical passed and the worst setup path moved
to ``u_gridupd.request_wen`` to ``u_grid_mem_8.u_macro/A_WEN`` (-0.164 ns).
A setup margin of 0.5 ns made that path worse (-0.351 ns), because the
register drove the enables of all twelve grids across the east half of the
die. Both request paths are now driven from a register per target
(0f8f18e): the indirect request has a register of its own, and the grid
update registers each grid's enables apart.

The power and IR checks of a trial layout with 8 um TopMetal1 straps passed:
141.2 mW in the sweep, and a static drop of 1.43% on VSS against 1.6%.

Layout 6
--------

Run L6 is the layout with both request fixes, the repair margins and the
8 um TopMetal1 straps (f4bffa8). The router left no violation and hold is
met (+0.046 ns at the fast corner), but setup at the slow corner misses by
0.071 ns on a new path, ``u_regs.phase_q[9]``, the readback of the 48
detector phase registers into the register file's decode register. The
global router's overflow rose to 62,196 tracks, with 1,516 edges short,
most likely from the wider straps' vias through Metal5. Both stand as open
items: the readback wants one more register stage near the phase
generators, and the strap width should be judged against the overflow at
global route before the next sign-off run.

The sign-off command's slack and electrical checks on L6 (``--only``) read
the readback path at -0.572 ns, 10 endpoints, and found three grid memory
data inputs over the slew limit (worst 0.651 ns against 0.595) and one
buffer over its capacitance limit (314.8 fF against 300).
Power and IR passed on L6: 141.6 mW in the sweep and a static drop of 1.40%
on VDD and 1.49% on VSS (1.75% and 1.86% at 1.25 times the power).
