Runs
====

Each row is one run of the layout flow or of the sign-off command at full
size. Slack is the slow-corner setup slack and the fast-corner hold slack of
the routed design in the worst mode, from the flow's own extraction, unless
the row says sign-off. Overflow is the global router's count of overflowing
tracks. Area is the standard-cell area that the final report gives, with the
utilization of the core. A record is kept for every run that decided
something.

=====  ========  =================  ===========  =========  =========  ========  =====  =====================  ========================
Run    RTL       Stage reached      Setup WNS    Setup TNS  Hold WNS   Overflow  DRC    Area                   Record
=====  ========  =================  ===========  =========  =========  ========  =====  =====================  ========================
S1     02780e8   synthesis x4       n/a          n/a        n/a        n/a       n/a    1.48 to 2.35 mm2       ``synth-lanes.rst``
L1     b039779   detailed route     -0.38 ns     -0.38 ns   n/a        14,783    0      n/a                    ``layout-1.rst``
L2     ab1d90d   GDS                +0.096 ns    0          +0.059 ns  16,433    0      4.373 mm2, 65%         ``signoff-1.rst``
F1     ab1d90d   sign-off (all)     -0.556 ns    -2.178 ns  n/a        n/a       n/a    die 6.983 mm2          ``signoff-1.rst``
L3     6bf4674   GDS                +0.549 ns    0          +0.065 ns  19,752    0      die 7.007 mm2          ``layout-3.rst``
L4     13c158e   GDS                +0.611 ns    0          +0.048 ns  20,857    0      4.403 mm2, 65%         ``layout-3.rst``
L5     1ea801d   GDS                +0.371 ns    0          +0.063 ns  27,290    0      4.393 mm2, 65%         ``layout-5.rst``
F2     1ea801d   sign-off (part)    -0.079 ns    -0.179 ns  n/a        n/a       n/a    die 6.960 mm2          ``signoff-2.rst``
L6     f4bffa8   GDS                -0.071 ns    -0.071 ns  +0.046 ns  62,196    0      4.397 mm2, 65%         ``signoff-2.rst``
F3     f4bffa8   sign-off (part)    -0.572 ns    -2.312 ns  +0.039 ns  n/a       n/a    die 6.962 mm2          ``signoff-3.rst``
L7     exp.      GDS                +0.421 ns    0          +0.015 ns  56,584    0      n/a                    ``layout-7.rst``
L8     exp.      detailed route     +0.294 ns    0          +0.045 ns  39,868    0      4.414 mm2, 65%         ``layout-7.rst``
L9     exp.      detailed route     +0.523 ns    0          +0.061 ns  16,586    0      n/a                    ``layout-7.rst``
L10    exp.      detailed route     +0.318 ns    0          +0.054 ns  2,780     0      n/a                    ``layout-7.rst``
L11    exp.      detailed route     +0.334 ns    0          +0.045 ns  2,128     0      4.423 mm2, 65%         ``layout-7.rst``
L12    5df0c4b   GDS                +0.334 ns    0          +0.045 ns  2,128     0      4.423 mm2, 65%         ``layout-7.rst``
F4     5df0c4b   sign-off (part)    +0.334 ns    0          +0.044 ns  n/a       n/a    die 6.977 mm2          ``signoff-4.rst``
L13    3374e58   GDS                +0.349 ns    0          +0.062 ns  37,688    0      4.431 mm2, 65%         ``signoff-4.rst``
L14    6ba854b   GDS                +0.316 ns    0          +0.056 ns  673       0      4.424 mm2, 65%         ``signoff-4.rst``
F5     6ba854b   sign-off (all)     +0.323 ns    0          +0.048 ns  n/a       0      die 6.977 mm2          ``signoff-5.rst``
L15    de345df   GDS                +0.342 ns    0          +0.092 ns  685       0      die 6.977 mm2          ``layout-15.rst``
T1     de345df   sign-off (timing)  +0.351 ns    0          +0.102 ns  n/a       n/a    die 6.977 mm2          ``layout-15.rst``
L16    705abf7   GDS                +0.303 ns    0          +0.098 ns  4         0      4.423 mm2, 65%         ``layout-15.rst``
F6     705abf7   sign-off (part)    met          0          met        n/a       n/a    die 6.977 mm2          ``signoff-6.rst``
L17    8c7f2d5   GDS                +0.303 ns    0          +0.098 ns  4         0      die 6.977 mm2          ``layout-15.rst``
L18    6e775ef   GDS                +0.303 ns    0          +0.098 ns  4         0      4.423 mm2, 65%         ``signoff-6.rst``
F7     6e775ef   sign-off (part)    +0.308 ns    0          +0.114 ns  n/a       0      die 6.977 mm2          ``signoff-6.rst``
F8     9d8f904   sign-off (all)     +0.308 ns    0          +0.114 ns  4         0      die 6.977 mm2          ``signoff-6.rst``
F9     9d8f904   sign-off (DRC)     n/a          n/a        n/a        n/a       0      die 6.977 mm2          ``signoff-6.rst``
L19    c929cd1   GDS                +0.223 ns    0          +0.120 ns  n/a       0      n/a                    ``power-1.rst``
L20    exp.      GDS                n/a          n/a        n/a        n/a       0      n/a                    ``power-1.rst``
L21    9963641   GDS                +0.379 ns    0          +0.120 ns  5         0      4.453 mm2, 66%         ``power-1.rst``
T5     9963641   sign-off (part)    +0.377 ns    0          +0.114 ns  n/a       n/a    die 6.977 mm2          ``power-1.rst``
T2     2a00d57   sign-off (timing)  +0.308 ns    0          +0.114 ns  n/a       n/a    die 6.977 mm2          ``layout-22.rst``
L22    exp.      GDS                +0.354 ns    0          +0.079 ns  n/a       0      n/a                    ``layout-22.rst``
T3     exp.      sign-off (timing)  +0.362 ns    0          +0.111 ns  n/a       n/a    die 6.977 mm2          ``layout-22.rst``
L23    5ea7a91   GDS                +0.336 ns    0          +0.105 ns  3         0      4.434 mm2, 65%         ``layout-22.rst``
T4     5ea7a91   sign-off (timing)  +0.334 ns    0          +0.105 ns  n/a       n/a    die 6.977 mm2          ``layout-22.rst``
L24    c4dad16   GDS                +0.271 ns    0          +0.119 ns  16        0      4.494 mm2, 66%         ``layout-24.rst``
L25    exp.      GDS                +0.299 ns    0          +0.120 ns  n/a       0      n/a                    ``layout-24.rst``
L26    eedc5a5   GDS                +0.404 ns    0          +0.121 ns  3         0      4.495 mm2, 66%         ``layout-24.rst``
L27    c091a57   GDS                +0.353 ns    0          +0.120 ns  7         0      4.494 mm2, 66%         ``layout-24.rst``
F10    bc33e56   sign-off (part)    +0.403 ns    0          +0.113 ns  n/a       n/a    die 6.977 mm2          ``signoff-7.rst``
F11    7f65f83   sign-off (all)     +0.403 ns    0          +0.113 ns  7         0      die 6.977 mm2          ``signoff-7.rst``
L28    24ecf0f   GDS (metal ECO)    +0.347 ns    0          +0.120 ns  7 and 1   0      4.494 mm2, 66%         ``layout-28.rst``
F12    7d3c611   sign-off (all)     +0.401 ns    0          +0.113 ns  n/a       0      die 6.977 mm2          ``signoff-8.rst``
F13    97aff13   sign-off (all)     +0.401 ns    0          +0.113 ns  7 and 1   0      die 6.977 mm2          ``signoff-8.rst``
L39    539a244   GDS                +0.425 ns    0          +0.120 ns  19        0      4.484 mm2, 66%         ``layout-39.rst``
L29    exp.      global route       n/a          n/a        n/a        1,215     n/a    die 6.226 mm2          ``layout-30.rst``
L30    exp.      global route       n/a          n/a        n/a        238       n/a    die 6.226 mm2          ``layout-30.rst``
L31    exp.      global route       n/a          n/a        n/a        497       n/a    die 6.226 mm2          ``layout-30.rst``
L32    exp.      global route       n/a          n/a        n/a        313       n/a    die 6.226 mm2          ``layout-30.rst``
L33    exp.      global route       n/a          n/a        n/a        1,239     n/a    die 6.226 mm2          ``layout-30.rst``
L34    exp.      global route       n/a          n/a        n/a        801       n/a    die 6.226 mm2          ``layout-30.rst``
L35    exp.      global route       n/a          n/a        n/a        105       n/a    die 6.226 mm2          ``layout-30.rst``
L36    exp.      global route       n/a          n/a        n/a        194       n/a    die 6.226 mm2          ``layout-30.rst``
L37    d4ffdc6   GDS                +0.423 ns    0          +0.118 ns  39        0      1.978 mm2, 74%         ``layout-30.rst``
T6     d4ffdc6   sign-off (timing)  +0.385 ns    0          +0.116 ns  n/a       n/a    die 6.226 mm2          ``layout-30.rst``
L38    exp.      global route       n/a          n/a        n/a        635       n/a    die 6.226 mm2          ``layout-30.rst``
L40    9d40def   GDS                +0.426 ns    0          +0.119 ns  n/a       0      die 6.226 mm2          ``layout-40.rst``
L41    6e579fa   GDS                +0.472 ns    0          +0.120 ns  39        0      die 6.226 mm2          ``layout-40.rst``
L42    exp.      detailed route     n/a          n/a        n/a        n/a       3,669  die 6.226 mm2          ``layout-40.rst``
L43    66b9eb5   GDS                +0.470 ns    0          +0.120 ns  11        0      2.004 mm2, 74%         ``layout-40.rst``
L44    f1a3528   GDS (metal ECO)    n/a          n/a        n/a        n/a       0      die 6.226 mm2          ``layout-40.rst``
L45    f1a3528   GDS (metal ECO)    +0.474 ns    0          +0.118 ns  n/a       0      die 6.226 mm2          ``layout-40.rst``
L46    exp.      global route       n/a          n/a        n/a        39        n/a    die 6.226 mm2          ``layout-40.rst``
F14    975b01c   sign-off (all)     +0.474 ns    0          +0.117 ns  11        0      die 6.226 mm2          ``signoff-9.rst``
T7     d66527c   sign-off (ir)      n/a          n/a        n/a        n/a       n/a    die 6.226 mm2          ``signoff-9.rst``
F15    de42d99   sign-off (all)     +0.474 ns    0          +0.117 ns  11        0      die 6.226 mm2          ``signoff-9.rst``
B1     bf7985c   bench (RTL copy)   n/a          n/a        n/a        n/a       n/a    n/a                    ``early-read.rst``
L47    exp.      global route       n/a          n/a        n/a        458       n/a    die 6.042 mm2          ``layout-47.rst``
L48    exp.      global route       n/a          n/a        n/a        307       n/a    die 6.042 mm2          ``layout-47.rst``
L49    exp.      global route       n/a          n/a        n/a        1,058     n/a    die 6.042 mm2          ``layout-47.rst``
L50    exp.      global route       n/a          n/a        n/a        57        n/a    die 6.042 mm2          ``layout-47.rst``
L51    exp.      global route       n/a          n/a        n/a        57        n/a    die 6.042 mm2          ``layout-47.rst``
L52    exp.      global route       n/a          n/a        n/a        76        n/a    die 6.042 mm2          ``layout-47.rst``
L53    exp.      global route       n/a          n/a        n/a        146       n/a    die 6.042 mm2          ``layout-47.rst``
L54    exp.      global route       n/a          n/a        n/a        226       n/a    die 6.042 mm2          ``layout-47.rst``
L55    exp.      global route       n/a          n/a        n/a        70        n/a    die 6.042 mm2          ``layout-47.rst``
L56    exp.      global route       n/a          n/a        n/a        112       n/a    die 6.042 mm2          ``layout-47.rst``
L57    exp.      global route       n/a          n/a        n/a        164       n/a    die 6.042 mm2          ``layout-47.rst``
L58    exp.      global route       n/a          n/a        n/a        67        n/a    die 6.042 mm2          ``layout-47.rst``
L59    a119d7b   GDS                -1.808 ns    n/a        +0.110 ns  70        0      die 6.042 mm2          ``layout-47.rst``
L60    fbf60e0   GDS                -1.808 ns    -114.8 ns  +0.106 ns  54        0      1.954 mm2, 74%         ``layout-47.rst``
L61    ca42b82   GDS                +0.352 ns    0          +0.119 ns  369       0      die 6.042 mm2          ``layout-47.rst``
L62    exp.      GDS                +0.304 ns    0          +0.097 ns  57        0      die 6.042 mm2          ``layout-47.rst``
L63    exp.      global route       n/a          n/a        n/a        228       n/a    die 6.042 mm2          ``layout-47.rst``
L64    exp.      global route       n/a          n/a        n/a        176       n/a    die 6.042 mm2          ``layout-47.rst``
L65    exp.      GDS                +0.340 ns    0          +0.095 ns  49        0      die 6.042 mm2          ``layout-47.rst``
L66    exp.      GDS                +0.445 ns    0          +0.112 ns  77        0      die 6.042 mm2          ``layout-47.rst``
L67    f6922bb   GDS                +0.402 ns    0          +0.123 ns  50        0      1.954 mm2, 74%         ``layout-47.rst``
L68    exp.      GDS                +0.423 ns    0          +0.113 ns  62        0      die 6.042 mm2          ``layout-47.rst``
L69    8467ca8   GDS (metal ECO)    n/a          n/a        n/a        n/a       0      die 6.042 mm2          ``layout-69.rst``
L70    8467ca8   GDS (metal ECO)    +0.414 ns    0          +0.115 ns  n/a       0      die 6.042 mm2          ``layout-69.rst``
L71    exp.      GDS                +0.522 ns    0          +0.139 ns  66        0      die 6.042 mm2          ``layout-47.rst``
F16    1b1c613   sign-off (all)     +0.414 ns    0          +0.121 ns  50        0      die 6.042 mm2          ``signoff-10.rst``
F17    027e7cd   sign-off (all)     +0.414 ns    0          +0.121 ns  50        0      die 6.042 mm2          ``signoff-10.rst``
P1     7e9d944   stuck-at patterns  n/a          n/a        n/a        n/a       n/a    2,080 patterns         ``patterns-1.rst``
F18    d7e441b   sign-off (all)     +0.414 ns    0          +0.121 ns  50        0      die 6.042 mm2          ``signoff-11.rst``
F19    3124ee0   sign-off (all)     +0.414 ns    0          +0.121 ns  50        0      die 6.042 mm2          ``signoff-11.rst``
T8     132665c   sign-off (slack)   -0.241 ns    -85.23 ns  +0.121 ns  n/a       n/a    die 6.042 mm2          ``timing-67.rst``
L72    exp.      GDS                -0.278 ns    -37.41 ns  +0.138 ns  55        0      die 6.042 mm2          ``layout-72.rst``
L73    exp.      GDS                +0.004 ns    0          +0.137 ns  46        0      die 6.042 mm2          ``layout-72.rst``
L74    exp.      GDS                -0.567 ns    n/a        +0.113 ns  n/a       0      die 6.042 mm2          ``layout-72.rst``
L75    exp.      GDS                +0.004 ns    0          +0.137 ns  46        0      die 6.042 mm2          ``layout-72.rst``
L76    exp.      GDS                +0.035 ns    0          +0.136 ns  48        0      die 6.042 mm2          ``layout-72.rst``
L77    cd26194   GDS                +0.154 ns    0          +0.137 ns  46        0      1.970 mm2, 74%         ``layout-72.rst``
L78    exp.      GDS                +0.196 ns    0          +0.145 ns  90        0      die 6.042 mm2          ``layout-72.rst``
P2     cd26194   stuck-at patterns  n/a          n/a        n/a        n/a       n/a    2,085 patterns         ``patterns-2.rst``
F20    cd26194   sign-off (all)     +0.143 ns    0          +0.137 ns  46        0      die 6.042 mm2          ``signoff-12.rst``
T9     98c7d27   sign-off (bench)   n/a          n/a        n/a        n/a       n/a    OPEN                   ``signoff-12.rst``
T10    98c7d27   sign-off (bench)   n/a          n/a        n/a        n/a       n/a    at 7.6368 ns           ``signoff-12.rst``
F21    7d1fff7   sign-off (all)     +0.143 ns    0          +0.137 ns  46        0      die 6.042 mm2          ``signoff-12.rst``
T11    1b8564a   sign-off (bench)   n/a          n/a        n/a        n/a       n/a    PARTIAL, 5 passed      ``signoff-13.rst``
F22    1b8564a   sign-off (all)     +0.143 ns    0          +0.137 ns  46        0      die 6.042 mm2          ``signoff-13.rst``
F23    ab73fe2   sign-off (all)     +0.143 ns    0          +0.137 ns  46        0      die 6.042 mm2          ``signoff-13.rst``
F24    7d40aa2   sign-off (all)     +0.143 ns    0          +0.137 ns  46        0      die 6.042 mm2          ``signoff-14.rst``
=====  ========  =================  ===========  =========  =========  ========  =====  =====================  ========================

Runs F1 to F9 are the sign-off command on the layouts of runs L2, L5, L6,
L12, L14, L16, L18, L18 and L18; their slack is the sign-off command's, with its
own extraction at maximum RC. T1 is its timing checks alone on L15. F6 was
stopped in DRC, and F7 ran every check but DRC, LVS, levels and faults with
``--record``. F8 is the release run, ``make signoff`` from a fresh clone
with an empty build folder, which rebuilt L18 bit for bit. F9 is DRC
alone with the kit's extra rules on the layout of F8; its DRC column counts
the deck's markers. F2 stopped during DRC without a verdict, F3 was stopped once
L12 replaced L6, and F4 once L14 replaced L12, in both cases in the last DRC
deck. L19 to L21 and L24 to L26 carry the release 1.1 RTL. L20 ran the
RTL of L19 with the setup ECO, and its routed timing was not read before
L21 replaced it. T5 is the sign-off command on L21 with every check of the
logic, timing and power groups but size and frozen, and gatesim. F10 is
every check but DRC, LVS, levels and faults on L27 with ``--record``, which
wrote ``signoff.csv`` again. F11 is the release run of 1.1 on L27, rebuilt
bit for bit from a fresh clone. L28 is the metal-only ECO of release 1.2 on
L27: its overflow column gives the base's global route and the ECO's own
route of 33 nets, and its RTL column the commit of its gate table. F12 is
every check of the ECO's configuration on L28 with ``--record``, DRC with
the kit's extra rules included, and F13 the release run of 1.2, which
rebuilt L27 and L28 from a fresh clone and signed off both
configurations. T2 to T4
are its timing checks alone (slack, electrical,
constrained, sdc and clocks) on L18 rebuilt at commit 2a00d57, on L22 and
on L23. Runs marked exp. ran on working trees between commits 1234d4c and
5df0c4b, which took their results, and L22 and T3 on the working tree
before commit 5ea7a91. From L7 on, the flow's own
slack is read on wires extracted and scaled as sign-off reads them, so it is
not comparable with the rows above L7, which read nominal wires. L39
carries the RTL of commit b6748cb, which holds the clamp interrupt, on the
outline of 1.x. L29 to L46 are release 2.0's, on its smaller outline. Runs
marked exp. ran in working trees between commits 2519640 and f1a3528 with
the change that their record gives; L29 to L36, L38 and L46 stopped after
the global route that ranked them. T6 is the sign-off command's timing
checks on L37. L44 and L45 are the ring and stitch trials of the metal-only ECO on L43, whose
slack is the sign-off command's. L43 is the layout of release 2.0. F14 is
every check on L43 with ``--record``, its static drop stopped on 1.x's power
sources, and T7 the drop alone once they were moved. F15 is the release run
of 2.0, which rebuilt L43 from a fresh clone. B1 is the bench's
``full_scale`` run on a copy of the RTL with the 2048x64 capture macro, in
which the capture read register loads one edge early. It must fail.
L47 to L60 are release 3.0's,
with one capture macro on a smaller outline again. Runs marked exp. ran in
copies of the working tree between commits b6374ef and a119d7b with the
change that their record gives, and stopped after the global route. The
setup of L59 and L60 is the capture macro's read data timed in one cycle,
before the constraints give it two. With those two cycles it is +0.369 ns
and +0.170 ns. L61 to L68 ran at 8 threads with the multicycle in the
constraints, the runs marked exp. in the working build between commits
ca42b82 and f6922bb with the change that their record gives. L67 is the
layout of release 3.0.

L69 and L70 are the ring and stitch trials of the metal-only ECO on L67,
rebuilt at commit f6922bb, with the tables of commit 8467ca8. L70's slack
is the sign-off command's. L71 is L67 with the middle grid channel at 18%,
run in the working build after run F16 had started, to lower the sweep's
power.

F16 is every check on L67 with ``--record``, and F17 the release run of
3.0, which rebuilt L67 from a fresh clone. P1 is the stuck-at pattern
generation on L67's netlist, and F18 every check on L67 with ``--record``
after the capture mode of release 3.1 was added. F19 is the release run of
3.1, which rebuilt L67 from a fresh clone.

T8 is the sign-off command's slack check on L67 with ``clk`` at 6.9823 ns,
the timing record of release 4.0. L72 to L78 are release 4.0's, at the new
period on 3.0's floorplan. The runs marked exp. ran in the working build
(L74, L75 and L78 in copies of it at 4 threads) between commits 0da98e0 and
cd26194 with the change that their record gives. L77 is the layout of
release 4.0. P2 is the stuck-at pattern generation on L77's netlist. F20 is
every check on L77 with ``--record``, started before ``signoff/pending``
listed the bench's ``refusals`` run. T9 is the bench and its coverage at
6.9823 ns with that run listed, T10 the bench, coverage and mutants at
7.6368 ns (``make function-grade``), both in the working tree that commit
98c7d27 took, and F21 the release run of 4.0, which rebuilt L77 from a fresh
clone.

T11 is the sign-off command's ``lock``, ``design``, ``bench``, ``coverage``
and ``mutants`` checks at 6.9823 ns (``make function``) with the locked
testbench of release 4.1, in the working tree that commit 1b8564a took.
F22 is the release run of 4.1, F23 that of 4.2 and F24 that of 4.3, each
of which rebuilt L77 from a fresh clone.

``signoff.csv`` holds the main figures of run F20 (``warminster_acq``) as
the sign-off command wrote them with ``--record``. The rows of
``warminster_acq_eco``, run F12's figures from the ECO configuration of
release 1.2, which 2.0 retired, were taken out for release 3.0. A later whole
run compares its own figures with it (within 2%, or 2% of the period for a
slack), so it is written again and committed after any change that moves
them.
