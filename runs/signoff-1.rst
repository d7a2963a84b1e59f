Sign-off 1: first whole run
===========================

The first whole run of the sign-off command took the layout of run L2 (RTL
ab1d90d, die 6.983 mm2, 82,175 synthesized cells) through every check. It
ran for 75 minutes, 72 of them in DRC with the kit's extra rules. Twenty
checks passed, among them equivalence, the RTL comparison, crossings, the
power grid, placement, routing, antennas, clocks and port skew,
electrical rules, DRC and LVS.

=========  ======================================================================
Check      Result
=========  ======================================================================
slack      setup -0.556 ns at the slow corner in func and mbist, 8 endpoints
structure  three unread APB inputs not listed
bench and  the bench did not build, because design.json named a file list
the rest   older than the testbench; coverage, mutants, gate simulation, power,
           IR and the bench_pass_cycles goal could not run
record     runs/signoff.csv does not exist yet
=========  ======================================================================

The failing setup path::

    fail setup/func/slow_1p08V_125C: -0.55621 ns (at least 0),
      u_regs.mem_select[2]$_DFFE_PP0P_/Q to u_regs.mem_rdata[22]$_DFF_PP0_/D;
      8 of 37378 endpoints miss, by 2.178 ns in all

It is the 17:1 read multiplexer of the indirect memory access, whose select
fans out to all 17 macros' read words across the die in one cycle. The
flow's own extraction had given +0.096 ns on the same path; sign-off reads
maximum RC at the slow corner (1.12 times the nominal capacitance), which
took the margin away.

Fixes
-----

* The read word is now selected among the west, north and south macros into
  three registers first, and among those one cycle later (6bf4674). The
  routed slack of the next layout (L3) is +0.549 ns by the flow's
  extraction.
* The unread inputs (``apb_penable``, ``apb_paddr[1:0]``) are listed under
  ``[[allow]]`` with their reason.
* design.json names the bench's current files; the bench passes all ten runs
  in the command's Verilator run (30 s).

Not run
-------

Power and IR ran separately on the layout of run L4, with the sweep as the
window: 141.7 mW, and a static drop of 1.87% on VDD and 2.04% on VSS
against the limit of 1.6%. That miss stands in ``signoff/pending``.
