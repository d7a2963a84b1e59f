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
=====  ========  =================  ===========  =========  =========  ========  =====  =====================  ========================

Runs F1 and F2 are the sign-off command on the layouts of runs L2 and L5;
their slack is the sign-off command's, with its own extraction at maximum
RC. F2 stopped during DRC without a verdict.
