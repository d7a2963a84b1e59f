Sign-off of release 1.1
=======================

Release 1.1 is layout L27: the RTL with the correlators' third gating
level, the setup ECO, the spare clusters and the delayed read registers.

Run F10
-------

F10 ran every check but DRC, LVS, levels and faults on L27 with
``--record`` (``signoff run ... --record --only ...``, 17 minutes at 13
threads), and wrote ``signoff.csv`` again::

    PASS  slack        60 of 60 items passed, 703 s
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed, 992 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=83553 ... cell_area_um2=2.0124e+06 ... power_mw=142.02
      period_ns=7.6368 setup_slack_ns=0.40326 hold_slack_ns=0.11337 timed_endpoints=1.4422e+05
    SIGNOFF PARTIAL warminster_acq (not signed off): 28 passed; not applicable: frozen, record;
      not run: drc, lvs, levels, faults

==========================  ===============  ===============
Figure                      F7 (L18, 1.0)    F10 (L27, 1.1)
==========================  ===============  ===============
setup slack, slow           +0.308 ns        +0.403 ns
hold slack, fast            +0.114 ns        +0.113 ns
sweep power (sign-off)      141.88 mW        142.02 mW
static IR drop, worst rail  1.35%            1.34%
synthesized cells           82,645           83,553
placed cells                103,510          108,701
cell area                   1.941 mm2        2.012 mm2
timed endpoints             143,456          144,224
mutants, all and control    30 of 30, 16/20  29 of 30, 16/20
==========================  ===============  ===============

The sign-off power is that of the sweep window and counts the memories by
the timer, so it moves with the sweep's standard cells (35.17 mW in L27,
35.21 mW in L18). The cell area grew by the 192 correlator gates, the 1,500
spare cells and their repair. A first run of the whole command with
``--record`` on layout L26 was stopped in its DRC decks with the kit's
extra rules, once L26's sweep was seen to draw more than release 1.0's, and
its figures were not kept.

Run F11
-------

F11 is the release run of 1.1: ``make signoff SIGNOFF_FLAGS=--release`` at
commit 7f65f83, from a fresh clone beside the locked limits with an empty
build folder, at 10 threads (51 minutes, while a CI run of ``make ci`` at 4
threads ran beside it and passed in 27 minutes). It rebuilt L27 bit for bit
(the DEF's checksum equals that of the working build), ran the sign-off
command with the release bars and then every own check::

    PASS  drc          3 of 3 items passed, 2167 s
    PASS  lvs          11 of 11 items passed, 2282 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS warminster_acq: 31 passed; not applicable: frozen, levels, faults
    scan_shift: PASS, all 16 chains shift at their listed lengths (17552 scan flops, 3 s)
    power_windows: PASS idle 6.8% (limit 15%), partial 43.4% (limit 45%) of 63.240 mW
      full-pass standard-cell power
    check_gating: PASS 99.33% of 17569 flops gated (limit 90%)
    check_mem_enables: PASS 17 macros, 197006 cycles in 2 traces
    check_latency: PASS 145 hypotheses of 8 sweeps measured, latency 6 to 6 cycles, limit 6
    check_abstract: PASS, build/views/warminster_acq.lef keeps the outline, 137 pins and
      their shapes of views/reference/warminster_acq-1.0.lef
    ir_map: PASS worst static drop at 1.25 times the workload power: VDD 1.55%, VSS 1.68%

The power sources, the reset X check on the RTL and the netlist, and the
views' read-back passed as well. The kit's extra DRC rules were not run on
L27. On the routed netlist of L27 the ``bist_fail`` run passes in the
four-state simulator (``make bench-netlist BENCH_RUN=bist_fail``): BIST
takes 10,262 cycles, raises ``mbist_fail`` on each planted fault and passes
without one.
