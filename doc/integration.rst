==========================
WARMINSTER-ACQ integration
==========================

WARMINSTER-ACQ is delivered to the chip as one hard block, ``warminster_acq``,
laid out flat in IHP SG13G2. The block is 3010.44 x 2007.18 um (6.042 mm2).
It uses Metal1 to TopMetal1 and leaves TopMetal2 to the chip, which can route
over the whole block on that layer. The front-end port and ``clk`` are on the
west edge, the APB slave, ``pclk`` and ``irq`` on the east edge, and the test
and memory BIST pins on the south edge. The north edge carries supply taps
only. What each port does is given in *WARMINSTER-ACQ interface*, and the
derivation of the outline and budgets in *WARMINSTER-ACQ specification*.

The figures in these notes come from layout L77, the layout of release 4.0
at 143.22 MHz, and from the sign-off run F20 on it, unless they name another
run. Release 4.0 is the fast grade of release 3.1 in the same slot: the
outline, pins, supply taps and function are 3.1's, and the layout is new.
Release 3.0 took a smaller slot than release 2.0, as 2.0 did against
releases 1.0 to 1.2, and keeps the pins of 1.0 in their order and on their
edges, and the supply taps at the same fractions of the width. *Runs* in
``runs/index.rst`` lists the commit of each run.

Outline
=======

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Item
     - Release 3.0
     - Release 2.0
   * - die
     - 3010.44 x 2007.18 um, 6.042 mm2, origin at the south-west corner
     - 3056.04 x 2037.42 um, 6.226 mm2
   * - core
     - 2972.64 x 1969.38 um, 18.90 um (five rows) inside the die edge
     - 3018.24 x 1999.62 um, the same margin
   * - utilization
     - 70.0% at the floorplan, 74% in the final layout
     - 70.1% at the floorplan, 74% in layout L43
   * - supply ring
     - Metal5 and TopMetal1, 5 um wide, 4.5 um outside the core
     - the same
   * - signal routing
     - Metal2 to Metal5
     - the same
   * - power grid
     - Metal1 rails, Metal5 and TopMetal1 straps
     - the same
   * - free for the chip
     - TopMetal2
     - the same

The outline is sized for 70% utilization of the scan-inserted netlist with
its spare cells and the macros, and is fixed in the layout settings. The
final figure counts every placed cell and macro (4.343 mm2, 74.2% in L77,
73.9% in L67). The positions below are those of layout L67, which L77
keeps, and ``make check-abstract`` holds every later layout of this outline
to them shape by shape.

Pins
====

Signal pins sit on the die edge, and every coordinate is the pin centre in
um from the south-west corner of the die. Each edge lists its pins in order,
from south to north on the west and east edges and from west to east on the
south edge. Each bus runs from bit 0 up.

.. list-table::
   :header-rows: 1
   :widths: 10 48 10 10 22

   * - Edge
     - Pins in order
     - Layer
     - Pitch (um)
     - Position (um)
   * - west
     - ``rst_n``, ``fe_valid``, ``fe_i[0..1]``, ``fe_q[0..1]``, ``clk``,
       ``fe_capture_en``, ``fe_agc_gain[0..5]``
     - Metal3
     - 5.04
     - y = 973.56 to 1,039.08, ``clk`` at 1,003.80 (mid-height)
   * - east
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr[0..11]``, ``apb_pwdata[0..31]``, ``apb_prdata[0..31]``,
       ``apb_pready``, ``apb_pslverr``, ``irq``
     - Metal3
     - 4.2
     - y = 829.50 to 1,178.10, centred on the middle band
   * - south
     - ``test_mode``, ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]``
       side by side for i = 0 to 15, then ``mbist_start``, ``mbist_done``,
       ``mbist_fail``
     - Metal2
     - 19.68
     - x = 591.84 to 1,300.32, between the scratch and grid memories

The west pins are 14, the east pins 84 and the south pins 37. The east pins
stand in the middle band between the memory tiers (y = 803.38 to 1,203.80),
and the south pins in the stretch of the edge that no memory touches
(x = 210.54 to 1,323.32).

Supply
======

VDD and VSS each enter on five TopMetal1 pins, where the chip's TopMetal2 ring
crosses the block: at 1/6, 1/2 and 5/6 of the width on the north edge and at
1/4 and 3/4 on the south edge. Each pin is the last 10 um of a TopMetal1
strap of the block's grid, run out to the die edge. A pin is 8 um wide, and
the VDD pin of each tap lies 11 um west of the VSS pin. You connect the ring to
every pin with TopVia2.

.. list-table::
   :header-rows: 1

   * - Tap
     - Edge
     - VDD x (um)
     - VSS x (um)
   * - 1/6
     - north
     - 496.250
     - 507.250
   * - 1/2
     - north
     - 1,499.750
     - 1,510.750
   * - 5/6
     - north
     - 2,503.250
     - 2,514.250
   * - 1/4
     - south
     - 747.125
     - 758.125
   * - 3/4
     - south
     - 2,252.375
     - 2,263.375

The positions are the pin centres in the abstract of layout L77, equal to
those of L67 (``make check-abstract``), and the
middle of each pair lies within 0.05 um of its fraction of the width. The
north pins are centred at y = 2,002.18 um and the south pins at y = 5.00 um.
You must connect all five pins of each net, because the block's grid is fed
through these pins only.

IR drop
-------

The static drop of run F20 was solved at the power of the detector sweep at
143.22 MHz, the heavier workload (155 mW of cells and macros at the typical
corner, layout L77), with each rail fed at its five pins. The specification allows 2% per rail at 1.25
times that power. The maps show the drop at 1.25 times the power, in bands
of 0.1% of the supply from blue (0) to red (2%), with north up. The macros
are outlined in grey, the taps of the rail are white squares and the worst
point is circled.

.. list-table::
   :header-rows: 1

   * - VDD
     - VSS
   * - .. image:: ir_vdd.png
          :width: 320
     - .. image:: ir_vss.png
          :width: 320

The maps were drawn from the drop of run F20 on layout L77 by
``scripts/ir_map.py``, as ``make ir-pictures`` draws them with ``IR_DIR``
set to the run's drop folder and ``IR_RUN=F20``, and are committed with the
script.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 20 48

   * - Rail
     - Drop at the sweep (F20)
     - At 1.25 times
     - Worst point (um)
     - Place
   * - VDD
     - 15.3 mV, 1.27%
     - 1.59%
     - (2,918.42, 411.14)
     - on the ``VDDARRAY!`` pin of ``u_grid_mem_11``, the south-east grid
       memory, 780 um from the south VDD tap at x = 2,252.38 um
   * - VSS
     - 15.3 mV, 1.28%
     - 1.60%
     - (2,895.69, 411.14)
     - on the ``VSS!`` pin of ``u_grid_mem_11``, 752 um from the south VSS
       tap at x = 2,263.38 um

The drop rises from west to east, because the twelve grid memories, which
read in every cycle of the sweep, stand in the eastern half, while the
easternmost taps are about 500 um (north) and 750 um (south) from the east
edge. Release 3.x gave 1.42% and 1.40% at 130.944 MHz (run F16, layout
L67), and the drop rises with the sweep's power at the faster clock. Your ring and TopVia2
add their own drop to these figures, which assume ideal supplies at the
pins.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 10 10 24 14 42

   * - Clock
     - Pin
     - Functional
     - Scan shift
     - Source
   * - ``clk``
     - west
     - 143.22 MHz (6.9823 ns)
     - 25 MHz
     - the chip's clock of the RF front end's sample port, 35 times the
       sample rate of 4.092 Msps
   * - ``pclk``
     - east
     - 32 MHz (31.25 ns)
     - 25 MHz
     - the MCU's APB clock

The front-end port is synchronous to ``clk``, so the front end must launch
and capture its samples, ``fe_agc_gain`` and ``fe_capture_en`` on the same
clock. ``pclk`` has no phase or frequency relation to ``clk``, and every
signal between the two domains is synchronized inside the block. Each clock
pin drives the block's own tree, and the chip delivers each clock to its pin
only. The block's constraints allow 230 ps of setup and 50 ps of hold
uncertainty on each clock, which must cover the jitter of the chip's clock
sources. In scan shift the tester drives both clocks.

The block of release 4.0 also meets 130.944 MHz, the clock of releases 1.0
to 3.1, since the west budget is an absolute delay and hold does not depend
on the period. ``make grade-timing`` times the final layout in every mode
and corner with ``clk`` at 7.6368 ns. On L77 it gives +0.808 ns of setup at
the slow corner and +0.137 ns of hold at the fast corner, with no violation
of slew, capacitance or fanout (the flow's extraction, scaled as sign-off
scales it). If your chip runs the slow grade, you can take release 4.0's
views with the clock constraint of ``views/warminster_acq_func.sdc`` set to
7.6368 ns.

Insertion delay
---------------

The clock insertion reports of the hand-off views
(``views/warminster_acq_CORNER_insertion.txt``) give, for each corner, the
delay from an ideal edge at the clock pin to the clock pin of every
register, and to the registers behind each port. The port budgets count from
the mean arrival at the port registers. Your clock tree must add the delay
of the cell that drives the clock pin (the constraints take a
``sg13g2_buf_2``) to these figures. The figures are those of layout L77.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Corner
     - ``clk``, all registers (ns)
     - ``clk``, port registers (ns)
     - ``pclk``, all registers (ns)
     - ``pclk``, port registers (ns)
   * - slow, 1.08 V, 125 C
     - 1.401 to 2.384, mean 2.187
     - 2.101 to 2.305
     - 0.688 to 0.758, mean 0.726
     - 0.688 to 0.758
   * - typical, 1.20 V, 25 C
     - 0.894 to 1.508, mean 1.393
     - 1.330 to 1.487
     - 0.434 to 0.478, mean 0.456
     - 0.434 to 0.478
   * - fast, 1.32 V, -40 C
     - 0.607 to 1.029, mean 0.943
     - 0.890 to 1.017
     - 0.292 to 0.323, mean 0.307
     - 0.292 to 0.323

The Liberty views carry the same insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the clock pins, against the transition at
the pin, and their output arcs and input checks include it.

Against release 3.x (layout L67) the ``clk`` tree arrives 0.12 ns later on
average at the slow corner (mean 2.187 ns against 2.067 ns) and 0.16 ns
later at the latest register (2.384 ns against 2.226 ns), which misses
release 4.0's aim of keeping 3.x's insertion. The ``pclk`` tree arrives
0.13 ns earlier (mean 0.726 ns against 0.852 ns). If your floorplan balanced
its registers to the block of release 3.x, you must balance them again to
these figures, and at 6.9823 ns the 5% of OCV on the longer insertion costs
your paths into and out of the block about 6 ps more. The registers on
``clk`` number 17,211, memory clock pins included, and ``pclk`` keeps its
90.

Memory clocks
-------------

Inside the block the tree leads each memory's clock pin ahead of its read
registers. A memory whose read data enter their register at the next edge
needs about 0.5 ns of lead at 6.9823 ns and is held to 0.6 to 0.85 ns, and
the 13 of them lead by 0.668 to 0.791 ns in layout L77 (``u_grid_mem_11``
least, ``u_grid_mem_9`` most). Each such memory's access, with its clock
slew and load and the late derate, is 6.75 to 6.81 ns against the period
(``make check-memory-access``). The capture memory leads by 0.719 ns. Its read register takes ``A_DOUT`` at the second
edge after the read, so its reads need no lead, and the lead serves its
input hold instead, which is 0.85 ns on the address and controls and
1.05 ns on the data at the slow corner. The figures are the flow's, at the
slow corner in the functional mode (``5_memory_clock_func_slow.txt`` in the
layout reports). These leads are part of the block's own tree and need
nothing from yours.

Resets
======

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low and asynchronous, and the block synchronizes their assertion
and release itself. Each must stay low for at least 125 ns (4 ``pclk``
periods, 18 ``clk`` periods at 143.22 MHz) while both clocks run, and a
shorter pulse has no defined effect. Either can be asserted alone, in any
order, and *WARMINSTER-ACQ interface*, section Resets, gives the effect of
each. After
power-up you must assert both before the first APB transfer.

``rst_n`` keeps the memory contents. Inside the block each reset pin is timed
with at most one ``clk`` period to its first flop and no hold check.

With ``test_mode`` high both reset pins bypass their synchronizers and drive
the reset trees directly. The tester must therefore hold ``rst_n`` and
``presetn`` high through every scan shift and capture pulse, and pulse them
only in a reset capture (`Scan test`_).

Port timing
===========

Port budgets are external delays, and they count from the mean clock arrival
at the block's port registers. The block's clock tree keeps every port
register within 300 ps of that mean. You therefore treat the insertion delay
from the clock pin to the port registers as part of your own clock tree, and
you balance the chip's launching and capturing registers to that mean
arrival, which `Insertion delay`_ gives for each corner.

.. list-table::
   :header-rows: 1
   :widths: 14 40 10 36

   * - Edge
     - Ports
     - Clock
     - External delay, max
   * - west
     - ``fe_valid``, ``fe_i``, ``fe_q`` in, ``fe_agc_gain``,
       ``fe_capture_en`` out
     - ``clk``
     - 4.96 ns (71% of the functional period at 143.22 MHz, 65% at
       130.944 MHz)
   * - east
     - ``apb_*`` in and out, ``irq`` out
     - ``pclk``
     - 45% of the period, 14.06 ns (18 ns in shift)
   * - south
     - ``test_mode``, ``scan_en``, ``mbist_start``, ``scan_in[14:0]`` in,
       ``mbist_done``, ``mbist_fail``, ``scan_out[14:0]`` out
     - ``clk``
     - 40% of the period, 2.79 ns (16 ns in shift)
   * - south
     - ``scan_in[15]`` in, ``scan_out[15]`` out
     - ``pclk``
     - 40% of the period, 12.5 ns (16 ns in shift)

The minimum external delay is 0 ns on every port. The block is timed with an
``sg13g2_buf_2`` driving each input, 20 fF on each output and a 5% derate on
cells and wires. Every west input is registered in the first flop it meets,
and every west and east output leaves a register.

In run F16, in the functional mode, the front-end port keeps at least
1.16 ns of setup at the slow corner (``fe_i[1]`` in, 1.25 ns on the
outputs) and 0.20 ns of hold at the fast corner (``fe_valid`` in), with the
budgets above. Run F14 on release 2.0 gave 1.14 ns on the outputs, 1.16 ns
on the inputs and 0.20 ns of hold.

Scan test
=========

Every flop except the 17 synchronizer flops is a scan flop, and all of them
but the 100 spare flops (`Later fixes`_) are in the chains. The chains are
stitched in layout, and no chain crosses a clock domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
     - Pins
   * - 0 to 14
     - ``clk``
     - 1,146, or 1,145 in chain 0
     - ``scan_in[14:0]``, ``scan_out[14:0]``
   * - 15
     - ``pclk``
     - 81
     - ``scan_in[15]``, ``scan_out[15]``

The lengths are those of layout L77, as of L67, whose netlist has 17,287
flops and 17,270 of them in the chains, so a shift of 1,146 cycles loads
every chain.
Release 2.0 had 1,164 to 1,165 flops in each ``clk`` chain. The clamp
interrupt's bits are ordinary chained flops, ``irq_status[7]`` and
``irq_enable[7]`` both in chain 10. The chain order, in shift order, is
written to ``3_scan_chains.txt`` in the layout results. Each chain has a
buffer at its input and output pin. On L77 a zero-delay simulation of the
final netlist (``make scan-shift``) shifted patterns through all 16 chains
and measured every chain at these lengths, with no mismatch and no unknown
bit, as in run F16 on L67. On layout L70, the stitch trial on L67
(`Later fixes`_), it passed with chain 9 one flop longer (1,147).

``scan_en`` selects the scan input of every flop and opens every clock gate
through its test enable. ``test_mode`` bypasses the reset synchronizers and
holds both memory enables of every macro low, so neither shift nor capture
accesses a macro. A test runs as follows:

#. Hold ``rst_n`` and ``presetn`` high, and raise ``test_mode`` and
   ``scan_en``.
#. Run ``clk`` and ``pclk`` at 25 MHz (40 ns) and shift 1,146 cycles on both,
   so chain 15 takes the last 81 bits of its pattern.
#. Take ``scan_en`` low with ``test_mode`` still high, apply the inputs and
   strobe the outputs, and give one pulse on ``clk`` or on ``pclk``, never
   on both, at the 40 ns rate. A clock gate passes the pulse only where its
   functional enable is 1.
#. Raise ``scan_en`` and shift out 1,146 cycles while the next pattern
   shifts in.

A reset capture takes the place of the pulse. You stop both clocks and pulse
``rst_n`` or ``presetn`` low for 40 ns, at least one 40 ns period from any
clock edge.

The test inputs and outputs have 16 ns of external delay in shift and capture.
``scan_en`` is timed in shift mode to the scan enable of every flop and the
test enable of every clock gate, at both corners, so you may change it at any
``clk`` edge within that budget. In run F16 every shift path, these included,
keeps at least 9.7 ns of setup at the slow corner (11.7 ns in release 2.0),
the least on ``scan_en`` to the scan enable of ``u_apb.hold_wdata[4]`` in
chain 15. Its paths to the 81 flops of chain 15 and the two ``pclk`` gates are
bounded to one 40 ns period with no hold check, because ``scan_en`` is timed
against ``clk``, so you must change it only between shift and capture, away
from any ``pclk`` edge.

The ``shift`` mode leaves ``scan_en`` free, so its analysis also times every
path of a capture pulse at the 40 ns rate. These are the data input of each
flop from the registers and macros before it, the enable of each clock gate,
the reset pins through the bypass to every asynchronous clear, and the paths
from the inputs to the registers and from the registers to the outputs.
Release 3.1 adds the ``capture`` mode, which holds ``scan_en`` low as well, so
that the sign-off command judges these paths without those of ``scan_en``. On
layout L67 each class has the same endpoints in both modes, with the same
slack to within 0.4 ps at every corner. The table gives the capture mode's
least slack in each class on L67, setup at the slow corner and hold at the
fast one. On L77 the capture mode keeps +18.75 ns of setup at the slow
corner and +0.137 ns of hold at the fast one (the flow's routed timing).

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Class
     - Setup
     - Hold
     - Least setup, least hold
   * - register to data input
     - 30.64 ns
     - 0.145 ns
     - ``u_cap_mem.u_macro`` to ``u_cap_mem.rdata[15]``,
       ``u_mbist.bist_wen`` to ``u_cap_mem.u_collar.wen_q``
   * - register to clock gate enable
     - 33.70 ns
     - 0.236 ns
     - ``u_seq.state[0]`` to ``u_regs.gen_sat[5].gen_kind[1].u_cg_phase``,
       ``u_grid_mem_8.read_pending`` to ``u_grid_mem_8.u_cg_pending``
   * - reset pin to asynchronous clear
     - 34.04 ns
     - not checked
     - ``rst_n`` to ``u_regs.phase_select[32]``
   * - input to register
     - 18.90 ns
     - 0.149 ns
     - ``apb_pwrite`` to ``u_apb.hold_wdata[23]``,
       ``apb_paddr[8]`` to ``u_apb.hold_addr[8]``
   * - register to output
     - 20.11 ns
     - 0.223 ns
     - ``u_apb.irq`` to ``irq``, chain 3's last flop to ``scan_out[3]``

The reset pins are bounded to one 40 ns period with no hold check, as in
``shift``, so recovery is checked against that bound and removal is not
checked. A reset capture keeps one period from any clock edge, which covers
removal. The timer still checks the scan inputs in ``capture``, although
the pulse does not use them, and their hold of 0.143 ns at the fast corner
is the mode's least. Thirty-four data inputs are untimed in both modes.
Twenty of them are constant in every mode, and the read flags of the 14
memory wrappers are constant under ``test_mode``, since no macro is accessed
in test.

The spare flops are ``sg13g2_sdfrbpq_1``, the design's own scan flop, with
data, scan input, scan enable, clock and reset tied low and the output on an
antenna diode alone. They hold 0 and stay outside the chains until a
metal-only fix stitches one in. The placement check leaves out a scan flop
only when it is named ``spare_*``, a tie drives its clock, scan input and
scan enable, and nothing but the diode loads its output. It fails on any
other flop outside the chains and the synchronizers.

``scan_out`` is driven by the chains. In functional use each ``scan_out[i]``
carries the last flop of chain i and toggles with it, and it is not held low.
You must connect ``scan_out`` only to the test logic and must not use it as a
constant. In functional use and in memory BIST you hold ``test_mode`` and
``scan_en`` low.


Stuck-at patterns
-----------------

``make patterns`` writes the stuck-at patterns of the final layout into
``build/views``, and ``make views`` includes it. The generator is the
project's own (``atpg/``) and runs in about 90 s at 8 threads. A fixed seed
(``ATPG_SEED``, 1) and thread count (``ATPG_THREADS``, 8) make a run repeat
exactly, and the patterns follow the netlist, so you rebuild them whenever
the layout changes rather than editing them.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``warminster_acq.stil``
     - signals, the 40 ns waveform table, the 16 scan chains with their
       cells in order from ``scan_in``, the procedures ``load_unload``,
       ``capture_clk``, ``capture_pclk``, ``reset_rst_n`` and
       ``reset_presetn``, the chain test and the patterns (about 80 MB)
   * - ``warminster_acq_coverage.rpt``
     - faults by class, coverage, the causes of untestable faults, coverage
       by unit, pattern count and tester time
   * - ``build/atpg/faults.tsv``
     - every collapsed fault with its class, cause, unit and first pattern

The protocol is the one above and is given in full in *WARMINSTER-ACQ
specification*, section Stuck-at test. In a pattern file each scan string
holds exactly its chain's length. A chain shorter than 1,146 is padded with
0 at the start of its load, and its unload is compared only in the first
cycles. The first character of a load ends in the cell next to
``scan_out``, and the first character of an unload is that cell's value.

Layout L77 gives the following set (run P2, ``runs/patterns-2.rst``), with
L67's set of release 3.1 (run P1) beside it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - L77 (4.0)
     - L67 (3.1)
   * - collapsed faults
     - 550,671 (758,176 pin faults)
     - 547,353 (751,774 pin faults)
   * - test coverage
     - 97.08%, against a target of 95%
     - 97.05%
   * - fault coverage
     - 92.80%
     - 92.76%
   * - ceiling under the protocol
     - 97.08%, so every fault that has a test is detected
     - 97.05%
   * - undecided faults
     - 0, against at most 0.1%
     - 0
   * - with the functional inputs at 0 and the outputs unobserved
     - 97.02%
     - 96.99%
   * - patterns
     - 2,085: 2,045 on ``clk``, 21 on ``pclk``, 12 reset captures on
       ``rst_n`` and 7 on ``presetn``
     - 2,080: 2,044, 18, 10 and 8
   * - tester cycles at 25 MHz
     - 2,395,891 (95.8 ms), the chain test's 1,146 included
     - 2,390,150 (95.6 ms)

The tester time is ((patterns + 1) x 1,146 + the capture cycles + 1,146) x
40 ns. A capture takes two cycles and a reset capture three.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Class
     - Faults
     - Content
   * - DT
     - 410,832
     - detected by a pattern
   * - DI
     - 100,203
     - detected by the chain test: 43,734 on clocks, 34,776 on the shift
       path and 21,693 on scan enables stuck at the value that stops the
       shift
   * - UU
     - 7,400
     - the spare clusters
   * - TI
     - 16,233
     - pins driven by tie cells, at the tied value, such as the reset pins
       of flops without a reset and the macros' fixed pins
   * - BL
     - 0
     -
   * - RE
     - 649
     - redundant logic, for example clock-gate test enables stuck at 1
       where the gated flops' data equals their state whenever the gate is
       closed
   * - AU
     - 15,354
     - untestable only under the protocol: 11,827 whose effect reaches only
       macro inputs, 2,715 behind the unknown ``A_DOUT``, 426 on the
       synchronizers, 320 held by ``test_mode`` and 66 by several together
   * - ND
     - 0
     -

The classes are those of L77. Faults behind the macros cost 2.76 points of
test coverage, and faults on
the reset synchronizers and the bypass, the macros' enables and the
synchronizers make up the rest. By unit, every datapath unit (lanes,
detector, energy, grid update, replay, capture, code generator, sequencer,
BIST engine and register file) reaches at least 99.9% of its testable
faults, while the memory wrappers reach 58% (grid memories), 63% (capture
memory) and 70% (scratch memory), the APB bridge 84% and the reset
synchronizers 0% to 26%. Observing the macros' inputs in test mode, for
example by an XOR tree of each macro's address, data and enable pins into
its read data in a test bypass, would make 11,827 faults testable (2.25
points) and most of the 2,715 behind ``A_DOUT`` as well. It costs about
150 XOR and 64 multiplexer cells a macro, some 3,000 cells and 0.03 mm2 in
all (estimates, not synthesized), and one multiplexer in every read path,
which the grid memories' single-cycle reads would have to absorb at the
core clock, and at 143.22 MHz they have no time for it. This change is not
made in release 3.1 or 4.0.

Proof of the patterns
---------------------

``make pattern-proof`` checks a pattern file against the final netlist as
*WARMINSTER-ACQ specification*, section Stuck-at test, Proof, asks. It
takes ``PATTERNS`` and ``FAULTS``, which default to the generator's files,
and ``SIM_THREADS`` simulations or ``SIM_THREADS`` / 2 proofs at once.
``make signoff`` runs it among its own checks.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Passes when
   * - ``pattern-sim-serial``
     - every expected bit of the chain test, the first 16 patterns and the
       first pattern of each other procedure matches with the full shift
   * - ``pattern-sim``
     - the serial run passes, every pattern passes with the load through
       the scan inputs, and both runs compare the same bits alike
   * - ``pattern-faults``
     - each of 56 drawn fault copies fails no later than its listed pattern
   * - ``pattern-redundant``
     - 12 drawn RE faults prove equal to the netlist and one DT fault
       differs
   * - ``pattern-sim-ci``
     - the CI pattern file (``make patterns-ci``) passes the serial run in
       full
   * - ``pattern-sim-bad``, ``pattern-faults-bad``,
       ``pattern-redundant-bad``
     - a flipped expected bit, a chain one cell short, undetectable faults
       listed as detected and a detectable fault listed as redundant each
       fail (``tests/cases``)

On L77 with run P2's files and ``SIM_THREADS`` = 4, every target passed,
as on L67 with run P1's.

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Target
     - Result
     - Wall
   * - ``pattern-sim``
     - serial 19 patterns and 339,361 bits, parallel 2,085 patterns and
       35,209,718 bits, no mismatch, and the 19 alike in both
     - 55 s on L67
   * - ``pattern-faults``
     - 56 copies failed, 45 at the listed pattern and 11 before it
     - 64 s
   * - ``pattern-redundant``
     - 12 RE equal, the DT fault different
     - 52 s
   * - ``pattern-sim-ci``
     - 8 patterns, 154,880 bits, no mismatch
     - 9 s

On L67 ``make pattern-proof``, the first three together, took 304 s. The three
bad cases took 87 s, 44 s and 25 s. The parallel run with forces
on the scan inputs in place of the multiplexers (``scripts/pattern_sim.py
--load force``) gave L67's 35,120,529 bits with no mismatch in 1,347 s
of simulation on one thread, against 9 s. Reading the 80 MB pattern
file and writing the stimulus take most of each simulation's time, and a fault copy takes 1 to 10 s once the stimulus is
written. The copies that fail early (eight on L67, eleven on L77) fail at
the chain test or at an
earlier pattern: a chained flop's output stuck at 0 shows in the chain test,
and a reset pin held low or an output stuck also changes what the capture
reads, which the generator's fault model leaves out. Both only make the
listed pattern later than the first that fails.

The patterns test stuck-at faults only. They hold no transition or at-speed
patterns, since the capture runs at the 40 ns shift rate, no IDDQ
measurement, and no test of the macros' shadow logic beyond what the
coverage shows, and the memories themselves are tested by the memory BIST.

Memory BIST
===========

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Pin
     - Dir
     - Use
   * - ``mbist_start``
     - in
     - registered at the pin in ``clk``, and a rising edge of the registered
       value is a request
   * - ``mbist_done``
     - out
     - 0 after reset and while BIST runs, 1 when it has finished or the
       request was refused
   * - ``mbist_fail``
     - out
     - 0 after reset, 1 when a macro miscompared or the request was refused

BIST runs in the ``mbist`` mode, with ``test_mode`` and ``scan_en`` low and
``clk`` at its functional rate. After a reset you raise ``mbist_start``, wait
for ``mbist_done`` to rise and read ``mbist_fail``. A pin held high while ``rst_n`` is released makes a
request right after the reset. A request is taken only when no operation
runs, and a refused one sets both outputs to 1 at once, so a tester that
waits for done sees a failure. BIST overwrites every macro. The full rules
are in *WARMINSTER-ACQ interface*, section Memory BIST.

A test takes 81,941 ``clk`` cycles (0.572 ms at 143.22 MHz, 0.626 ms at
130.944 MHz) from the rising edge of ``mbist_start`` to the rise of
``mbist_done``, on the RTL (the ``bist_fail`` run, and the capture-fault
testbench ``make bist-capture``) and on the final netlist of layout L77 in
run F20 (the ``bist_fail`` run in the sign-off command's gate-level
simulation, and ``make bist-capture-netlist``, both without cell delays and
with ``clk`` at 6.9823 ns).
The specification derives 81,920 cycles of March C- over the 2,048 rows of
the capture memory at one operation every other cycle, which its access rule
requires, and the switching of the BIST ports, about eight times release
2.0's 10,262. Set your tester's time-out to 100,000 cycles (0.70 ms at
143.22 MHz), about 1.2 times the test. A test that finds a fault takes as long. The locked
``bist_fail`` run shows ``mbist_fail`` rising with ``mbist_done`` for a stuck
data bit in a 512x64 grid and a stuck address bit in the 512x32 scratch
memory, and the capture-fault testbench for a stuck data bit and a stuck
``A_ADDR[10]`` of the 2048x64 capture memory, on the RTL and on the final
netlist of run F20.

Power
=====

The block draws most in the detector sweep, in which the twelve grid
memories read in every cycle. The table gives the power of the four windows
of the ``workload`` run at 143.22 MHz, from the routed netlist of layout L77
(release 4.0) at the typical corner, with release 3.x's standard-cell
figures at 130.944 MHz from layout L67 in the last column. The
specification's targets bind the standard-cell energy a cycle of the
full-lane pass and the sweep, and the standard-cell power of the idle window
and of the partial pass against the full-lane pass. The SRAM figures stand
beside them for your supply planning.

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 9 17 10 10 8

   * - Window
     - Length (us)
     - Standard cells (mW)
     - Of the full pass
     - Limit
     - SRAM (mW)
     - Of the full pass
     - 3.x, cells (mW)
   * - idle (burst loaded, waiting for a start, APB polling)
     - 5.2
     - 4.26
     - 6.3%
     - at most 15%, pass
     - 0.007 (e)
     - 0.5% (e)
     - 3.94
   * - partial pass (one lane of three)
     - 238.0
     - 28.99
     - 43.0%
     - at most 45%, pass
     - 1.153 (e)
     - 90.0% (e)
     - 26.67
   * - full-lane pass
     - 245.6
     - 67.44
     - 100.0%
     - at most 71.64 mW (500.2 pJ a cycle), pass
     - 1.281 (e)
     - 100.0% (e)
     - 62.38
   * - detector sweep
     - 28.6
     - 37.93
     - 56.2%
     - at most 40.03 mW (279.5 pJ a cycle), pass
     - 117.868 (e)
     - 9,202% (e)
     - 34.86

The first seven columns are written by ``make power-windows`` into
``build/power/windows/table.rst``, here on layout L77, and are copied from
it. The windows take the same cycles as at 130.944 MHz and 8.6% less time,
so the power rises while the energy a cycle does not: 470.9 pJ in the
full-lane pass and 264.9 pJ in the sweep, against 476.4 and 266.2 pJ on
L67. The clock network takes 16.71 mW of the full-lane pass (116.7 pJ a
cycle), against 16.04 mW (122.5 pJ) in 3.x (``make power-breakdown``). The
corner is ``typ_1p20V_25C`` (1.20 V, 25 C) for the cells and the memories.
The standard-cell figures come from the timer with the extracted parasitics
and the activity of a zero-delay simulation of the routed netlist at
6.9823 ns, so glitches are not counted. The timer took the simulated
activity of every pin, the spare cells' included.

Figures marked (e) are estimates. The SRAM figures count each macro's
accesses in the trace of the memory enables from the workload's run on the
RTL, and charge each clock edge with the energy that the macros' Liberty
gives for its enable state, plus the leakage. That model does not depend on
data, address or slew. With these estimates the sweep totals 155.80 mW and
the full-lane pass 68.72 mW.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro, typical corner
     - Read (pJ)
     - Write (pJ)
     - Instances
   * - ``RM_IHPSG13_1P_2048x64_c2_bm_bist``
     - 122.4
     - 155.4
     - 1
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 68.9
     - 80.0
     - 12
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 36.0
     - 42.3
     - 1

Release 1.1 took the full-lane pass from 84.51 mW of standard cells in
release 1.0 to 63.24 mW (-25.2%), mainly by clocking each correlator's
carries and high halves only round a carry. *Power of the full-lane pass*
in ``runs/`` gives the breakdown.

The SRAM power of the sweep is 92 times that of the full-lane pass, because
the sweep reads all twelve grid memories in every cycle while a pass touches
a few macros at a time. The specification's ratios bind the standard cells
only. Against the full-lane pass the SRAM power of the idle window is 0.5%,
within the 15% of the cells' target, and that of the partial pass 90%,
above the 45%, since both passes replay the whole burst from the capture
memory (2,590 and 3,614 macro accesses, 2,046 of them capture reads in
each).

Hand-off views
==============

Every view is built by ``make`` from the repository root. The layout results
are in ``build/flow/results/ihp-sg13g2/warminster_acq/base`` and the
extraction of each corner in ``build/flow/objects/ihp-sg13g2/warminster_acq/base``.
The committed views in ``views/`` are those of layout L77 with ``clk`` at
6.9823 ns, and the sign-off command holds them equal to the views built from
the final layout, as it did in run F20.

.. list-table::
   :header-rows: 1
   :widths: 22 16 36 26

   * - View
     - Target
     - File
     - State
   * - layout
     - ``make views``
     - ``warminster_acq.gds``
     - built, a copy of the flow's ``6_final.gds`` with the memories' layout,
       each memory leaf cell once
   * - netlist
     - ``make views``
     - ``warminster_acq.v``
     - built, with the scan chains and the clock tree
   * - parasitics, per corner
     - ``make views``
     - ``warminster_acq_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - built, each scaled for its corner
   * - LEF abstract
     - ``make views``
     - ``views/warminster_acq.lef``
     - built and committed
   * - Liberty timing, slow, typical and fast
     - ``make views``
     - ``views/warminster_acq_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - built and committed, each corner in a session of its own
   * - clock insertion, per corner
     - ``make views``
     - ``views/warminster_acq_slow_insertion.txt``, ``_typ``, ``_fast``
     - built and committed
   * - SDC, per mode
     - ``make views``
     - ``views/warminster_acq_func.sdc``, ``_shift.sdc``, ``_capture.sdc``,
       ``_mbist.sdc``
     - built, read back and committed
   * - stuck-at patterns and coverage
     - ``make views`` or ``make patterns``
     - ``warminster_acq.stil``, ``warminster_acq_coverage.rpt``
     - built (`Stuck-at patterns`_)
   * - placed and routed design
     - ``make finish``
     - ``6_final.def``
     - built
   * - scan chain order
     - ``make place``
     - ``3_scan_chains.txt``
     - built

The last two are in the layout results,
``build/flow/results/ihp-sg13g2/warminster_acq/base``. ``make synth`` writes
the synthesized netlist to ``build/synth/warminster_acq.v``, before scan
insertion and layout.

The abstract of release 3.0 is kept as
``views/reference/warminster_acq-3.0.lef``, and a later release of this
outline takes its slot in your floorplan. ``make check-abstract`` holds the
built abstract to it shape by shape, and to those of releases 1.0 and 2.0
with the positions scaled to the die. Against 1.0 and 2.0 it fails on a
change of a pin's name, direction, use, ports, layers or shape sizes, on a
signal pin that leaves its edge or its order along it, on ``clk`` away from
the middle of the west edge by more than half the west pitch, and on a
supply tap that leaves its edge or moves more than 30 um from its fraction
of the width. Only the obstructions and the antenna figures may differ.

The kit's three memory libraries share 134 leaf cells (the 2048x64 and the
512x64 share all of them with one content, and the 512x32 keeps renamed
copies of four). The build merges them into one library before the final
stage, so the GDS holds each shared cell once, and ``make
check-gds-cells-sram`` checks the merged libraries alone. ``make
check-gds-cells`` fails on two cells of the GDS with one content that
``flow/same_cells.txt`` does not list. On L77 it compared 218 cells of the
GDS with the standard-cell library and the three memory libraries and
passed, as in run F16 on L67.

The SDC of each mode (``func``, ``shift``, ``capture`` and ``mbist``) holds
the constraints that the sign-off configuration lists for that mode, as the
timer read them onto the final layout, with every port budget as a number
against a reference register of the block. It reads on its own, without the
sign-off installation or the flow, and ``make views`` reads each file back
onto the final netlist and stops if a constraint matches nothing. The source
files stay in ``constraints/``. The flow also writes ``6_final.sdc``, which
holds the layout's own constraints with the test pins left free and belongs to
no mode.

The timing views hold the block's own delays on its extracted wires, with
the functional clocks and exceptions. Port budgets, drivers, loads and
on-chip variation are left to your design. The output arcs and input checks
include the clock insertion of the registers behind them, and the clock pins
carry the insertion as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs, so your clock tree can allow for it. The Liberty writer leaves out the
exceptions that name ``-to`` or ``-through`` points, so a view can be
tighter than the block's own constraints, never looser. The sign-off command
holds the committed views equal to those built from the final layout.

Later fixes
===========

The block carries spare cells for metal-only fixes. They stand in 100
clusters, taken from 113 points of a 164 um lattice over the core that lie
at least 40 um clear of every memory. Of the 100 clusters 47 stand in the
array region, 32 in the middle band between the memory tiers and 21 in the
channels, 4 of them in the capture memory's channel and 17 in those of the
western and eastern grid pairs. Each cluster holds the following cells.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Cell
     - Instance
     - Use in a fix
   * - ``sg13g2_nand2_1``
     - ``nand2_a``, ``nand2_b``
     - any small gate, with the inverter
   * - ``sg13g2_nor2_1``
     - ``nor2``
     - a second enable or a cleared term
   * - ``sg13g2_inv_2``
     - ``inv``
     - an inverted select or enable
   * - ``sg13g2_a21oi_1``
     - ``aoi21``
     - a term added to a set or hold condition
   * - ``sg13g2_o21ai_1``
     - ``oai21``
     - a term added to a clear or qualify condition
   * - ``sg13g2_a22oi_1``
     - ``aoi22``
     - a two-way select, as the netlist makes its multiplexers
   * - ``sg13g2_mux2_1``
     - ``mux2``
     - a select with its own inverter, for one control bit
   * - ``sg13g2_xnor2_1``
     - ``xnor2``
     - a compare bit, a count bit or a flipped polarity
   * - ``sg13g2_buf_4``
     - ``buf``
     - a wire split for fanout or a long net for timing
   * - ``sg13g2_sdfrbpq_1``
     - ``flop``
     - a missed state bit, a retimed signal or a delayed enable, with reset,
       which a fix can also stitch into a scan chain
   * - ``sg13g2_tielo``
     - ``tie_0`` to ``tie_3``
     - the low level on the inputs, each tie driving at most 8 of them
   * - ``sg13g2_antennanp``
     - ``CELL_diode``, 11
     - a diode on the output of each of the cells above

Of the logic cells of layout L67 (3.0) the clusters carry the most frequent
kinds: ``sg13g2_a22oi_1`` (10,211, its form of a multiplexer),
``sg13g2_nand2_1`` (6,619), ``sg13g2_xnor2_1`` (6,241),
``sg13g2_o21ai_1`` (5,036), ``sg13g2_nor2_1`` (4,769) and
``sg13g2_a21oi_1`` (2,699), spares left out. A fix in control logic most
often needs a NAND, NOR or AND-OR term, and one in the datapath a select or
a compare.

Every input of a spare is tied low by a tie of its own cluster. Each output
drives its own antenna diode, so the router keeps a way out of every output
pin while it lays the other wires. The spares are made after global
placement and the scan stitch, and detailed placement legalizes them with
the rest of the logic. The gates, ties, diodes and their nets are marked
dont_touch, so that no repair in the flow sizes, buffers or removes them.
The flop is left free, because the clock tree builder stops on a register
marked dont_touch. With every input tied low it holds 0, belongs to no
clock tree or chain and draws only leakage. The names follow one pattern:
``spare_NNN_CELL`` for the cells (``spare_042_mux2``),
``spare_NNN_CELL_diode`` for the diodes and ``spare_NNN_CELL_out`` for the
output nets, ``spare_NNN_tie_K`` for the ties and ``spare_NNN_low_K`` for
their nets, with NNN from 000 to 099.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Spares placed in layout L77
     - Cells
     - Area (um2)
   * - spare gates and flops
     - 1,100
     - 16,873.9
   * - ties
     - 400
     - 2,903.0
   * - diodes
     - 1,100
     - 5,987.5
   * - all spares
     - 2,600
     - 25,764.5

``doc/spares.csv`` lists every spare of layout L77 with its cluster, cell
and the lower left corner of its placement in um from the die origin.
``make spare-list SPARE_RUN=L77`` writes it from the final DEF
(``scripts/spare_list.py``).

A fix is written as a gate table of pin moves and routed by ``make
eco-layout ECO_TABLE=FILE``, with every other wire held. *WARMINSTER-ACQ
metal-only ECO flow* (``eco/README.rst``) gives the table's columns, the
steps and the checks. An input of a spare leaves its tie net for the net of
the fix, and a tie that loses all its loads can stay. An output leaves its
``spare_NNN_CELL_out`` net together with its diode, and both join the new
net, where the diode protects the new wire. A spare flop takes its clock
from a nearby leaf of the clock tree and its reset from the core reset
tree. Every net that a fix joins must have seven loads or fewer before the
join, because the kit's fanout limit is 8, and the timing of the fix must
be checked on its new wires.

Two trials ran the stage on L67 (*Layouts 69 and 70: the ECO trials on
release 3.0* in ``runs/``), as two had on L43 of release 2.0. They were not
run again on L77, whose spares stand elsewhere, so their tables name L67's
nets:

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Run
     - Change
     - Result
   * - L69, ring
     - in each cluster the cells in a ring, each output driving every
       input of the next cell, the flop included (5,000 pins on 2,600 nets)
     - router clean, 22,717 um of new wire (22,627 um in L44 on L43), no
       cell added, removed, resized or moved and only the table's nets
       routed again
   * - L70, stitch
     - ``spare_086_flop`` into chain 9 between flops 121 and 122, with scan
       input, output and diode, scan enable, clock leaf and core reset on
       7 nets
     - router clean, 326 um of new wire, the same goals met, timing of
       every mode passed (setup +0.414 ns, hold +0.115 ns) and every chain
       shifted, chain 9 at 1,147

The ring shows that the router reaches every pin of every spare while the
other wiring is held, and the stitch that a spare flop can join a chain and
keep it testable. The stitched flop's scan path is the worst hold path of
L70, at +0.115 ns against the 0.145 ns to which the flow repairs hold,
because a metal-only fix can add no delay cell. Check the hold of every
scan path that a fix adds. The ring was not timed, and neither trial ran
DRC or LVS.

The clamp interrupt of release 1.2
----------------------------------

The clamp interrupt (``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 7) is part of
the RTL since release 2.0, as the specification's section RTL freeze
records, and its flops are ordinary scan flops. Release 1.2 built it as a
metal-only ECO on layout L27 of release 1.1. That ECO and its figures are
recorded in *Layout 28: the clamp interrupt as a metal-only ECO* in
``runs/``.

Known limits
============

* The SRAM power figures are estimates from the macros' Liberty, and the
  standard-cell figures leave out glitches (`Power`_).
* The IR drop is static, at the typical corner, with ideal supplies at the
  block's pins. Dynamic drop and current density were not analysed.
* The fast corner pairs the cells at -40 C with the memories' fast model at
  -55 C, the nearest corner that the kit provides.
* The reset pins have no removal check in scan capture, ``scan_en`` has no
  hold check into the ``pclk`` chain, and ``scan_out`` toggles in functional
  use (`Scan test`_).
* The global router leaves 46 tracks over its reserved capacity in layout
  L77, against the bar of 7 tracks (L67 left 50, L43 11). This is open. The
  overflow lies on 36 gcells, most of them on a line across the middle band
  at x = 2,020 to 2,080 um, the west edge of the middle grid channels.
  Detailed routing ends with no violation.
* The clock insertion at the registers is 0.12 ns (mean) and 0.16 ns
  (latest) later than in release 3.x (`Insertion delay`_), against release
  4.0's aim of keeping it.
* The GDS has filler cells but no metal or active fill, and the kit's
  density rules were not run on it. Fill the block's area with the chip's
  fill, and run the density rules on the chip.
