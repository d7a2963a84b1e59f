Sign-off of release 3.0
=======================

Release 3.0 stores the burst in one 2048x64 memory on the outline of
6.042 mm2. Its layout is L67 (*Layouts 47 to 68*).

Run F16
-------

F16 ran every check with ``--record`` on L67, in the working build at
commit 1b1c613 (``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8``, 76
minutes in all, of which DRC took 4,196 s). Without the release bars the
command runs the kit's extra DRC rules, so F16 is also the DRC of 3.0's GDS
with them::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  slack        60 of 60 items passed, 495 s
    PASS  exceptions   3 of 3 items passed, 749 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/capture_memory.sdc:13, constraints/capture_memory.sdc:14
    PASS  gatesim      24 of 24 items passed, 1152 s
    PASS  ir           2 of 2 items passed, 1694 s
    PASS  lvs          12 of 12 items passed, 2122 s
    PASS  mutants      2 of 2 items passed, 2151 s
    PASS  drc          3 of 3 items passed, 4196 s
    SIGNOFF PASS warminster_acq: 30 passed; not applicable: frozen, levels, faults, record
    scan_shift: PASS, all 16 chains shift at their listed lengths (17270 scan flops, 3 s)
    check_gating: PASS 99.31% of 17287 flops gated (limit 90%)
    check_mem_enables: PASS 14 macros, 268612 cycles in 2 traces, idle window 684 cycles; macros failing: idle 0, access 0, unknown 0, spacing 0
    ir_map: PASS worst static drop at 1.25 times the workload power: VDD 1.42%, VSS 1.40%, limit 2.0%
    signoff: own checks passed

The first start of F16 stopped in seconds on its power-source check, since
the sources of the shared settings were still at 2.0's supply pins. Commit
1b1c613 moved them onto L67's pins, and the run started again. During the
run only documents, run records and the ECO trials' tables and settings
changed, and the own checks after the command ran at commit d61b07d. The
exceptions check counts 11 exceptions, each with a written reason, and
each matching paths. It leaves the capture memory's multicycle to the
project's proof: the testbench's model of the 2048x64 macro shows a false
word until the edge after each read and fails every run on an access in
that cycle, and the wrapper asserts the rule (*WARMINSTER-ACQ
specification*, section Multicycle paths, and *Early read of the capture
memory*). ``record`` is not applicable in a run that writes the figures.

==========================  ===============  ===============
Figure                      F14 (L43, 2.0)   F16 (L67, 3.0)
==========================  ===============  ===============
die                         6.226 mm2        6.042 mm2
macros                      17, 2.481 mm2    14, 2.373 mm2
setup slack, slow           +0.474 ns        +0.414 ns
hold slack, fast            +0.117 ns        +0.121 ns
sweep power (sign-off)      141.17 mW        141.47 mW
static IR drop, worst rail  1.30% (T7)       1.14%
synthesized cells           83,502           82,477
placed cells                110,129          106,226
wire length                 7.36 m           6.91 m
mutants, all and control    29 of 30, 16/20  30 of 30, 15/20
coverage, lines, branches   98.97%, 98.29%   98.98%, 98.33%
BIST, final netlist         10,262 cycles    81,941 cycles
DRC, extra rules            clean            clean
==========================  ===============  ===============

The setup figure is the read of ``u_grid_mem_8`` into its read register,
whose memory leads its registers by 0.225 ns, the least of the grids. The
hold figure is on a BIST data input of ``u_grid_mem_8``. The static drop is
the command's at the sweep's power, and the own check's map scales it by
1.25. The gate-level runs pass from three random starts and from all ones
on the synthesized and the final netlist, with the BIST runs at their new
length.

Not run on 3.0: the density rules, since the block has filler cells but no
metal or active fill, which the chip adds over it.

Run F17
-------

F17 is the release run of 3.0 at commit 027e7cd (``make signoff
SIGNOFF_FLAGS=--release NUM_CORES=8``), from a fresh clone beside the
locked files with an empty build folder, 40 minutes in all. It rebuilt
L67 bit for bit (the same ``6_final.def`` and ``6_final.v`` as the
working build) and ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  drc          3 of 3 items passed, 1687 s
    PASS  mutants      2 of 2 items passed, 1839 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS warminster_acq: 31 passed; not applicable: frozen, levels, faults
    scan_shift: PASS, all 16 chains shift at their listed lengths (17270 scan flops, 2 s)
    bist_capture: exit 0 after 26 s, BENCH PASS
    power_windows: PASS idle 6.3% (limit 15%), partial 42.8% (limit 45%) of 62.379 mW full-pass standard-cell power, 269 s
    check_abstract: PASS, build/views/warminster_acq.lef keeps the outline, 137 pins and their shapes of views/reference/warminster_acq-3.0.lef
    ir_map: PASS worst static drop at 1.25 times the workload power: VDD 1.42%, VSS 1.40%, limit 2.0%
    signoff: own checks passed

Every own check of ``make signoff`` passed on the rebuilt layout, the
placement, power-source, scan-shift, X (RTL and netlist), capture BIST
(final netlist), power-window, gating, memory-enable, latency, abstract
(against 1.0, 2.0 and 3.0), GDS-cell and IR-map checks. The release bars
run DRC without the kit's extra rules, which F16 ran on the same GDS.
