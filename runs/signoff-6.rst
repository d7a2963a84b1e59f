Sign-off 6 to 9: layouts 16 and 18, and release 1.0
=====================================================

Run F6 is the sign-off command's whole run on layout L16 (commit 705abf7),
started from a clean checkout with the build folder linked in. Runs F7 and
F8 are on layout L18 from fresh clones of main beside the locked files, so
that the lock was compared. F8 is ``make signoff SIGNOFF_FLAGS=--release``
with an empty build folder, and it is the release run.

F6 on L16
---------

F6 was stopped in DRC once its other checks had reported. Every check but
one passed, and that one failed::

    FAIL  electrical   25 of 28 items passed, 321 s
          fail slew/func/slow_1p08V_125C: 2 pins over; worst u_regs.gen_group_gate[12].u_cg_group.u_cell/GATE 2.824 ns (at most 2.507), _095882_/Y 2.82 ns (at most 2.507)

The net runs 660 um from a NOR3 (``_095882_``) to the enable of a clock
gate and carries 0.15 pF. Repair before routing judged it on global-route
wires and found it within the limit, and the flow's own routed checks looked
at slack only. The hold ECO now starts with a repair of slew, capacitance and
fanout on the extracted wires (2 pins to 0, one cell changed), and the
routed timing reports and the route check count those violations in every
mode and corner (commit 6e775ef and before). F6 also showed that each memory
input under the hold margin got two delay cells, since the memories count as
registers. L17 takes the second one out, and L18 adds the slew repair.

F7 on L18, the record
---------------------

F7 ran every check but DRC, LVS, levels and faults with ``--record`` (commit
6e775ef), since the sign-off command does not record in a release run::

    SIGNOFF PARTIAL warminster_acq (not signed off): 28 passed; not applicable: frozen, record; not run: drc, lvs, levels, faults

It wrote ``signoff.csv``. Against F5 the figures moved as the closure
intended: hold from +0.048 to +0.114 ns, timed endpoints from 125,616 to
143,456 with ``scan_en`` timed in shift, and exceptions from 10 to 9 (10,170
endpoints).

F8 on L18, release 1.0
----------------------

F8 is ``make signoff SIGNOFF_FLAGS=--release`` at commit 9d8f904, in a fresh
clone with an empty build folder. It synthesized the design, ran the flow to
GDS with the hold ECO, wrote the views and ran the sign-off command with the
release bars, then every own check. The layout is bit for bit that of F7
(same DEF). The make target took 39 minutes, the sign-off command 31 of
them::

    PASS  drc          3 of 3 items passed, 1728 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          11 of 11 items passed, 1808 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS warminster_acq: 31 passed; not applicable: frozen, levels, faults

=================================  ==========================================
Figure                             F8
=================================  ==========================================
Setup WNS, slow corner             +0.308 ns
Hold WNS, fast corner              +0.114 ns
Power of the sweep window          141.9 mW, 107.3 mW of it in the memories
Static drop at the sweep           1.24% VDD, 1.35% VSS (limit 1.6%)
Coverage                           98.97% of lines, 98.29% of branches
Mutants caught                     30 of 30, control 16 of 20
Cells                              82,645 synthesized, 103,510 placed
Cell area, utilization             1.941 mm2, 65.3% of the core
Timed endpoints                    143,456, of which 10,170 under exceptions
Clock skew, port skew              0.295 ns, 0.187 ns
Wire length                        7.30 m, router violations 0
=================================  ==========================================

The size check now reports 77,786 logic cells of the synthesized netlist,
against 82,645 synthesized cells; both figures are the command's own, and
the netlist is the same file as at freeze.

The own checks in the same target all passed:

===========================  ======================================================
Own check                    Result
===========================  ======================================================
``check-power-sources``      every source on a supply pin, 5 for each rail
``scan-shift``               16 chains shift at their listed lengths (17,552 flops)
``xcheck``                   every control output known after reset, RTL and netlist
``power-windows``            idle 6.4%, partial 41.6% of 84.51 mW
``check-gating``             99.33% of 17,569 flops gated, two levels under the root
``check-mem-enables``        17 macros, 197,006 cycles, no violation
``check-latency``            6 cycles for all 145 hypotheses
``ir-map``                   1.55% VDD and 1.69% VSS at 1.25 times the sweep's power
===========================  ======================================================

What F8 left out
----------------

The release bars ran the kit's DRC without its extra rules (590 rules
against 862 in F5), as the command decides for a release of over 10,000
cells. The density rules ran in no run, since the configuration does not
ask for them: the block carries filler cells but no metal or active fill,
which the chip adds (integration notes, Known limits). The global router's
overflow is 4 tracks on L18, with detailed routing clean (*Layouts 15 to
17*).

F9 on L18, DRC with the extra rules
-----------------------------------

F9 is ``signoff run signoff/warminster_acq.toml --only drc`` without the
release bars, in the clone of F8 (commit 9d8f904) on the layout that F8
built, with its own output folder. It ran the kit's main and extra rules,
862 in all, on L18 and found nothing in 67 minutes::

    PASS  drc          3 of 3 items passed, 3994 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL warminster_acq (not signed off): 1 passed; not run: lock, design, ...
