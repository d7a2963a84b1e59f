Sign-off 3: whole run on layout 6
=================================

The third whole run of the sign-off command took the layout of run L6
(commit f4bffa8). It was started to learn what the whole command finds on
the 8 um TopMetal1 straps and the new request paths, while the readback fix
was written. The run read the RTL from the same working tree, which changed
during the run, so the checks that read the RTL after the change do not
describe L6. It was stopped once layout L12 replaced L6, during the last of
the DRC decks.

=================  =====================================================================
Check              Result
=================  =====================================================================
pass               design, size, structure, placement, bench, antenna, grid, crossings,
                   coverage, equivalence, macros, parasitics, corners, exceptions,
                   gate-level simulation, constrained, clocks, sdc, power, IR, LVS,
                   routing, mutants
slack              setup -0.572 ns at the slow corner in func and mbist,
                   ``u_apb.reg_addr[3]`` to ``u_regs.phase_q[9]``, 10 endpoints
electrical         three grid memory data inputs over the slew limit (0.651 ns against
                   0.595) and one buffer over its capacitance limit (314.8 fF against 300)
rtl                no result: it compared the L6 netlist with an RTL that had changed in
                   the working tree (the 264 new registers of a trial readback)
drc                no verdict: the front, back, well and five of the six extra decks
                   ended with no error; the sixth was stopped
=================  =====================================================================

The bench and mutants checks also ran on the changed working tree, so their
passes describe that trial RTL, not f4bffa8. The IR check passed with the
sweep's power on the 8 um straps.

The slack and electrical misses are the ones that the readback fix, the new
wire model and the wider channels of layouts 7 to 12 address
(``layout-7.rst``). Since this run, every sign-off run reads a clean
checkout of a commit, with the build folder linked in, so that work in the
main tree can't reach it.
