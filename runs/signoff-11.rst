Sign-off of release 3.1
=======================

Release 3.1 adds the stuck-at test to release 3.0 and keeps its layout,
L67, bit for bit. The sign-off gains the ``capture`` mode, which the locked
limits now list beside ``shift``.

Run F18
-------

F18 ran every check with ``--record`` on L67, in the working build at
commit d7e441b (``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8``, 125
minutes in all, of which DRC with the kit's extra rules took 6,621 s while
the pattern simulations ran beside it). The layout stages were not redone:
the capture mode's file enters no layout stage's hash, and the final DEF
and netlist kept their sums (afc80fd714e9f72aaaf59591c760ac3d and
b92a51a54ca8496caf5e42e54fca8010)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  slack        78 of 78 items passed, 1093 s
    PASS  exceptions   3 of 3 items passed, 1762 s
    PASS  drc          3 of 3 items passed, 6621 s
    SIGNOFF PASS warminster_acq: 30 passed; not applicable: frozen, levels, faults, record
    scan_shift: PASS, all 16 chains shift at their listed lengths (17270 scan flops, 3 s)
    check_gating: PASS 99.31% of 17287 flops gated (limit 90%)
    check_mem_enables: PASS 14 macros, 268612 cycles in 2 traces, idle window 684 cycles; macros failing: idle 0, access 0, unknown 0, spacing 0
    check_coverage: 547353 faults, test coverage 97.05% (at least 95.0%), undecided 0.000% (at most 0.1%), 2080 patterns
    ir_map: PASS worst static drop at 1.25 times the workload power: VDD 1.42%, VSS 1.40%, limit 2.0%
    power_windows: PASS idle 6.3% (limit 15%), partial 42.8% (limit 45%) of 62.379 mW full-pass standard-cell power

The exceptions grow from 11 to 13 (the capture mode's two case analyses),
the excepted endpoints from 9,862 to 18,958 and the timed ones from 140,470
to 179,989, because the capture mode times the same endpoints as shift
without ``scan_en``. ``runs/signoff.csv`` was written by this run.

=========  =====================  =====================  ==========
Mode       Setup, slow            Hold, fast             Change
=========  =====================  =====================  ==========
func       +0.414 ns              +0.121 ns              none
mbist      +0.414 ns              +0.121 ns              none
shift      +9.767 ns              +0.143 ns              none
capture    +18.895 ns             +0.143 ns              new
=========  =====================  =====================  ==========

The stuck-at proof (``make pattern-proof``) was not part of F18's own
checks, which were read when the run started. It ran on the same build
after F18: the serial and parallel simulations matched every compared bit
(339,174 and 35,120,529), all 56 fault copies failed, and the 12 drawn RE
faults proved equal to the netlist with one DT fault found different.

Run F19
-------

F19 is the release run of 3.1, ``make signoff SIGNOFF_FLAGS=--release
NUM_CORES=8`` at commit 3124ee0 from a fresh clone beside the locked files,
with an empty build folder (61 minutes, beside a CI run). It rebuilt L67
bit for bit (the same final DEF and netlist sums) and the same pattern
file, and its figures agreed with F18's (``record`` 27 of 27)::

    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS warminster_acq: 31 passed; not applicable: frozen, levels, faults
    check_coverage: 547353 faults, test coverage 97.05% (at least 95.0%), undecided 0.000% (at most 0.1%), 2080 patterns
    pattern_sim: PASS, serial: 19 patterns, all 339174 compared bits match
    pattern_sim: PASS, parallel: 2080 patterns, all 35120529 compared bits match
    fault_copy: PASS, all 56 fault copies fail the pattern simulation (96 s)
    fault_redundant: PASS, 12 redundant faults proven equal to the netlist and 1 detected found different (80 s)
    power_windows: PASS idle 6.3% (limit 15%), partial 42.8% (limit 45%) of 62.379 mW full-pass standard-cell power
    ir_map: PASS worst static drop at 1.25 times the workload power: VDD 1.42%, VSS 1.40%, limit 2.0%
    signoff: own checks passed

A ``.ci/run`` from a fresh clone of 3124ee0 with an empty HOME passed in
24.9 minutes, run beside F19.
