Early read of the capture memory
================================

The capture macro's access outlasts one clock period, so ``A_DOUT`` of
``u_cap_mem.u_macro`` settles only in the cycle after the read. The wrapper
therefore loads its read register ``u_cap_mem.rdata`` at the second edge
after the read, and the constraints give that path two cycles. The
testbench's model of the 2048x64 macro shows the inverse of the word read
until the edge after the read. Run B1 shows that the locked bench fails a
design whose read register takes the word one edge early.

Run
---

The run is ``make early-read-bad`` at commit bf7985c. It copies ``rtl/``,
enables the clock gate of ``u_cap_mem.rdata`` with ``read_pending`` instead
of ``read_waiting`` (``tests/cases/early_read``), builds the locked bench
with Verilator and runs ``+test=full_scale +seed=8`` with every failing
check shown. Of the three shortest runs of the bench, ``reset_mem`` and
``detector`` never read the capture macro. ``full_scale`` captures a 2 ms
burst and replays it through the read register in three passes, so it is
the shortest run that reads the capture macro.

Every result of the three passes that depends on the burst differs from
the model::

    test=full_scale,seed=8,verilatorerrorlimit1000    6.1 s  FAIL (BENCH FAIL: 8 checks failed)
    BENCH FAIL at 166598.5 ns: full-scale pass: 24 scratch words match the model (23 differ, MEM_RDATA_HI 0x00000000)
    BENCH FAIL at 179598.5 ns: full-scale pass: grid 5 words 448..463 match the model (12 differ)
    BENCH FAIL at 255067.2 ns: pass with a clamped sum: done after 9724 cycles, IRQ_STATUS 0x02 (expected 0x82)
    BENCH FAIL at 269848.5 ns: pass with a clamped sum: 24 scratch words match the model (21 differ, MEM_RDATA_HI 0x00000000)
    BENCH FAIL at 282848.5 ns: pass with a clamped sum: grid 5 words 448..463 match the model (14 differ)
    BENCH FAIL at 283098.5 ns: pass with a clamped sum: SCRATCH_SAT 0 GRID_SAT 0 (model 1 0)
    BENCH FAIL at 373598.5 ns: pass with shifts of 0: 24 scratch words match the model (12 differ, MEM_RDATA_HI 0x00000000)
    BENCH FAIL at 386598.5 ns: pass with shifts of 0: grid 5 words 448..463 match the model (2 differ)
    BENCH FAIL: 8 checks failed
    early-read-bad: the early read failed the bench as expected

No pin rule of the macro is broken, because the macro's pins see the same
traffic. The failure comes from the words themselves, which reach the
correlators inverted, and the clamp that the model expects in the second
pass does not occur.

The same target with a patch that changes no logic builds the unchanged
RTL through the same copy and passes, as does the run of the whole bench
on ``rtl/``:

========================================  =======================  ======
Design, ``+test=full_scale +seed=8``      Result                   Wall
========================================  =======================  ======
RTL, copied through the target            ``BENCH PASS``           5.2 s
RTL, in ``tb/run.sh`` of the whole bench  ``BENCH PASS``           5.7 s
Copy that reads at the first edge         ``BENCH FAIL``, 8        6.1 s
                                          checks failed
========================================  =======================  ======

The build of the bench takes about 33 s of the target's 39 s with 4 jobs, on a
machine shared with other work.

Unchecked
---------

The early read was run on the RTL only, in Verilator. Run ``bist`` (seed 6)
of the same copy also fails, in its BIST, which ends with ``mbist_fail``
high and ``BIST_FAIL`` set. The other runs were not tried on the copy.
