Sign-off of release 4.0
=======================

Release 4.0 closes 3.1's design at 143.22 MHz on layout L77 (*Layouts 72 to
78*). Both runs below are ``make signoff`` at 8 threads with the limits of
4.0, in which ``clk`` has a period of 6.9823 ns in ``func`` and ``mbist``.

Run F20
-------

F20 ran every check with ``--record`` on L77, in the working build at
commit cd26194 (89 minutes for the sign-off command, of which DRC with the
kit's extra rules took 3,950 s, then 9 minutes of own checks). The final
DEF and netlist have the sums 890ee259b33a1817189e5e5315dbf33a and
0b79ba504637284313e5a4232742b8cf::

    FAIL  bench        15 of 16 items passed, 120 s
            fail run/test=refusals: BENCH FAIL at 241588.3 ns: during a clear: STATUS 0x00011000 still shows only the clear
    ERROR coverage     1 of 2 items passed, 128 s
    PASS  slack        78 of 78 items passed, 492 s
    ERROR mutants      0 of 1 items passed, 963 s
            error run: with no mutant on, run test=refusals of acq_tb does not pass on the RTL as Yosys reads it
    FAIL  gatesim      22 of 24 items passed, 1198 s
            fail synth/test=refusals: fails from seed1, seed2, seed3, ones
            fail final/test=refusals: fails from seed1, seed2, seed3, ones
    PASS  lvs          12 of 12 items passed, 1992 s
    PASS  drc          3 of 3 items passed, 3950 s
    SIGNOFF FAIL warminster_acq (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, levels, faults, record

Every check but four passed, and all four fail on the locked testbench's
``refusals`` run alone. The run starts a grid clear and makes three refused
writes, each with a STATUS read after it, before it starts the next clear.
Three writes to configuration registers take 15 APB transfers of 8 ``pclk``
cycles, 3.75 us, while the clear lasts its specified 512 ``clk`` cycles,
3.58 us at 6.9823 ns (3.91 us at 7.6368 ns). The last STATUS read finds the
clear done, after 515 cycles as at 130.944 MHz, on the RTL and on both
netlists. The coverage and mutant checks run only on a bench whose every
run passes. F20 started before ``signoff/pending`` listed these items, so
its verdict is FAIL where the listed items would make it OPEN (run T9
below). ``runs/signoff.csv`` was written by this run.

=========  =====================  =====================  ==========
Mode       Setup, slow            Hold, fast             3.1 (F18)
=========  =====================  =====================  ==========
func       +0.143 ns              +0.137 ns              +0.414, +0.121 ns
mbist      +0.143 ns              +0.137 ns              +0.414, +0.121 ns
shift      +10.865 ns             +0.142 ns              +9.767, +0.143 ns
capture    +18.778 ns             +0.142 ns              +18.895, +0.143 ns
=========  =====================  =====================  ==========

The worst setup path is a grid memory's read (``u_grid_mem_6``, A_DOUT to
its read register), and the worst hold path a BIST collar's write enable
into ``u_grid_mem_0``. Timed endpoints 179,990, exceptions 13, excepted
endpoints 18,958, standard-cell area 1.970 mm2, power at the sweep 154.5 mW.

Every own check passed::

    scan_shift: PASS, all 16 chains shift at their listed lengths (17270 scan flops, 2 s)
    bist_capture: exit 0 after 22 s, BENCH PASS
    power_windows: PASS idle 6.3% (limit 15%), partial 43.0% (limit 45%) of 67.438 mW full-pass standard-cell power, 470.9 and 264.9 pJ a cycle in the full pass and the sweep (limits 500.2 and 279.5)
    check_gating: PASS 99.31% of 17287 flops gated (limit 90%)
    check_mem_enables: PASS 14 macros, 276387 cycles in 2 traces, idle window 747 cycles
    check_latency: PASS 145 hypotheses of 8 sweeps measured, latency 6 to 6 cycles, limit 6
    check_abstract: PASS, build/views/warminster_acq.lef keeps the outline, 137 pins and their shapes of views/reference/warminster_acq-3.0.lef
    pattern_sim: PASS, parallel: 2085 patterns, all 35209718 compared bits match
    fault_copy: PASS, all 56 fault copies fail the pattern simulation (71 s)
    fault_redundant: PASS, 12 redundant faults proven equal to the netlist and 1 detected found different (63 s)
    ir_map: PASS worst static drop at 1.25 times the workload power: VDD 1.59%, VSS 1.60%, limit 2.0%

F20's own checks were those of its commit, which did not yet hold
``function-grade``; its checks ran as run T10 below. ``check-memory-access``
passed (accesses of 6.75 to 6.81 ns). The target printed "own checks
failed" although none failed, because its status also carried the
verdict; commit 7d1fff7 keeps the two apart.

Runs T9 and T10
---------------

T9 is the sign-off command's ``bench`` and ``coverage`` checks at 6.9823 ns
with ``signoff/pending`` listing the ``refusals`` run and the coverage: both
end OPEN, and the bench's cycle counts are 35,171 for the full-lane pass,
34,084 for the partial pass and 4,100 for the sweep. T10 is ``bench``,
``coverage`` and ``mutants`` on the same RTL at 7.6368 ns
(``signoff/warminster_acq_grade.toml``, as ``make function-grade`` runs it)::

    PASS  bench        16 of 16 items passed, 125 s
    PASS  coverage     3 of 3 items passed, 137 s
    PASS  mutants      2 of 2 items passed, 791 s

with 98.98% of lines and 98.33% of branches covered and 30 of 30 mutants
caught (15 of 20 in control logic, survivors 91, 92, 93, 107 and 110).

Run F21
-------

F21 is the release run of 4.0, ``make signoff SIGNOFF_FLAGS=--release
NUM_CORES=8`` at commit 7d1fff7 from a fresh clone beside the locked files,
with an empty build folder (70 minutes). It rebuilt L77 bit for bit (the
same final DEF and netlist sums) and the same pattern file, and its figures
agreed with F20's (``record`` 27 of 27). The release bars allow nothing
open, so the four items that ``signoff/pending`` lists count as failed::

    FAIL  bench        15 of 16 items passed, 117 s
    ERROR coverage     1 of 2 items passed, 129 s
    ERROR mutants      0 of 1 items passed, 487 s
    PASS  slack        78 of 78 items passed, 495 s
    FAIL  gatesim      22 of 24 items passed, 1038 s
    PASS  drc          3 of 3 items passed, 1990 s
    PASS  lvs          12 of 12 items passed, 2212 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF FAIL warminster_acq (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, levels, faults
    check_memory_access: every memory's access ends inside its cycles
    PASS  bench        16 of 16 items passed, 58 s      (function-grade, at 7.6368 ns)
    PASS  coverage     3 of 3 items passed, 70 s
    PASS  mutants      2 of 2 items passed, 589 s
    power_windows: PASS idle 6.3% (limit 15%), partial 43.0% (limit 45%) of 67.438 mW full-pass standard-cell power, 470.9 and 264.9 pJ a cycle in the full pass and the sweep (limits 500.2 and 279.5)
    check_coverage: 550671 faults, test coverage 97.08% (at least 95.0%), undecided 0.000% (at most 0.1%), 2085 patterns
    pattern_sim: PASS, parallel: 2085 patterns, all 35209718 compared bits match
    fault_copy: PASS, all 56 fault copies fail the pattern simulation (72 s)
    fault_redundant: PASS, 12 redundant faults proven equal to the netlist and 1 detected found different (67 s)
    ir_map: PASS worst static drop at 1.25 times the workload power: VDD 1.59%, VSS 1.60%, limit 2.0%
    signoff: own checks passed

Two earlier starts of F21 were stopped: one at commit efe53f3, because
``runs/signoff.csv`` still held 3.1's figures, and one whose folder a
process of the first had written into, so that the sign-off command
refused it. Neither result is used.

A ``.ci/run`` from a fresh clone of commit 4ba15a2 with an empty HOME
passed in 12.5 minutes, run beside F20.
