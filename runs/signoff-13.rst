Sign-off of releases 4.1 and 4.2
================================

Release 4.1 copies in the locked testbench whose ``refusals`` run starts a
grid clear again after every two refused attempts, and clears the pending
list. Release 4.2 changes documents only. Neither changes the RTL, the
constraints or the flow, so both are layout L77 (*Layouts 72 to 78*). Every
run below is at 8 threads with the limits of 4.0 (``clk`` 6.9823 ns in
``func`` and ``mbist``).

Run T11
-------

T11 is ``make function`` (the sign-off command's ``lock``, ``design``,
``bench``, ``coverage`` and ``mutants`` checks, 11 minutes) with the new
testbench and an empty ``signoff/pending``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 52 s
    PASS  coverage     3 of 3 items passed, 65 s
    PASS  mutants      2 of 2 items passed, 533 s
    SIGNOFF PARTIAL warminster_acq (not signed off): 5 passed; not run: ...

The bench covers 98.98% of lines (1,752 of 1,770) and 98.33% of branches
(649 of 660), and catches 30 of 30 mutants and 15 of 20 in control logic;
the survivors are 91, 92, 93, 107 and 110, as in every release since 1.1.
The workload's cycle counts (35,171, 34,084 and 4,100) and window times are
those of ``runs/signoff.csv``.

Before this testbench the ``refusals`` run failed at 6.9823 ns (run F20 in
*Sign-off of release 4.0*): it made three refused attempts with their
STATUS reads, 3.75 us of APB transfers, inside one 512-cycle clear of
3.58 us, and the last read found the clear done. Two attempts take about
2.5 us.

Run F22
-------

F22 is the release run of 4.1, ``make signoff SIGNOFF_FLAGS=--release
NUM_CORES=8`` at commit 1b8564a from a fresh clone beside the locked files,
with an empty build folder (69 minutes). It rebuilt L77 bit for bit (final
DEF 890ee259b33a1817189e5e5315dbf33a, netlist
0b79ba504637284313e5a4232742b8cf), and its figures agree with F20's::

    PASS  bench        16 of 16 items passed, 152 s
    PASS  coverage     3 of 3 items passed, 436 s
    PASS  slack        78 of 78 items passed, 518 s
    PASS  gatesim      24 of 24 items passed, 1226 s
    PASS  ir           2 of 2 items passed, 1902 s
    PASS  drc          3 of 3 items passed, 2223 s
    PASS  mutants      2 of 2 items passed, 2442 s
    PASS  lvs          12 of 12 items passed, 2446 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS warminster_acq: 31 passed; not applicable: frozen, levels, faults
    check_memory_access: every memory's access ends inside its cycles
    PASS  bench        16 of 16 items passed, 43 s      (function-grade, at 7.6368 ns)
    PASS  coverage     3 of 3 items passed, 56 s
    PASS  mutants      2 of 2 items passed, 512 s
    power_windows: PASS idle 6.3% (limit 15%), partial 43.0% (limit 45%) of 67.438 mW full-pass standard-cell power, 470.9 and 264.9 pJ a cycle in the full pass and the sweep (limits 500.2 and 279.5), 362 s
    check_coverage: 550671 faults, test coverage 97.08% (at least 95.0%), undecided 0.000% (at most 0.1%), 2085 patterns
    pattern_sim: PASS, parallel: 2085 patterns, all 35209718 compared bits match
    fault_copy: PASS, all 56 fault copies fail the pattern simulation (90 s)
    fault_redundant: PASS, 12 redundant faults proven equal to the netlist and 1 detected found different (82 s)
    ir_map: PASS worst static drop at 1.25 times the workload power: VDD 1.59%, VSS 1.60%, limit 2.0%
    signoff: own checks passed

Setup +0.143 ns (slow corner) and hold +0.137 ns (fast corner), as in F20.

Run F23
-------

F23 is the release run of 4.2, the same command at commit ab73fe2 from
another fresh clone and empty build folder (69 minutes). It rebuilt L77 bit
for bit (the same final DEF and netlist sums) and passed every check as F22
did::

    PASS  bench        16 of 16 items passed, 164 s
    PASS  coverage     3 of 3 items passed, 330 s
    PASS  slack        78 of 78 items passed, 676 s
    PASS  gatesim      24 of 24 items passed, 1572 s
    PASS  ir           2 of 2 items passed, 1928 s
    PASS  drc          3 of 3 items passed, 2128 s
    PASS  lvs          12 of 12 items passed, 2331 s
    PASS  mutants      2 of 2 items passed, 2364 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS warminster_acq: 31 passed; not applicable: frozen, levels, faults
    check_memory_access: every memory's access ends inside its cycles
    PASS  bench        16 of 16 items passed, 52 s      (function-grade, at 7.6368 ns)
    PASS  coverage     3 of 3 items passed, 66 s
    PASS  mutants      2 of 2 items passed, 537 s
    power_windows: PASS idle 6.3% (limit 15%), partial 43.0% (limit 45%) of 67.438 mW full-pass standard-cell power, 470.9 and 264.9 pJ a cycle in the full pass and the sweep (limits 500.2 and 279.5), 346 s
    check_coverage: 550671 faults, test coverage 97.08% (at least 95.0%), undecided 0.000% (at most 0.1%), 2085 patterns
    pattern_sim: PASS, parallel: 2085 patterns, all 35209718 compared bits match
    fault_copy: PASS, all 56 fault copies fail the pattern simulation (89 s)
    fault_redundant: PASS, 12 redundant faults proven equal to the netlist and 1 detected found different (79 s)
    ir_map: PASS worst static drop at 1.25 times the workload power: VDD 1.59%, VSS 1.60%, limit 2.0%
    signoff: own checks passed

A first start of F23 beside F22 was stopped by the machine's memory limit
(47 GB): the kernel ended its sign-off process at 14.5 GB while F22's ran,
and its result is not used. F23 ran again alone from a new clone.

A ``.ci/run`` of commit ab73fe2 from a fresh clone with an empty HOME passed
in 18.3 minutes, run beside F23. Its bench, coverage and mutant checks ran
at 6 threads: 16 of 16 runs, coverage passed, mutants passed in 748 s.
