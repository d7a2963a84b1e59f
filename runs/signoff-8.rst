Sign-off of release 1.2
=======================

Release 1.2 is layout L28, the metal-only ECO of the clamp interrupt on
layout L27. It is signed off in two configurations: the base
(``signoff/warminster_acq.toml``), which make still rebuilds from the frozen
sources, and the ECO (``signoff/warminster_acq_eco.toml``), with the patched
sources, the ECO's layout, a ``[frozen]`` table that starts from the rebuilt
base layout and the ECO's own goals.

Run F12
-------

F12 ran every check of the ECO's configuration on L28 with ``--record``,
from a clean worktree of commit 7d3c611 with the build folder linked in
(``signoff run signoff/warminster_acq_eco.toml -j 8 --record``, 84 minutes,
of which DRC took 5,054 s). It wrote the ECO's rows of ``signoff.csv``.
Without the release bars the command runs the kit's extra DRC rules, so F12
is also the DRC of the GDS of 1.2 with them::

    PASS  frozen       12 of 12 items passed, 598 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  gatesim      24 of 24 items passed, 850 s
    PASS  equiv        6 of 6 items passed, 398 s
    PASS  rtl          6 of 6 items passed, 1478 s
    PASS  mutants      2 of 2 items passed, 2030 s
    PASS  lvs          11 of 11 items passed, 2251 s
    PASS  drc          3 of 3 items passed, 5054 s
            note: density was not checked
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS warminster_acq_eco: 31 passed; not applicable: levels, faults, record

==========================  ===============  ===============
Figure                      F10 (L27, 1.1)   F12 (L28, 1.2)
==========================  ===============  ===============
setup slack, slow           +0.403 ns        +0.401 ns
hold slack, fast            +0.113 ns        +0.113 ns
sweep power (sign-off)      142.02 mW        142.05 mW
static IR drop, worst rail  1.34%            1.34%
synthesized cells           83,553           83,502 (patched)
placed cells                108,701          108,701
cells added, removed        n/a              0, 0
cells resized, moved        n/a              0, 0
nets rerouted               n/a              33
timed endpoints             144,224          144,236
mutants, all and control    29 of 30, 16/20  29 of 30, 16/20
coverage, lines, branches   98.97%, 98.29%   98.97%, 98.29%
DRC, extra rules            not run          clean
==========================  ===============  ===============

The frozen check kept the base layers, placement, ports, pins, pin order,
outline and clock tree of the rebuilt L27, with the two spare flops as the
only changes to the tree, and found no change on TopVia1 to TopMetal2. The
ECO's goals hold cells added, removed, resized and moved at 0 and nets
rerouted at 33, the nets that ``eco/gates.csv`` touches. The patched RTL
synthesizes to 51 cells fewer than the base RTL, a different mapping of
the same logic; the gate-level runs of the 12 runs of the patched bench
passed on that netlist and on L28's. Mutant 92
is set aside by the command's rule, as in release 1.1, and the survivors
are those of 1.1.

Run F13
-------

F13 is the release run of 1.2: ``make signoff SIGNOFF_FLAGS=--release`` at
commit 97aff13, from a fresh clone beside the locked limits with an empty
build folder, at 8 threads (87 minutes). It rebuilt L27 and then L28, each
bit for bit (the final DEFs equal those of the working build), and ran the
sign-off command with the release bars and every own check, first for the
base configuration and then for the ECO's::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  drc          3 of 3 items passed, 1972 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS warminster_acq: 31 passed; not applicable: frozen, levels, faults
    signoff: base own checks passed
    PASS  frozen       12 of 12 items passed, 571 s
    PASS  drc          3 of 3 items passed, 1819 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS warminster_acq_eco: 32 passed; not applicable: levels, faults
    check_placement: passed with 0 failing rule(s)
    scan_shift: PASS, all 16 chains shift at their listed lengths (17552 scan flops, 3 s)
    power_windows: PASS idle 6.9% (limit 15%), partial 43.4% (limit 45%) of 63.264 mW full-pass standard-cell power, 321 s
    check_gating: PASS 99.32% of 17571 flops gated (limit 90%), depth 0: 119, 1: 4003, 2: 9225, 3: 4224; 10 first-level gates
    check_abstract: PASS, build/eco/views/warminster_acq.lef keeps the outline, 137 pins and their shapes of views/reference/warminster_acq-1.0.lef
    ir_map: PASS worst static drop at 1.25 times the workload power: VDD 1.55%, VSS 1.68%, limit 2.0%
    signoff: eco own checks passed

The base configuration holds its views to the kept copy of release 1.1's
and the ECO's to the committed views of 1.2, and both passed ``rebuilt``.
The release bars ran DRC without the kit's extra rules, which F12 ran.

On L28's netlist the ``bist``, ``bist_fail`` and ``clamp_irq`` runs of the
patched bench pass in the four-state simulator (``make bench-netlist
VARIANT=eco``): BIST takes 10,262 cycles, raises ``mbist_fail`` on each
planted fault and passes without one.
