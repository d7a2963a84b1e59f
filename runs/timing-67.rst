Timing of layout L67 at 143.22 MHz
==================================

Layout L67, the layout of releases 3.0 and 3.1, was timed with ``clk`` at
6.9823 ns in every mode and corner before any change for release 4.0. Run
T8 is the sign-off command's slack check on it (``signoff run --only
slack`` with the 4.0 limits and constraints, its own extraction, 230 ps of
setup uncertainty and 5% OCV). The tables by class come from the flow's
extraction of L67's routed database, scaled as sign-off scales it, with
``scripts/timing_paths.tcl`` and ``scripts/timing_classes.py``, which agree
with T8 to 11 ps and 8 endpoints.

Result
------

::

    fail setup/func/slow_1p08V_125C: -0.24078 ns (at least 0), u_grid_mem_8.u_macro/A_DOUT[15] to
         u_grid_mem_8.rdata[15]$_DFF_PP0_/D; 775 of 37079 endpoints miss, by 85.23 ns in all
    fail setup/mbist/slow_1p08V_125C: -0.24078 ns (at least 0), the same path and count
    figures: period_ns=6.9823 setup_slack_ns=-0.24078 hold_slack_ns=0.12068

Hold, the fast corner, shift and capture all pass, since none of them
depends on the ``clk`` period. In ``func`` and ``mbist`` at the slow
corner only two classes fail.

=====================================  ========  ===========  =======  ===============================================
Class (func, slow)                     Failing   Worst slack  Depth    Cause
=====================================  ========  ===========  =======  ===============================================
Single-cycle memory reads              765       -0.252 ns    0        the macros' clocks lead their read registers
                                                                       by only 0.26 to 0.44 ns
Register to register, ``u_regs``       2         -0.041 ns    13       register read multiplexer behind the bridge's
                                                                       address (``u_apb.reg_addr`` to ``read_q``)
Register to register, ``u_detector``   0         +0.151 ns    12-40    adder tree and peak list
Register to register, ``u_gridupd``    0         +0.187 ns    11-14    grid word select
Memory inputs                          0         +0.361 ns    7-12     indirect access data into ``u_cap_mem``
West ports                             0         +0.433 ns    1-2      ``fe_agc_gain`` from its pin register
Clock-gate enables                     0         +0.625 ns    9-14     sequencer state to the phase gates
BIST collars                           0         +0.734 ns    9-20     memory select to ``bist_en_q``
Capture memory multicycle              0         over 1 ns    0        two periods (13.96 ns) against 9.48 ns
=====================================  ========  ===========  =======  ===============================================

The depth counts the cells between the launching register and the
endpoint, buffers included. Every read of the 13 single-cycle memories
fails except 35 of ``u_grid_mem_10``: ``u_grid_mem_8`` by 0.252 ns,
``u_grid_mem_4``, ``6``, ``7`` and ``9`` by 0.156 to 0.199 ns, the others by
0.021 to 0.148 ns.

Memories and clock tree
-----------------------

Each memory at the slow corner in ``func``, with the late derate. The lead
is the mean clock arrival at the memory's read registers less its ``A_CLK``
arrival. The access is the latest ``A_DOUT`` arrival less the ``A_CLK``
arrival. The load is the largest ``A_DOUT`` net's.

=================  ========  ==========  ========  ===========  ==========  ========
Memory             A_CLK     Clock slew  Load      Access       Read regs   Lead
=================  ========  ==========  ========  ===========  ==========  ========
``u_cap_mem``      1.496 ns  0.051 ns    4.94 fF   9.480 ns     2.359 ns    0.863 ns
``u_grid_mem_0``   1.992 ns  0.049 ns    4.42 fF   6.763 ns     2.340 ns    0.348 ns
``u_grid_mem_1``   1.993 ns  0.050 ns    7.03 fF   6.771 ns     2.348 ns    0.355 ns
``u_grid_mem_2``   2.031 ns  0.049 ns    5.36 fF   6.766 ns     2.393 ns    0.362 ns
``u_grid_mem_3``   2.033 ns  0.075 ns    6.37 fF   6.779 ns     2.366 ns    0.333 ns
``u_grid_mem_4``   2.053 ns  0.053 ns    5.19 fF   6.766 ns     2.365 ns    0.312 ns
``u_grid_mem_5``   1.989 ns  0.052 ns    6.79 fF   6.771 ns     2.338 ns    0.350 ns
``u_grid_mem_6``   2.070 ns  0.049 ns    4.72 fF   6.763 ns     2.400 ns    0.331 ns
``u_grid_mem_7``   2.069 ns  0.052 ns    7.59 fF   6.773 ns     2.433 ns    0.364 ns
``u_grid_mem_8``   2.140 ns  0.042 ns    5.29 fF   6.763 ns     2.399 ns    0.259 ns
``u_grid_mem_9``   2.076 ns  0.050 ns    6.52 fF   6.770 ns     2.391 ns    0.315 ns
``u_grid_mem_10``  1.992 ns  0.051 ns    6.05 fF   6.768 ns     2.396 ns    0.404 ns
``u_grid_mem_11``  1.989 ns  0.050 ns    6.17 fF   6.769 ns     2.365 ns    0.375 ns
``u_scratch_mem``  1.976 ns  0.050 ns    4.48 fF   6.726 ns     2.414 ns    0.438 ns
=================  ========  ==========  ========  ===========  ==========  ========

Every single-cycle access (6.73 to 6.78 ns derated) ends inside the new
period, with clock slews of 0.04 to 0.08 ns and loads of 4 to 8 fF. The
register insertion without derate, as the hand-off views give it, is
2.067 ns mean and 2.226 ns at the latest register (a read register of the
peak list). The read registers of the grids stand 0.13 to 0.20 ns after
the mean, because each sits behind its wrapper's read gate and a delay
buffer on it.

Decision
--------

* The memory reads are fixed in the tree, not in the RTL: the path is the
  macro's access into a register with no logic, so only the clock lead can
  pay for it. Release 4.0 measures the lead on the read registers alone
  and moves a memory that the tree leaves short up its own branch, and
  drops the read registers' delay buffers, which would push the latest
  register further past 3.0's 2.23 ns.
* The ``u_regs`` read multiplexer misses by 41 ps at depth 13 and is left
  to placement and sizing. Every other class keeps 0.15 ns or more, so no
  register stage is added to the RTL.
* The clock slew and ``A_DOUT`` load of the single-cycle memories are held
  to the specification's bounds by ``make check-memory-access``.
