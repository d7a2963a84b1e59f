Doppler lane count at synthesis
===============================

The number of Doppler lanes (``LANES`` in ``rtl/acq_pkg.sv``) sets most of the
size of warminster_acq. Each lane holds 64 correlators with their
accumulators, so a lane costs about 17,500 cells and 0.29 mm2 of standard
cells. The rest of the design is about 30,000 cells and 0.63 mm2 whatever the
lane count.

The outline allows 0.62 x 7.0 mm2 of placed area less 2.481 mm2 of memory
macros (16 x 0.1501 mm2 and 1 x 0.0797 mm2), which leaves 1.859 mm2 for the
standard cells after scan insertion. Scan replaces each flop (49 um2) by a scan
flop (64 um2), so it adds 15 um2 for every flop.

Runs
----

Each lane count was synthesized by ``tools/synth.tcl`` at the slow corner
against the functional constraints, from a copy of ``acq_pkg.sv`` with only
``LANES`` changed. The counts below are of the flat netlist. Area is the
standard-cell area, macros excluded.

======  ========  =========================  ==========  ======  ===========  ===============
LANES   Cells     Without buffers and ties   Area (mm2)  Flops   Gated flops  With scan (mm2)
======  ========  =========================  ==========  ======  ===========  ===============
6       134,344   126,583                    2.346       26,200  99.5%        2.739
5       117,381   110,674                    2.064       23,199  99.5%        2.412
4       99,495    93,812                     1.767       20,198  99.4%        2.070
3       81,838    77,176                     1.478       17,197  99.3%        1.736
======  ========  =========================  ==========  ======  ===========  ===============

Synthesis met the 7.6368 ns clock at every lane count by its own layout
estimate, with 0.004 to 0.27 ns to spare::

    [FLOW-040] 81855 cells, 17197 of them registers, area 3959179.1; the clock
    of 7.64 ns is met with 0.004 ns to spare, by an estimate of the layout

Only LANES = 3 fits the area ceiling, with 0.12 mm2 to spare. LANES = 4 is
0.21 mm2 over, LANES = 5 is 0.55 mm2 over and LANES = 6 is 0.88 mm2 over. The
cell count nearest 105,000 is that of LANES = 4 (99,495 cells).

Area by unit
------------

For this count the units kept their hierarchy, so the totals are about 2%
above the flat netlist's. Only the lanes and the sequencer change with the
lane count.

=================  ===========  ===========  ===========  ===========
Unit               LANES 6      LANES 5      LANES 4      LANES 3
                   (um2)        (um2)        (um2)        (um2)
=================  ===========  ===========  ===========  ===========
acq_lane (all)     1,703,720    1,418,313    1,133,433    849,728
acq_detector       254,005      252,990      252,881      254,986
acq_sram_512x64    102,460      102,272      102,386      102,756
acq_regs           102,073      101,908      101,912      102,660
acq_gridupd        48,920       48,724       48,346       48,965
acq_energy         48,872       48,493       47,688       47,173
acq_seq            19,598       18,092       16,173       14,650
acq_capture        16,424       16,455       16,429       16,543
top level          12,951       12,940       12,868       13,162
acq_replay         12,426       12,421       12,374       12,434
acq_codegen        10,979       11,010       11,025       10,910
acq_apb            9,887        9,874        9,888        9,901
acq_sram_512x32    4,149        4,157        4,166        4,168
acq_mbist          3,850        3,757        3,832        3,861
total              2,350,316    2,061,407    1,773,402    1,491,897
=================  ===========  ===========  ===========  ===========

The cells of the same runs:

=================  =======  =======  =======  =======
Unit               LANES 6  LANES 5  LANES 4  LANES 3
=================  =======  =======  =======  =======
acq_lane (all)     102,378  85,465   68,032   51,220
acq_detector       12,971   12,918   12,887   13,031
acq_regs           4,643    4,614    4,641    4,696
acq_sram_512x64    3,898    3,892    3,897    3,922
acq_gridupd        3,324    3,319    3,278    3,344
acq_energy         2,858    2,832    2,795    2,766
other units        4,858    4,833    4,777    4,760
total              134,930  117,873  100,307  83,739
=================  =======  =======  =======  =======

Choice
------

``LANES`` is set to 3. The sizing rule takes the lane count nearest 105,000
cells whose outline at 62% utilization stays within 7 mm2 and whose pass
stays within 40,000 cycles. Only 3 lanes meet the outline, so 4 lanes,
nearer 105,000 cells, are out. The estimate of the plan (a correlator
of about 4,000 um2 with scan) was low by about 15%: synthesis gives about
4,500 um2 a correlator before scan, because the 17-bit accumulators are held
as a split sum with a pending carry to meet the clock at the slow corner.

With 3 lanes there are 12 Doppler groups, so a satellite job is 384 passes.
A full 8 ms pass with 3 lanes is about 35,500 cycles, within the 40,000 of
the specification, and the partial load is one lane of three.

Not checked
-----------

The scan area is the 15 um2 estimate per flop, not a scan-inserted netlist.
Layout adds clock tree, hold and repair buffers on top of these figures. The counts were taken while the RTL was still
being written, and a later synthesis of the same lane count can differ by a
few percent.
