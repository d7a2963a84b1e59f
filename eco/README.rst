====================================
WARMINSTER-ACQ ECO: clamp interrupt
====================================

Release 1.2 adds bit 7 to ``IRQ_STATUS`` and ``IRQ_ENABLE``. The bit is set
in every cycle in which ``scratch_sat`` or ``grid_sat`` reaches the register
file, so the MCU learns of a clamp while a JOB is still running and can abort
it at once. The layout of release 1.1 is frozen, so the gates are mapped by
hand onto its spare cells (`Gate change`_). The RTL, the reference model and the testbench of 1.1
stay as they are, and the change lives in the patches of this folder, which
``make eco-source`` applies to a copy in ``build/eco/source``.

Patches
=======

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Patch
     - Change
   * - ``rtl.patch``
     - ``acq_regs``: ``irq_status`` and ``irq_enable`` widened to 8 bits.
       ``clamp_pulse`` is ``scratch_sat || grid_sat`` and enters
       ``irq_status`` as bit 7 beside the done pulses, so its next state is
       ``clamp_pulse | (bit 7 & ~(IRQ_STATUS write & wdata[7]))``. An
       ``IRQ_ENABLE`` write loads ``wdata[7:0]``. Both registers read back
       bits 7:0, and ``irq_pending`` is the OR over all 8 bits.
   * - ``model.patch``
     - The write mask of ``IRQ_ENABLE`` becomes 0xFF. The model's notes say
       that either clamp output also sets ``IRQ_STATUS`` bit 7. The model
       already reports a clamp of a pass (``pass_result.scratch_sat`` and the
       ``grid_sat`` output of ``grid_update``), so it needs nothing new.
   * - ``tb.patch``
     - The run ``clamp_irq`` (``+test=clamp_irq +seed=12``) in
       ``design.json``, ``tb/run.sh`` and the run table of the testbench
       notes, and the changed checks of the 1.1 runs listed below.

STATUS, the done bits, every other register, command and timing of 1.1 are
unchanged.

New tests
=========

Every case below is in the run ``clamp_irq``. It captures 1 ms of five
noise-free satellites with distinct PRNs, two half chips apart in code block 0
and all in bin 0. The passes use lane 0 of group 0 alone. For each satellite
the bench takes from the model the smallest energy shift at which no energy
clamps, and with grid shift 5 the model then clamps the grid entries of that
satellite's peak and nothing else. The run checks this against the model
before it starts.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - What it checks
   * - Read-back
     - ``IRQ_ENABLE`` bit 7 reads back 1 and then 0, all ones read 0xFF, and
       a write of all ones to ``IRQ_STATUS`` while idle reads 0.
   * - Grid clamp
     - A pass that clamps only in the grid update, with nothing enabled, ends
       with ``IRQ_STATUS`` 0x82, ``GRID_SAT`` set, ``SCRATCH_SAT`` clear and
       ``irq`` low.
   * - Sticky bit already set
     - The same pass again, with ``GRID_SAT`` still set and only bit 7
       enabled, sets bit 7 again. ``irq`` rises at the clamp, 4,321 cycles
       after the COMMAND transfer, before pass done at 4,354.
   * - Scratch clamp
     - Energy shift 2 below the satellite's own and grid shift 15 clamp only
       energies. ``IRQ_STATUS`` reads 0x82 and only ``SCRATCH_SAT`` is set.
   * - Write 1 and write 0
     - A W1C of 0x7F clears bit 1 and leaves bit 7 (reads 0x80), a W1C of
       0x80 clears bit 7. Neither write changes ``GRID_SAT``.
   * - Enable into ``irq``
     - With the bit pending, an ``IRQ_ENABLE`` write raises ``irq`` and a W1C
       drops it. Each is measured for bit 7 and for bit 1 from the same
       ``clk`` phase and must match, within 4 (rise) and 2 (fall) ``pclk``
       cycles of the end of the transfer. Both bits measured 5 ``pclk``
       cycles from the setup phase to the change, which is before the end.
   * - Clamp in the W1C cycle
     - See the next section. A W1C of bit 7 executed in the cycle of the last
       clamp leaves the bit set, and one executed a cycle later clears it.
   * - Job aborted on a clamp
     - A JOB whose first pass clamps raises ``irq`` within that pass with
       ``IRQ_STATUS`` 0x80 and ``STATUS`` showing the job at block 0. ABORT
       stops it within 16 cycles and ``IRQ_STATUS`` reads 0xA0.
   * - ``presetn`` alone
     - With bit 7 pending and enabled, ``irq`` is low during the bus reset and
       returns after it, and both registers still read 0x80.
   * - ``rst_n``
     - The core reset clears bit 7 of both registers and ``irq``, checked by
       the reset check of the 1.1 runs over 8 bits.

Clamp in the cycle of the W1C
-----------------------------

The bench cannot see the clamp pulse, so it finds the pulse's cycle with the
sticky bit ``GRID_SAT``, which the specification gives the same rule (an
event in the cycle of a clearing write wins). A COMMAND and a later write
cross the bridge in the same number of ``clk`` cycles, so their executions are
exactly as many cycles apart as there are ``clk`` rises between the two
``pclk`` edges at which the bridge samples them. The bench works out those
rises from the measured ``clk`` period (7.636 ns as applied) and picks the
``pclk`` edges, keeping 0.15 ns away from every ``clk`` rise.

Because ``pclk`` is 4.09 ``clk`` periods long, only two of every four or five
consecutive offsets can be reached. The bench therefore bisects the W1C of
``GRID_SAT`` over the reachable offsets for the first satellite, then moves
the clamp one scratch word later with each further satellite until ``GRID_SAT``
survives a W1C at the first offset that cleared it and not one a cycle later.
That pins the last clamp exactly. With seed 12 this took 8 passes and found
satellite 3 with its last clamp 4,329 cycles after the COMMAND's execution.
The W1C of ``IRQ_STATUS`` bit 7 at offset 4,329 left the bit set and at
4,330 cleared it.

Gate change
===========

No tool computes the patch. ``gates.csv`` maps it onto 13 spare cells of
the clusters ``spare_043`` and ``spare_062``: each row is a pin of a cell,
the net that it leaves (empty for a spare's output), the net that it joins
and why. Before the choice, the slack of the two endpoints was measured on
layout L27 with sign-off's parasitics of run F10.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Endpoint, layout L27
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Choice
   * - ``read_q[7]`` (read multiplexer of bit 7)
     - 0.799
     - 0.709
     - new term on the NAND4 input with 2.508 ns
   * - ``irq_pending``
     - 5.685
     - 0.915
     - new term merged with bit 6's

The read multiplexer's NAND4 of bit 7 has inputs with 2.508, 0.799, 2.443
and 1.982 ns of setup slack, so bit 7's read term is ANDed into the first
and the critical input keeps its path. ``irq_pending`` has slack to spare,
and bit 7's term replaces bit 6's pair on its NAND4 through an AOI21 whose
third input is bit 6's pair, inverted by an XNOR2 with one input tied low.
The IRQ_ENABLE read select drives 8 loads in the base, so a spare NOR2
makes a copy of it from the same two inputs.

``make eco-layout`` builds the layout (L28) from the final base layout in
under a minute. ``flow/eco_route.tcl`` moves the pins of the table, checks
that no net exceeds 8 loads, holds every other net as special wiring and
routes the 33 changed nets. ``scripts/eco_splice.py`` puts their wiring into
the base DEF and stops if anything else differs. The flow's final report and
GDS merge then run on the flow variant ``eco``. ``make eco-report`` writes
``nets.csv`` (loads before and after, routed length, clock arrival),
``spares.csv`` (each spare pin, its cluster and the distance to its net) and
``clock.csv`` (the leaves of every interrupt register before and after).
``plain_flops.csv`` names the two flops that stay outside the scan chains.

Changes to the 1.1 bench
========================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Line
     - Reason
   * - ``acq_tb_pkg.sv``: ``IRQ_CLAMP`` (7) and ``IRQ_BITS`` (0xFF) added,
       with a comment on ``IRQ_ALL``
     - ``IRQ_ALL`` stays 0x7F, the done bits, so that the 1.1 runs keep
       waiting for done interrupts only. ``IRQ_BITS`` is the width of both
       registers.
   * - ``acq_tb_env.sv``: ``wait_done`` takes ``clamp`` (default 0) and
       expects ``(1 << irq_bit) | (clamp << 7)``
     - A pass that clamps now also sets bit 7. The check stays an exact
       compare of the whole register.
   * - ``acq_tb_env.sv``: member ``pass_clamp``, set by ``model_pass``
     - The clamp of the last modelled pass, from ``scratch_sat`` and
       ``grid_sat`` of the model.
   * - ``acq_tb_env.sv``: in ``run_pass``, ``model_pass`` moved ahead of
       ``wait_done``, which gets ``pass_clamp``
     - The model must have run before the interrupt is checked. The model
       reads only the shadow state, which the pass does not change.
   * - ``acq_tb_env.sv``: ``check_reset_state`` masks of ``IRQ_STATUS`` and
       ``IRQ_ENABLE``, 0x7F to ``IRQ_BITS``
     - The reset check covers bit 7.
   * - ``acq_tb_env.sv``: case ``clamp_irq`` in ``run``
     - The new run.
   * - ``run.sh``, ``README.rst``, ``design.json``
     - The new run in the default list, the run table and the bench's runs.

These were read and left alone, because they compare the whole register and
no clamp occurs there: the 0x3F write of ``IRQ_ENABLE`` in the refusals run
(bit 7 must read 0), the writes of ``IRQ_ALL``, the ``IRQ_STATUS`` compares of
``first_cycle_access``, ``reset_in_flight``, ``abort_bist`` and the ``presetn``
case of ``reset_apb``. Where the model clamps, the 1.1 runs now expect 0x82
at pass done: both passes of ``workload``, the recovery passes of
``reset_clk`` and ``reset_apb``, and the passes of ``full_scale`` with a
clamped sum and with shifts of 0. The unclamped pass of ``full_scale`` still
expects 0x02.

Results
=======

The sources were copied and patched with ``make eco-source``, which applied
all three patches with no fuzz and no offset.

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - Command
     - Result
   * - ``signoff run signoff/warminster_acq.toml -j 4 --only
       lock,design,bench --out build/signoff/base_bench``
     - PASS, 11 runs of the 1.1 bench unchanged
   * - ``signoff run signoff/warminster_acq_eco.toml -j 4 --only
       lock,design,bench --out build/signoff/eco_bench``
     - PASS, 12 runs, 35.1 s of run time together (``clamp_irq`` 3.0 s,
       83 checks)
   * - ``signoff run signoff/warminster_acq_eco.toml -j 4 --only
       lock,design,bench,coverage,mutants --out build/signoff/eco_function``
     - PASS. Coverage 98.97% of lines (1,727 of 1,745) and 98.29% of
       branches (634 of 645), with no uncovered line in the changed code.
       Mutants 29 of 30 over all modules and 16 of 20 in control logic, the
       figures of release 1.1. The survivors are those of 1.1 (30, 91, 93,
       108 and 112, see the testbench notes), and mutant 92 is set aside as
       in 1.1.
   * - ``clamp_irq`` in the four-state simulator on the patched RTL, run
       from ``build/eco/source`` as the trace rules of the Makefile call it,
       with the file list of its ``tb/files.sh``, 4 threads and
       ``+test=clamp_irq +seed=12 +period_ns=7.6368``
     - ``BENCH PASS``, 83 checks, with the same offsets and times as in
       Verilator

The gate-level runs of the patched bench ran in sign-off run F12, all 12
runs on the resynthesized patched RTL and on the ECO's final netlist, from
three random starts and from all ones (``gatesim``, 24 of 24 items). The
other runs were not run in the four-state simulator.

No mutant of the draw falls in the changed lines, so the run was also tried
by hand on four wrong versions of the patched ``acq_regs``, each with one
line changed, and on the 1.1 register file. Each was a copy of
``build/eco/source`` run with ``tb/run.sh +test=clamp_irq +seed=12``, and each
fails at the check aimed at it. These copies are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Register file
     - First failing check
   * - A clear wins over a clamp in bit 7
     - a clamp in the cycle of the W1C of bit 7 leaves it set
   * - ``clamp_pulse`` from ``grid_sat`` alone
     - scratch clamp, ``IRQ_STATUS`` 0x02 (expected 0x82)
   * - ``clamp_pulse`` from ``scratch_sat`` alone
     - grid clamp, ``IRQ_STATUS`` 0x02
   * - ``irq_pending`` over bits 6:0
     - enable, ``irq`` does not rise for bit 7
   * - Release 1.1
     - ``IRQ_ENABLE`` bit 7 reads 0

Weaknesses
==========

* The same-cycle case takes the pulse's cycle from ``GRID_SAT``. A fault
  that broke the rule in both registers alike would pass. It tests the grid
  source only. The scratch source reaches bit 7 through the same OR.
* The rise of ``irq`` from the clamp itself is only shown to come before
  pass done. Its exact latency is compared with bit 1 on the enable path.
* The 1.1 runs never enable bit 7, and the job case aborts in the first pass.
* The same-cycle search needs one of the five satellites to put its last
  clamp on an offset that a ``pclk`` edge reaches together with the next one.
  Five consecutive scratch words always give one, but a seed whose model does
  not isolate each peak fails the run's model check instead. The search costs
  10 of the run's 14 passes.
