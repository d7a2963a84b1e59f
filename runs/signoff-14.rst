Sign-off of release 4.3
=======================

Release 4.3 adds one sentence to the interface's APB transfers section: the
wait-state figures are for ``pclk`` at 32 MHz, and a slower ``pclk`` gives
as many wait states or fewer. It changes no RTL, testbench, constraint or
flow file, so it is layout L77 (*Layouts 72 to 78*). F24 is at
8 threads with the limits of 4.0 (``clk`` 6.9823 ns in ``func`` and
``mbist``).

Run F24
-------

F24 is the release run of 4.3, ``make signoff SIGNOFF_FLAGS=--release
NUM_CORES=8`` at commit 7d40aa2 from a fresh clone beside the locked files,
with an empty build folder (70 minutes). It rebuilt L77 bit for bit (final
DEF 890ee259b33a1817189e5e5315dbf33a, netlist
0b79ba504637284313e5a4232742b8cf), and its figures agree with F20's::

    PASS  bench        16 of 16 items passed, 174 s
    PASS  coverage     3 of 3 items passed, 313 s
    PASS  slack        78 of 78 items passed, 920 s
    PASS  gatesim      24 of 24 items passed, 1443 s
    PASS  ir           2 of 2 items passed, 1821 s
    PASS  drc          3 of 3 items passed, 2115 s
    PASS  lvs          12 of 12 items passed, 2321 s
    PASS  mutants      2 of 2 items passed, 2377 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS warminster_acq: 31 passed; not applicable: frozen, levels, faults
    check_memory_access: every memory's access ends inside its cycles
    PASS  bench        16 of 16 items passed, 67 s      (function-grade, at 7.6368 ns)
    PASS  coverage     3 of 3 items passed, 79 s
    PASS  mutants      2 of 2 items passed, 591 s
    power_windows: PASS idle 6.3% (limit 15%), partial 43.0% (limit 45%) of 67.438 mW full-pass standard-cell power, 470.9 and 264.9 pJ a cycle in the full pass and the sweep (limits 500.2 and 279.5), 328 s
    check_coverage: 550671 faults, test coverage 97.08% (at least 95.0%), undecided 0.000% (at most 0.1%), 2085 patterns
    pattern_sim: PASS, parallel: 2085 patterns, all 35209718 compared bits match
    fault_copy: PASS, all 56 fault copies fail the pattern simulation (80 s)
    fault_redundant: PASS, 12 redundant faults proven equal to the netlist and 1 detected found different (73 s)
    ir_map: PASS worst static drop at 1.25 times the workload power: VDD 1.59%, VSS 1.60%, limit 2.0%
    signoff: own checks passed

Setup +0.143 ns (slow corner) and hold +0.137 ns (fast corner), as in F20.

CI
--

A ``.ci/run`` of commit 7d40aa2 from a fresh clone with an empty HOME passed
in 17.6 minutes, run beside F24. Its bench, coverage and mutant checks ran
at 6 threads: 16 of 16 runs, coverage passed, mutants passed in 758 s.
