==========================
WARMINSTER-ACQ integration
==========================

WARMINSTER-ACQ is delivered to the chip as one hard block, ``warminster_acq``,
laid out flat in IHP SG13G2. The block is 3232.68 x 2158.38 um (6.977 mm2).
It uses Metal1 to TopMetal1 and leaves TopMetal2 to the chip, which can route
over the whole block on that layer. The front-end port and ``clk`` are on the
west edge, the APB slave, ``pclk`` and ``irq`` on the east edge, and the test
and memory BIST pins on the south edge. The north edge carries supply taps
only. What each port does is given in *WARMINSTER-ACQ interface*, and the
derivation of the outline and budgets in *WARMINSTER-ACQ specification*.

Outline
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - die
     - 3232.68 x 2158.38 um, origin at the south-west corner
   * - core
     - 3194.88 x 2120.58 um, 18.90 um (five rows) inside the die edge
   * - supply ring
     - Metal5 and TopMetal1, 5 um wide, 4.5 um outside the core
   * - signal routing
     - Metal2 to Metal5
   * - power grid
     - Metal1 rails, Metal5 and TopMetal1 straps
   * - free for the chip
     - TopMetal2

The outline follows the netlist, because the core is sized for 62%
utilization. The positions below are those of the current layout, and the
pin and supply scripts derive them again from every new outline.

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
     - y = 1,049.16 to 1,114.68, ``clk`` at 1,079.40 (mid-height)
   * - east
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr[0..11]``, ``apb_pwdata[0..31]``, ``apb_prdata[0..31]``,
       ``apb_pready``, ``apb_pslverr``, ``irq``
     - Metal3
     - 4.2
     - y = 905.10 to 1,253.70, centred on the middle band
   * - south
     - ``test_mode``, ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]``
       side by side for i = 0 to 15, then ``mbist_start``, ``mbist_done``,
       ``mbist_fail``
     - Metal2
     - 19.68
     - x = 709.44 to 1,417.92, between the capture and grid memories

The west pins are 14, the east pins 84 and the south pins 37. The east pins
stand in the middle band between the memory tiers, and the south pins in the
stretch of the edge that no memory touches.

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
     - 533.27
     - 544.27
   * - 1/2
     - north
     - 1,610.81
     - 1,621.81
   * - 5/6
     - north
     - 2,688.35
     - 2,699.35
   * - 1/4
     - south
     - 802.66
     - 813.66
   * - 3/4
     - south
     - 2,418.97
     - 2,429.97

You must connect all five pins of each net, because the block's grid is fed
through these pins only.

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
     - 130.944 MHz (7.6368 ns)
     - 25 MHz
     - the chip's clock of the RF front end's sample port, 32 times the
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

Resets
======

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low and asynchronous, and the block synchronizes their assertion
and release itself. Each must stay low for at least 125 ns (4 ``pclk``
periods, 17 ``clk`` periods) while both clocks run, and a shorter pulse has
no defined effect. Either can be asserted alone, in any order, and
*WARMINSTER-ACQ interface*, section Resets, gives the effect of each. After
power-up you must assert both before the first APB transfer.

``rst_n`` keeps the memory contents. Inside the block each reset pin is timed
with at most one ``clk`` period to its first flop and no hold check.

With ``test_mode`` high both reset pins bypass their synchronizers and drive
the reset trees directly. The tester must therefore hold ``rst_n`` and
``presetn`` high through every scan shift.

Port timing
===========

Port budgets are external delays, and they count from the mean clock arrival
at the block's port registers. The block's clock tree keeps every port
register within 300 ps of that mean. You therefore treat the insertion delay
from the clock pin to the port registers as part of your own clock tree, and
you balance the chip's launching and capturing registers to that mean
arrival. The Liberty views and the clock insertion reports give the
insertion delay at each corner (*Hand-off views*, section Clock insertion).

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
     - 4.96 ns (65% of the functional period)
   * - east
     - ``apb_*`` in and out, ``irq`` out
     - ``pclk``
     - 45% of the period, 14.06 ns (18 ns in shift)
   * - south
     - ``test_mode``, ``scan_en``, ``mbist_start``, ``scan_in[14:0]`` in,
       ``mbist_done``, ``mbist_fail``, ``scan_out[14:0]`` out
     - ``clk``
     - 40% of the period, 3.05 ns (16 ns in shift)
   * - south
     - ``scan_in[15]`` in, ``scan_out[15]`` out
     - ``pclk``
     - 40% of the period, 12.5 ns (16 ns in shift)

The minimum external delay is 0 ns on every port. The block is timed with an
``sg13g2_buf_2`` driving each input, 20 fF on each output and a 5% derate on
cells and wires. Every west input is registered in the first flop it meets,
and every west and east output leaves a register.

Scan test
=========

Every flop except the 17 synchronizer flops is a scan flop. The chains are
stitched in layout, and no chain crosses a clock domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
     - Pins
   * - 0 to 14
     - ``clk``
     - 1,164 or 1,165
     - ``scan_in[14:0]``, ``scan_out[14:0]``
   * - 15
     - ``pclk``
     - 81
     - ``scan_in[15]``, ``scan_out[15]``

The lengths are those of the netlist of 17,569 flops, so a shift of 1,165
cycles loads every chain. The chain order, in shift order, is written to
``3_scan_chains.txt`` in the layout results. Each chain has a buffer at its
input and output pin.

During shift ``test_mode`` and ``scan_en`` are both high. ``scan_en`` selects
the scan input of every flop and opens every clock gate through its test
enable. ``test_mode`` bypasses the reset synchronizers and holds both memory
enables of every macro low, so neither shift nor capture accesses a macro.
For capture you hold ``test_mode`` high and take ``scan_en`` low. Only shift
is timed as a test mode, at 25 MHz, and no mode times capture at the
functional rate.

``scan_out`` is driven by the chains. In functional use each ``scan_out[i]``
carries the last flop of chain i and toggles with it, and it is not held low.
You must connect ``scan_out`` only to the test logic and must not use it as a
constant. In functional use and in memory BIST you hold ``test_mode`` and
``scan_en`` low.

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
for ``mbist_done`` to rise, about 10,300 ``clk`` cycles (79 us) later, and
read ``mbist_fail``. A pin held high while ``rst_n`` is released makes a
request right after the reset. A request is taken only when no operation
runs, and a refused one sets both outputs to 1 at once, so a tester that
waits for done sees a failure. BIST overwrites every macro. The full rules
are in *WARMINSTER-ACQ interface*, section Memory BIST.

Hand-off views
==============

The views are built by ``make views`` from the repository root, from the
final layout, and are written to ``build/views``. *Hand-off views* describes
each of them, with its corners and how it was made.

.. list-table::
   :header-rows: 1
   :widths: 24 18 24 34

   * - View
     - Target
     - File
     - State
   * - layout
     - ``make views``
     - ``warminster_acq.gds``
     - built, a copy of the flow's ``6_final.gds`` with the memories' layout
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
   * - Liberty timing, per corner
     - ``make views``
     - ``views/warminster_acq_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - built and committed, each corner in a session of its own
   * - clock insertion, per corner
     - ``make views``
     - ``views/warminster_acq_slow_insertion.txt``, ``_typ``, ``_fast``
     - built and committed
   * - SDC, per mode
     - ``make views``
     - ``views/warminster_acq_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - built, read back and committed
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

The SDC of each mode (``func``, ``shift`` and ``mbist``) holds the
constraints that the sign-off configuration lists for that mode, as the
timer read them onto the final layout, with every port budget as a number
against a reference register of the block. It reads on its own, without the
sign-off installation or the flow. The source files stay in
``constraints/``. The flow also writes ``6_final.sdc``, which holds the
layout's own constraints with the test pins left free and belongs to no
mode.

The timing views hold the block's own delays on its extracted wires, with
the functional clocks and exceptions. Port budgets, drivers, loads and
on-chip variation are left to your design. The output arcs and input checks
include the clock insertion of the registers behind them, and the clock pins
carry the insertion as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs, so your clock tree can allow for it. The sign-off command holds the
committed views equal to those built from the final layout.
