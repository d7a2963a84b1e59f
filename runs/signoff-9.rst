Sign-off of release 2.0
=======================

Release 2.0 is layout L43, the block laid out again on the derivative's
outline with the clamp interrupt in its RTL (*Layouts 29 to 38* and
*Layouts 40 to 46*). It has one sign-off configuration again,
``signoff/warminster_acq.toml``, with the locked limits of the derivative:
the die at 6.26 mm2 or less and the testbench and model of release 1.2.

Run F14
-------

F14 ran every check with ``--record`` on L43, in the working build at
commit 975b01c (``make signoff SIGNOFF_FLAGS=--record``, 62 minutes for the
command, of which DRC took 3,363 s). Without the release bars the command
runs the kit's extra DRC rules, so F14 is also the DRC of 2.0's GDS with
them::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  gatesim      24 of 24 items passed, 902 s
    PASS  power        4 of 4 items passed, 1013 s
    ERROR ir           0 of 2 items passed, 1013 s
            error drop/VDD: power.sources: ['TopMetal1', 533.24, 2153.38] lies on no wire of VDD
    PASS  lvs          11 of 11 items passed, 1628 s
    PASS  mutants      2 of 2 items passed, 1801 s
    PASS  drc          3 of 3 items passed, 3363 s
            note: density was not checked
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL warminster_acq (not signed off): 29 passed; failed: ir; not applicable: frozen, levels, faults, record

The static drop could not run: the power sources of the shared settings
were still the pin centres of 1.x's die. The own check of the sources
(``check-power-sources``), run by hand on L43, failed on all ten points in
the same way. Commit d66527c moved the sources onto L43's pins, and the
check passed. Every other own check of ``make
signoff`` passed on L43 in F14, ``check-power-sources`` with the moved
sources, and ``ir-map`` failed only for want of the drop.

Run T7 solved the static drop alone on L43 with the new sources
(``--only ir``, 10 minutes): 1.20% on VDD and 1.30% on VSS at the sweep's
power, 1.50% and 1.62% at 1.25 times. It was run again with ``--record``,
which the command refused with "the checks that ran gave no figure": the
drop is not among the recorded figures, so ``signoff.csv`` is complete from
F14.

==========================  ===============  ===============
Figure                      F12 (L28, 1.2)   F14 (L43, 2.0)
==========================  ===============  ===============
die                         6.977 mm2        6.226 mm2
setup slack, slow           +0.401 ns        +0.474 ns
hold slack, fast            +0.113 ns        +0.117 ns
sweep power (sign-off)      142.05 mW        141.17 mW
static IR drop, worst rail  1.34%            1.30% (T7)
synthesized cells           83,502           83,502
placed cells                108,701          110,129
timed endpoints             144,236          144,244
mutants, all and control    29 of 30, 16/20  29 of 30, 16/20
coverage, lines, branches   98.97%, 98.29%   98.97%, 98.29%
DRC, extra rules            clean            clean
==========================  ===============  ===============

Run F15
-------

F15 is the release run, ``make signoff SIGNOFF_FLAGS=--release`` at commit
de42d99 from a fresh clone beside the locked files, with an empty build
folder, at 8 threads.

It took 37 minutes, rebuilt L43 bit for bit (the same final DEF and
netlist as the working build) and signed it off::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 0 s
    PASS  ir           2 of 2 items passed, 1276 s
    PASS  drc          3 of 3 items passed, 1518 s
    PASS  lvs          11 of 11 items passed, 1621 s
    PASS  mutants      2 of 2 items passed, 1732 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS warminster_acq: 31 passed; not applicable: frozen, levels, faults

Every own check passed on the same layout, among them::

    scan_shift: PASS, all 16 chains shift at their listed lengths (17554 scan flops, 3 s)
    power_windows: PASS idle 6.9% (limit 15%), partial 42.9% (limit 45%) of 62.683 mW full-pass standard-cell power
    check_gating: PASS 99.32% of 17571 flops gated (limit 90%)
    check_latency: PASS 145 hypotheses of 8 sweeps measured, latency 6 to 6 cycles, limit 6
    check_gds_cells: PASS, 0 failures
    ir_map: PASS worst static drop at 1.25 times the workload power: VDD 1.50%, VSS 1.62%, limit 2.0%

The release bars run DRC without the kit's extra rules, which F14 ran on
the same GDS.

Not run on 2.0: the density rules, since the block has filler cells but no
metal or active fill, which the chip adds over it.
