Power of the full-lane pass
===========================

A satellite needs 384 full-lane passes, so the block's energy per fix is set
by the full-lane pass. Release 1.0 (layout L18) spends 84.51 mW of
standard-cell power in it at the typical corner. This record breaks that
figure down, ranks the causes and gives each change that followed with the
row that it addresses.

The figures come from the routed netlist and the flow's parasitics of each
layout, with the activity of the ``workload`` run of the locked testbench in
its full-lane window (35,169 cycles, 268.6 us), at ``typ_1p20V_25C``::

    make power-windows POWER_RUN=L18
    make power-breakdown POWER_RUN=L18

``power-breakdown`` reads the activity that ``power-windows`` leaves in its
folder and has the timer give every instance's power. It traces the clock
network from the clock ports: the trunk runs up to the first clock gates,
the branches below a gate count at that gate's level, and the gates count
apart. Logic without a name of its own counts with the unit whose registers
it drives. The sum of the instances equals the timer's design total.

Breakdown of release 1.0
------------------------

By group (L18, full-lane pass, 84.51 mW of standard cells):

==========================  ======  ===========  ============  ==========  =====
Group                       Cells   Internal mW  Switching mW  Total mW    Share
==========================  ======  ===========  ============  ==========  =====
registers                   17,569  46.77        2.18          48.96       57.9%
second-level branches        2,559   2.34        12.06         14.39       17.0%
combinational               81,624   4.94         9.13         14.08       16.7%
clock trunk                    372   2.64         1.76          4.39        5.2%
first-level branches         1,079   0.76         1.18          1.94        2.3%
second-level gates             156   0.30         0.15          0.45        0.5%
first-level gates              132   0.27         0.02          0.29        0.3%
==========================  ======  ===========  ============  ==========  =====

By unit, with the mean toggle rate of the unit's registers (transitions of
Q per clock cycle):

==================================  ========  =========  ========  ========  =====  =======
Unit                                Clock mW  Registers  Logic mW  Total mW  Flops  Toggles
==================================  ========  =========  ========  ========  =====  =======
lane 0 correlators                  4.10      13.53      4.29      21.91     2,432  0.146
lane 2 correlators                  4.11      13.55      4.22      21.88     2,432  0.146
lane 1 correlators                  4.13      13.46      4.18      21.78     2,432  0.147
APB and control                     2.27      0.60       0.03      2.89      2,104  0.000
lane 1 sample copies and readout    0.77      1.37       0.26      2.40        424  0.088
lane 0 sample copies and readout    0.71      1.33       0.29      2.33        424  0.087
lane 2 sample copies and readout    0.70      1.35       0.28      2.32        424  0.088
capture and replay                  1.03      0.96       0.13      2.11        640  0.041
code generator and tap line         0.50      0.94       0.03      1.48        175  0.107
detector and grid reads             1.11      0.01       0.01      1.14      4,173  0.000
energy unit                         0.40      0.54       0.05      0.99        525  0.011
lane 0 carrier NCO and wipe-off     0.39      0.42       0.09      0.90        104  0.158
lane 1 carrier NCO and wipe-off     0.33      0.41       0.10      0.84        104  0.140
lane 2 carrier NCO and wipe-off     0.30      0.42       0.09      0.81        104  0.140
BIST                                0.56      0.06       0.02      0.64        556  0.000
scratch accumulation                0.06      0.01       0.01      0.08         33  0.007
grid update                         0.01      0.01       0.00      0.01        483  0.000
==================================  ========  =========  ========  ========  =====  =======

The clock column of a unit holds the trunk and branch cells that lead only
to it. The scan enable tree draws nothing in a pass.

Inside the correlators of one lane (L18):

=============================  =====  ========  =======
Register bank                  Flops  Total mW  Toggles
=============================  =====  ========  =======
``low_i`` and ``low_q``        1,024  7.32      0.332
``high_i`` and ``high_q``      1,152  4.85      0.010
``carry_i`` and ``carry_q``      256  1.38      0.018
=============================  =====  ========  =======

The clock tree is 20 stages deep from ``clk`` to the deepest register. Its
leaf stages (16 to 18) hold 3,193 cells, mostly ``sg13g2_inv_4`` and
``inv_8`` driving eight flops each, and draw 14.0 mW. The stages above hold
the trunk and the gates, with 513 single-fanout repeaters that balance the
branches and draw 2.60 mW.

Causes, by size
---------------

1. Registers clocked in every cycle of a pass whose value seldom changes:
   the correlators' high halves and carries, 3,456 and 768 flops, which
   change in 1% and 2% of the cycles and draw 14.5 mW and 4.1 mW.
2. The correlators' low halves and their adders, 22.0 mW of registers and
   12.7 mW of logic. They change in a third of the cycles, which the
   function needs.
3. The leaf clock branches, 14.4 mW, most of it the wire and clock pins
   under the correlator group gates. They shrink with item 1.
4. The always-clocked trunk, 4.4 mW, which reaches 132 gates and the 17
   memory clock pins across the die.
5. The single-fanout clock repeaters, 2.60 mW.
6. Repair cells: slew, fanout and setup buffers (15,155 cells) and hold
   delay cells (2,596), together 0.97 mW.

Changes
-------

=======  =======  ===================================================  ==============  ==========
Layout   Commit   Change                                               Row             Full pass
=======  =======  ===================================================  ==============  ==========
L18      9d8f904  release 1.0                                          (none)          84.51 mW
L19      c929cd1  high halves behind a gate in each correlator         1, registers    67.45 mW
L21      9963641  carries behind the same gate                         1, registers    63.04 mW
L24      c4dad16  spare clusters with flops                            (none)          63.26 mW
L26      eedc5a5  read registers delayed by up to sg13g2_buf_16        (none)          63.25 mW
L27      c091a57  read registers delayed by up to sg13g2_buf_4         (none)          63.24 mW
=======  =======  ===================================================  ==============  ==========

L19 gates each correlator's high halves with an ``acq_clock_gate`` of its
own, enabled by a pending carry or by the first sample of a millisecond.
Registers fell from 48.96 to 35.51 mW and the leaf branches from 14.39 to
10.75 mW, while the 192 new gates and their branches added 0.60 mW.

L21 puts the carries behind the same gate and opens it also for a nonzero
next carry, about 5% of the cycles in all. Registers fell to 32.07 mW. The
gate's enable now takes the carry out of the low adder. On the routed wires
of L21 the worst of the 192 enables keeps 1.43 ns of setup at the slow
corner, and the worst carry input 1.86 ns.

L24 to L27 add the spare clusters and close the read data's setup
(*Layouts 24 to 26*). The 1,500 spare cells draw 0.2 uW, their leakage.
The delay buffers on the read gates switch in every cycle that reads a
memory, so in L26, with ``sg13g2_buf_16`` on most of them, the sweep drew
35.49 mW of standard cells, above the 35.21 mW of release 1.0. L27 keeps
them at ``sg13g2_buf_4`` or smaller, and the sweep drew 35.17 mW.

L20 ran the RTL of L19 with the setup ECO of commit 27ceb00. In L19 the
routed slack had fallen to +0.223 ns on a register read mux path (a NAND4
driving 90 fF at 1.6 ns of slew), under the 0.30 ns that the block keeps.
The ECO repaired it to +0.379 ns with five cells. Its routed timing was not
run, because the RTL of L21 replaced it before the reports were read.

Not taken
---------

In L21 the 409 single-fanout clock repeaters draw 1.38 mW in the pass,
0.82 mW of it in the always-clocked trunk to the detector, the register file
and the capture memories. Taking them out needs a tree that is not balanced across
those branches, which would spend the hold and port-skew margins for about
1% of the pass. The repair buffers and hold delay cells draw under 1 mW, and
98% of the logic power is in cells of the smallest drive, so downsizing
after repair cannot gain more than about 0.3 mW.

Figures
-------

==================================  =========  =========  =========  =========
Typical corner                      L18 (1.0)  L19        L21        L27 (1.1)
==================================  =========  =========  =========  =========
full-lane pass, standard cells      84.51 mW   67.45 mW   63.04 mW   63.24 mW
full-lane pass, clock network       21.47 mW   17.75 mW   16.67 mW   16.79 mW
partial pass, of the full pass      41.6%      42.8%      42.8%      43.4%
idle, of the full pass              6.4%       7.0%       6.5%       6.8%
sweep, standard cells               35.21 mW   35.02 mW   35.02 mW   35.17 mW
SRAM estimate, full-lane pass       0.764 mW   0.764 mW   0.764 mW   0.764 mW
SRAM estimate, sweep                107.8 mW   107.8 mW   107.8 mW   107.8 mW
==================================  =========  =========  =========  =========

The clock network column is the timer's own group. In L27 the full-lane
pass splits into 32.03 mW of registers, 14.42 mW of logic and 16.79 mW of
clock network, and the three lanes draw 54.76 mW of it (75.16 mW in L18).
The SRAM estimates of every window are those of release 1.0, since the
accesses did not change.

Energy of one full-lane pass (268.6 us, 35,169 cycles) and of the 384
passes that acquire one satellite:

=======================  ==========  ==========
Energy                   1.0 (L18)   1.1 (L27)
=======================  ==========  ==========
standard cells           22.70 uJ    16.99 uJ
memories (e)             0.21 uJ     0.21 uJ
one pass                 22.90 uJ    17.19 uJ
384 passes               8.79 mJ     6.60 mJ
=======================  ==========  ==========

The target of 71.8 mW (15% below release 1.0) is met at 63.24 mW, 25.2%
below it, with the first two changes. Memory figures marked (e) are
estimates from the access counts.
