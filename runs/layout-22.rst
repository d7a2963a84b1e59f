Layouts 22 and 23: spare cells
==============================

Release 1.1 changes the base layers, so it carries spare gates for later
metal-only fixes. ``flow/spares.tcl`` adds them right after global placement
and the scan stitch, in 100 clusters on a 168 um lattice. Each run below
ran ``make finish`` at 4 threads in 3.5 to 4 minutes, and the sign-off runs
took 12 to 14 minutes each.

Before the change, L18 was rebuilt at commit 2a00d57 in the same build
folder. Run T2 gave it the figures of F7 (setup +0.308 ns, hold +0.114 ns,
143,456 timed endpoints), and its DEF has the 103,510 placed cells of F8.

Spare flops
-----------

L22 had one ``sg13g2_dfrbpq_1`` in each cluster beside the gates, with
clock, data and reset tied low and without dont_touch. The sign-off
command's timing checks passed in run T3, and found no register clock pin
without a clock::

    PASS  constrained  26 of 26 items passed, 719 s
    figures: period_ns=7.6368 setup_slack_ns=0.36243 hold_slack_ns=0.11097 timed_endpoints=1.4346e+05

The own checks of the scan chains and the clock gates failed on exactly
those flops::

    check_placement: FAIL scan coverage: 17552 of 17552 scan flops chained, 117 plain flops, plain
      flops feeding a scan input: none, plain flops outside synchronizers: ['spare_087_flop', ...]
    check_gating: FAIL clock:logic: 100 flops, first spare_000_flop: clock net spare_000_low_1
      driven by logic spare_000_tie_1 (sg13g2_tielo)

The placement check takes a plain flop only in a synchronizer, and the
gating check takes a flop only on a clock tree. A scan flop would have to
join a chain. The flops were therefore taken out, and a ``sg13g2_mux2_1``
took the flop's three tied inputs. L22 also came out with 2,107 more
buffers and 191 more delay cells than L18, which L23 did not show; the
cause was not looked into.

Layout 23
---------

L23 is commit 5ea7a91: ten gates and three ties in every cluster, all
dont_touch. Every check that the spares could break passed on it:

=============================  ==================  =======================  ==================
Figure                         L18 (F8, T2)        L22 (T3)                 L23 (T4)
=============================  ==================  =======================  ==================
Setup, sign-off                +0.308 ns           +0.362 ns                +0.334 ns
Hold, sign-off                 +0.114 ns           +0.111 ns                +0.105 ns
Setup, hold, flow              +0.303, +0.098 ns   +0.354, +0.079 ns        +0.336, +0.105 ns
Placed cells                   103,510             106,772                  104,710
Standard-cell area             1.941 mm2           n/a                      1.953 mm2
Global-route overflow          4 tracks            n/a                      3 tracks
Router DRC                     0                   0                        0
``check-placement``            pass                scan coverage fails      pass
``check-gating``               pass                clock:logic fails        pass, 99.33%
``check-route``                pass                pass                     pass
``check-power-sources``        pass                pass                     pass
Equivalence with the RTL       equivalent          not run                  equivalent, 31 s
=============================  ==================  =======================  ==================

Besides the 1,300 spares, L23 has 100 cells fewer than L18, mostly buffers,
inverters and delay cells that repair and the hold ECO sized and placed
differently. Equivalence ran as CI calls it, on ``6_final.v`` at 4 threads,
and ended with exit 0, equivalent.

Not run on L23: the sign-off checks other than the timing ones (among them
``structure``, ``equiv``, ``gatesim``, ``drc``, ``lvs``, ``power``, ``ir``
and ``record``), ``scan-shift``, ``xcheck``, ``bench-netlist`` and
``make views``. The committed views are still those of L18.
