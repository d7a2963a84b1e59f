============================
WARMINSTER-ACQ design review
============================

The plan was checked against concrete cases before design work started. Each
row gives a case in which the plan failed, its severity, the fix that the
specification now contains (or the reason for none) and the test or check
that covers it. The requirements were not eased. Rows S1 to S4 are further
cases that held for the same plan.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Three grid pairs need 3 x (2 x 191.34 + 100) + 2 x 20 = 1,488 um in
       R90, but the plan gave them 1,880 to 3,150 um, so they ended 148 um
       outside a 3,180 um die.
     - serious
     - The grid block stands against the east edge, and the array takes the
       width that the capture and grid pairs leave.
     - floorplan script deriving every x from the macros' LEF sizes, and the
       placed-design check of macro positions, halos and channels
   * - R2
     - At about 4,000 um2 a correlator, six lanes and the rest come to about
       2.1 mm2 of cells, a core of (2.1 + 2.481) / 0.62 = 7.4 mm2, against a
       ceiling of 1.86 mm2 of cells in 7 mm2.
     - serious
     - The ceiling is derived, and the first synthesis set ``LANES`` to 3,
       the only count from 3 to 6 within the outline.
     - trial-synthesis run record with cells and area for each ``LANES``
       tried, and the utilization and outline check on the placed design
   * - R3
     - With a toggle handshake, ``presetn`` alone returned the request toggle
       to 0 while the acknowledge stayed 1, so the ``clk`` side ran the last
       command again. ``rst_n`` alone left the ``pclk`` side waiting for an
       acknowledge that never came.
     - serious
     - Four-phase handshake, both halves cleared by a reset, a ``pclk`` flag
       for the ``clk`` reset that ends waiting transfers with an error and
       drops the pending request, and a minimum reset length of 4 ``pclk``
       periods.
     - ``reset_clk`` and ``reset_apb`` runs, each reset alone in
       mid-traffic, in each cycle of the handshake, at the minimum length,
       with an access in the first cycle after release
   * - R4
     - A BIST started during a sweep, or scan shift toggling the memory
       enables, changed ``A_BIST_EN`` next to an access, which the datasheet
       forbids and no timing arc checks.
     - serious
     - BIST starts only when idle, the collars switch ``A_BIST_EN`` with both
       enables low one cycle on each side, and ``test_mode`` holds the
       enables low.
     - ``A_BIST_EN`` assertion in every simulation, ``bist`` run with a
       request during a sweep, BIST on the final netlist
   * - R5
     - With 5 lanes, group 7 holds bins 35 to 39. Lanes 1 to 4 were gated
       but still read out, so a stale dump of the previous pass was summed
       eight times and could be reported at bin 38.
     - moderate
     - Inactive lanes are skipped by the readout and left out of the grid
       update.
     - ``last_group`` run, partial pass of the ``workload`` run
   * - R6
     - A wiped sample reaches 3 x 2 + 3 x 1 = 9, and 9 x 4,092 = 36,828
       wrapped a 16-bit accumulator. Eight saturated dumps need 19 bits in a
       16-bit scratch entry.
     - moderate
     - 5-bit wiped samples, 17-bit accumulators, a saturating scratch add
       with a sticky status bit, and a shifted, saturated 10-bit grid energy.
     - ``full_scale`` run against the model, with scratch and grid saturation
   * - R7
     - The macros are single-port. An indirect grid read during a sweep
       collided with the hypothesis read of that cycle, and a clear during a
       job silently kept only the later groups.
     - moderate
     - While any operation runs, every command but ABORT and every indirect
       access is refused with an error and no effect, and STATUS names the
       busy unit.
     - ``refusals`` run, each refused access and command in each operation
   * - R8
     - The peak list (1,368), read registers (768), phase and index pipeline
       (about 800) and transport come to about 3,100 detector flops, not
       2,000. With twelve modulo adders the 410 um middle band would have
       been near 65% before the APB bridge.
     - moderate
     - Read, transport and phase registers, address registers and phase
       generators move into the grid channels, and the flops are counted.
     - placed-design density map, trial-synthesis flop count by unit
   * - R9
     - Data-input hold at the slow corner is 1.05 ns, not 0.85 ns, so a pin
       register with 0.4 ns clock-to-output needs delay cells even with an
       early SRAM clock.
     - minor
     - Delay cells are budgeted on the data inputs.
     - hold slack at both corners in every mode at sign-off
   * - R10
     - A step of 2046.0 to 2047.9995 half chips fits 22 bits but leaves the
       phase outside [0, 2046) after one subtraction. With every satellite
       disabled no total entered the peak list.
     - minor
     - Such writes are refused, and peak entries carry a valid bit.
     - ``refusals`` run for the steps, ``detector`` run with every satellite
       disabled
   * - R11
     - Clock insertion counted into the west output path gave -0.1 to
       -0.8 ns of slack.
     - rejected
     - Not a fault. Port budgets count from the mean clock arrival, and the
       port registers stay within 300 ps of it (the sign-off bar is 500 ps
       with macros), so insertion cancels and 2.45 ns remains for
       clock-to-output, skew and route.
     - port budget and port skew checks at sign-off
   * - S1
     - The ``rst_n`` flag changed the APB responses asynchronously to
       ``pclk``. ``apb_pready`` and ``apb_pslverr`` could rise inside the
       MCU's setup window through paths of different delay.
     - serious
     - Both the setting and the clearing of the flag pass two ``pclk`` flops
       before any bridge logic or APB output uses it.
     - ``reset_clk`` run with ``rst_n`` alone in mid-transfer, and the
       clock-domain crossing check
   * - S2
     - A configuration write during an operation had no defined outcome. A
       ``PRN`` or Doppler write during a job merged a second search into the
       same grid, and a lane-mask write during a pass mixed correlators.
     - moderate
     - While any operation runs, every write except ABORT, ``IRQ_STATUS``,
       ``IRQ_ENABLE`` and the ``STATUS`` clears is refused with an error and
       no effect.
     - ``refusals`` run
   * - S3
     - An asynchronous ``rst_n`` assertion inside a macro's setup or hold
       window could write a mixed address and destroy a completed write, and
       could drop ``A_BIST_EN`` next to an access.
     - serious
     - The assertion of ``rst_n`` is synchronized to ``clk``, and every
       memory enable is held low one cycle before the registers that drive
       the macros reset.
     - ``reset_mem`` run, which resets during an indirect write and reads
       every word back, and the ``A_BIST_EN`` assertion in every run
   * - S4
     - ``mbist_start`` during an operation was undefined. Dropped, it left a
       tester waiting forever, and queued, BIST destroyed the burst and
       grids.
     - moderate
     - The request is taken only when idle and never queued, and it is
       refused visibly (``mbist_done`` and ``mbist_fail`` 1, STATUS
       ``BIST_REFUSED``). An APB command or indirect access in the same
       cycle wins.
     - ``bist`` run

Later changes
=============

The two changes after the first release were reviewed in the same way, by a
review that had no part in them and worked cases through the specification,
the interface, the patches, the gate table and both netlists: the third
clock-gating level in every correlator (release 1.1) and the clamp interrupt,
made as a metal-only ECO on spare cells (release 1.2). Rows E1 to E4 are the
faults that it showed, and rows S5 to S7 cases that held.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The flops of ``irq_status[7]`` and ``irq_enable[7]`` join the leaves
       ``clknet_leaf_122_clk`` and ``clknet_leaf_123_clk``, which clock
       ``irq_status[0]``, ``[2]`` and ``[3:6]``. The new branches (about
       120 um each) make these leaves 34 and 49 ps later at the slow corner.
       Against the arrival of the interrupt leaves in release 1.1 (2.869 ns)
       ``irq_enable[7]`` is then 52 ps late, against ``irq_status[1]`` on
       leaf 121 47 ps, and against ``irq_pending`` 88 ps.
     - moderate
     - None in metal. Each new flop is within 4 ps of the status bits on its
       own leaf. Every spare cluster lies 96 um or more from the interrupt
       leaves, so any join lengthens a leaf by that much, and a spare buffer
       as a leaf of its own would add a cell to the frozen clock tree. The
       arrivals are tabulated and the paths keep their margins.
     - ``eco/clock.csv`` and ``eco/nets.csv`` (``make eco-report``), setup
       and hold of every mode in runs F12 and F13
   * - E2
     - The specification said that every flop but the 17 synchronizers is a
       scan flop, which is false for release 1.2 with its two spare flops.
     - minor
     - The specification, the integration notes and the README name the two
       flops and what scan no longer tests.
     - placement check on the final layout with ``eco/plain_flops.csv``
       (``make check-placement-final VARIANT=eco``) and its bad case
   * - E3
     - The interface said that ``irq`` is the OR of ``IRQ_STATUS`` and
       ``IRQ_ENABLE``. With ``IRQ_STATUS`` 0x80 and ``IRQ_ENABLE`` 0x00 that
       text gives ``irq`` 1, the RTL and the netlist 0.
     - minor
     - The text now says the OR over the bits of ``IRQ_STATUS`` AND
       ``IRQ_ENABLE``.
     - ``clamp_irq`` run, enable into ``irq``
   * - E4
     - The specification gave the 82,645 cells of RTL freeze as the netlist's
       size, while the third gating level gives 83,553.
     - minor
     - The specification gives both figures.
     - synthesis summary and the sign-off ``size`` check
   * - S5
     - A correlator's closed gate must hold what an open one loads. The term
       ranges from -9 to 9 and the low half from 0 to 255, so the carry is
       -1, 0 or +1, and with the gate closed the carry and next carry are 0.
     - held
     - none needed
     - equivalence of every routed netlist, ``workload`` and ``full_scale``
       runs
   * - S6
     - The third level must stay testable. All 192 high-half gates are
       ``sg13g2_slgcp_1`` with the test enable on ``scan_en``, and the 4,224
       high-half and carry flops are scan flops.
     - held
     - none needed
     - scan shift simulation through all 16 chains, gating check
   * - S7
     - The ECO must compute exactly the patched function. Simulated over
       every 10-bit address, the next states of both new bits, the read of
       bit 7 and ``irq_pending`` equal the patch's, and with both bits at 0
       the read path equals release 1.1's. The resets come from the core
       reset and every joined net keeps at most 8 loads.
     - held
     - none needed
     - ``make eco-equivalence``, the sign-off ``equiv`` and ``rtl`` checks
       and the gate-level runs of the patched bench in run F12

Release 2.0
===========

Release 2.0 lays the block out again on a smaller outline, with the clamp
interrupt in the RTL and scan flops in the spare clusters. Its plan was
reviewed once in the same way, against the requirements, the released
specification, flow, placement check, sign-off configurations, run records
and insertion views. Rows D1 to D5 are the faults that it showed.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - At 72% the capture block (502.68 um) and the grid block keep their
       widths in two tiers of upright memories, so the array is about
       834 um wide, about 1.56 mm2 after the scratch memory. The three
       lanes place at about 1.16 mm2, 74% of that array against 53% in 1.x,
       before replay, energy and code generator.
     - serious
     - The outline is sized for 70% (6.226 mm2, within the 6.26 mm2
       ceiling). The specification budgets each region's placed density,
       the channels take logic up to a quarter of their area during global
       placement, and the middle grid channel is 170 um.
     - placement check (utilization, outline), the region budget of the
       specification from the placed layout, global-route overflow and
       router DRC of every layout of 2.0
   * - D2
     - The spare flops' inputs are tied low, reset included, so a flop
       stitched by scan input, scan enable and clock alone holds 0 and
       every later bit of its chain shifts out as 0. Most clock leaves
       already drive eight flops, so a ninth sink fails the fanout check.
     - serious
     - Each cluster's flop is the design's scan flop. The stitch trial also
       joins the core reset, every net that it joins has seven loads or
       fewer before the join, the scan-shift check reads the new chain
       order, and the trial's timing covers shift mode.
     - the stitch trial's scan-shift run and its sign-off timing in every
       mode
   * - D3
     - 1.0's slow insertion view gives ``clk`` 1.995 ns minimum, 2.279 ns
       mean and 2.467 ns maximum, so a bar of 2.27 ns at the worst register
       fails a tree as good as 1.0's by 0.2 ns.
     - serious
     - The bar is 2.28 ns mean and 2.47 ns at the worst register.
     - 2.0's slow insertion view
   * - D4
     - In this flow global routing follows the clock tree and the post-tree
       repair, which put about 4,000 clock buffers and 15,000 repair cells
       into the same bands. 1.x's 7 tracks were counted after both (4 at
       global route, 7 after), so arrangements ranked by a route before the
       tree are ranked on the wrong demand.
     - serious
     - Arrangements are compared at the flow's global route after the tree
       and the repair, by overflow and the router's fill.
     - *Layouts 29 to 38* in ``runs/``
   * - D5
     - The ``[frozen]`` table lives in the ECO configuration, which 2.0
       retires, so the ECO trials would have no check of moved cells or
       rerouted nets and no ``except`` for the stitched flop.
     - serious
     - A trial configuration keeps ``[frozen]``, starts from 2.0's rebuilt
       final DEF and has the trials' own goals.
     - ``frozen`` and ``goals`` on both trials

The review also moved two lesser points into the plan: the density
comparison takes both releases' figures without halos (57% against 47% of
the free core), and the floorplan's stop and the placement check's cap move
with the outline, each with its reason.

Release 3.0
===========

Release 3.0 stores the burst in one 2048x64 macro in place of four 512x64
macros, on a smaller outline. Its plan was reviewed once in the same way,
against the requirements, the plan, the released specification, interface,
capture, replay, BIST and wrapper RTL, constraints, floorplan scripts and
arrangement records, the locked testbench, and the kit's datasheets,
Liberty, LEF and models of both 64-bit macros. Rows M1 to M4 are the faults
that it showed.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Every run ends by comparing the macros watched with ``MEMORIES`` (17,
       from the RTL package), which also counts the memory numbers of
       ``MEM_ADDR``. With one capture macro 14 are watched, so all twelve
       runs fail on the RTL and on every netlist, while the file with that
       check stayed locked.
     - serious
     - ``tb/acq_tb_env.sv`` is opened for that one comparison, which takes
       the number of macros (``MACRO_COUNT``, 14), beside the macro models,
       the pin checks and ``BIST_CYCLES``. ``MEM_ADDR`` keeps its 17 memory
       numbers.
     - every bench run (14 of 14 macros watched) and the diff of the four
       opened files in the commit that changed them
   * - M2
     - ``acq_replay.sv`` issues word 0 in the start cycle and word 1 in the
       next, and loads word 0 at the third edge after its request, so the
       capture macro would read at consecutive edges and the load would come
       one edge before the word.
     - serious
     - The replay spaces its first two reads by one cycle and loads word 0
       one cycle later. The pass formula gains one cycle (35,622 at most).
     - the 2048x64 model's access check in every run, and the pass length
       that the ``workload`` run measures (35,171 cycles)
   * - M3
     - The datasheet gives a one-cycle access and the slow Liberty a
       clock-to-output of 8.9 to 9.3 ns with no minimum cycle time.
       Forbidding only a read after a read lets every (r, w) pair of March
       C- write 7.64 ns after the read while that read still runs. The kit
       model leaves the output unchanged on a write, so no simulation or
       timing run would show it.
     - serious
     - At most one access of any kind in any two consecutive cycles, with
       both memory enables low in the cycle after an access, checked by the
       testbench model and asserted in the wrapper, and given as the reason
       of the multicycle.
     - the model's check in every bench run, ``make sram-checker-bad``, and
       the run record *Early read of the capture memory*
   * - M4
     - The engine broadcast a 9-bit address and ended each element at row
       511, and the collars compared two edges after a read. Widened to
       2,047 rows, each 512-word macro would see every word four times per
       element and fail on the second visit of an up (r0, w1) element, the
       last (r0) element would read every cycle, and the capture collar
       would compare one edge early. The planned length of about three times
       10,300 cycles was wrong, and a ``BIST_CYCLES`` near it would fail the
       locked windows of 0.8 to 1.2 and 0.9 to 1.1 times.
     - serious
     - The 512-word collars drop the rows above 511, the capture collar
       compares at the second edge after its read, the engine issues one
       operation every other cycle, and the specification derives the
       length (2 x 10 x 2,048 x 2 = 81,920 cycles of March, 81,941 in all).
       ``BIST_CYCLES`` is 82,000 and the integration notes give the tester's
       time-out.
     - the locked ``bist`` and ``bist_fail`` runs, and the own
       capture-fault BIST testbench on the RTL (``make ci``) and on the
       final netlist (``make signoff``)

The review also moved lesser points into the plan: the global-route
overflow bar stays at 7 tracks, the die (not the core) is 3:2 so the
ceiling is 6,115,000 um2, the grid block's middle band is rearranged before
the first run, the capture macro's clock lead is set by its input hold, the
indirect access's busy signal covers the extra cycle, and the read energy of
the new macro goes into the power table.

Release 3.1
===========

Release 3.1 adds the block's stuck-at test to 3.0 without changing its
layout. Its plan was reviewed once in the same way, against the
requirements, the plan, the released specification's test, mode and
exception sections, the integration notes' scan test section, the
constraints, the clock-gate, SRAM-wrapper, synchronizer and top-level RTL,
3.0's final netlist, the kit's Liberty and cell models, and a structural
count of the netlist's faults. Rows T1 to T5 are the faults that it showed.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - About 20,200 of some 544,000 collapsed faults have no test with the
       resets held high and ``test_mode`` holding every macro enable low:
       about 13,700 behind the macros, 4,466 reset pins stuck at 1 on flops
       cleared through the reset bypass, and about 2,000 held by
       ``test_mode``. A coverage aim of 98% was out of reach.
     - serious
     - Reset-capture patterns pulse ``rst_n`` or ``presetn`` with the clocks
       stopped, one period from any clock edge. The target stays 95%, and the
       report gives the ceiling under the protocol and the gain of observing
       the macros' inputs as a later change.
     - the coverage report by class and cause (run P1: 18 reset captures,
       ceiling 97.05%, 2.26 points behind the macro inputs), and the reset
       captures in the netlist simulation (``make pattern-sim``)
   * - T2
     - A fault with no test only because the protocol ties ``rst_n`` high
       (``RESET_B`` stuck at 1 on ``u_regs.irq_status[7]``) would be called
       redundant and leave the denominator, so up to 3.7 points could move
       from AU to RE, and passing every pattern, the only check planned on a
       redundant fault, holds for an untestable one too.
     - serious
     - RE only where no test exists with the test pins and resets free,
       ``A_DOUT`` and the synchronizers free and every next state, macro
       input and output observed. Otherwise AU with its cause named. Drawn RE
       faults are proved redundant by equivalence.
     - ``make pattern-redundant`` (12 drawn RE faults equal to the netlist,
       one DT fault different) and its bad case
       ``make pattern-redundant-bad``
   * - T3
     - The chain test holds ``scan_en`` at 1, so a scan enable stuck at 1 on
       a flop or a clock gate shifts exactly as the good circuit does.
       17,270 flop and 471 gate scan enables would be counted DI with no
       pattern finding them.
     - serious
     - DI takes scan enables and the ``scan_en`` tree only stuck at the value
       that stops the shift. Stuck at 1 they are targeted and simulated like
       any fault.
     - the fault copies of ``make pattern-faults``, whose draw holds a flop's
       ``SCE``, a clock gate's ``SCE`` and a ``scan_en`` tree fault stuck at
       1, each failing the simulation
   * - T4
     - The kit's scan flop keeps its state in a primitive and drives Q
       through a buffer, so a force on Q is lost at release, and a flop that
       the capture does not clock (``u_grid_mem_2.rdata[52]`` behind a
       closed gate) reads back the previous pattern's bit.
     - serious
     - Every pattern is loaded through the flops' scan inputs with three
       pulses at ``scan_en`` 1, as the last shift cycles do. In the
       simulator a force on a scan input also held the flop before it, so
       the load goes through a multiplexer at each scan input of a netlist
       copy, and each bit is read where the shift takes it.
     - the serial simulation of the chain test and 19 patterns, which agrees
       bit for bit with the parallel one (``make pattern-sim``), and one
       parallel run with forces that gave the same result
   * - T5
     - Patterns were to be generated only in ``make signoff``, so CI's serial
       simulation had nothing to run.
     - serious
     - CI generates eight random patterns from its own routed netlist
       without the solver and shifts them serially through all 16 chains.
     - ``make patterns-ci`` and ``make pattern-sim-ci`` in ``make ci``

The review also moved lesser points into the plan: the tester time counts
one more unload, the reset and reset-flag synchronizers are known after a
shift while the request, acknowledge and interrupt synchronizers are not,
spare cells and their tie cells are unused by name, a tie makes only its own
polarity TI, and the specification's Modes section no longer calls the
interrupt's bit-7 flops spare flops outside the chains.

Release 4.0
===========

Release 4.0 closes 3.1's design at 143.22 MHz on a new layout with the same
outline, pins and supply taps. Its plan was reviewed once in the same way,
against the requirements, the plan, the locked limits, and the kit's SRAM
and standard-cell Liberty and datasheets, with the budgets recomputed by
hand. The plan under review asked for 147.312 MHz, 36 times the sample
rate, and the first finding moved it to 35 times. Rows G1 to G5 are the
faults that it showed.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - At 6.7883 ns the 512x64 grid macro's clock-to-output is 6.4675 ns at
       0.107 ns of clock slew and 5 fF (6.79 ns derated) and 6.4957 ns at
       0.19 ns and 10 fF (6.82 ns), both past the period, while the
       datasheet gives a one-cycle access.
     - serious
     - The grade is 35 times the sample rate (6.9823 ns). The clock slew and
       ``A_DOUT`` load of the 13 single-cycle macros are held to 0.192 ns
       and 10 fF, under which the derated access is at most 6.821 ns, and a
       script reads each macro's derated access from the routed timing.
     - ``make check-memory-access`` in the route check and in ``make
       signoff`` (L77: 6.75 to 6.81 ns), and its bad case
       ``make check-memory-access-bad``
   * - G2
     - The read register is ``sg13g2_sdfrbpq_1`` with 0.31 ns of setup at
       the slow corner, not 0.1 ns. At 6.7883 ns with a 0.6 ns lead the read
       path needed 7.448 ns against 7.358 ns, -0.09 ns.
     - serious
     - The lead on the read registers is derived in the specification (at
       least 0.41 ns plus the early derate on their branch, about 0.5 ns)
       and aimed at 0.6 to 0.85 ns, from a higher tap in the memory's own
       branch where the tree leaves it short.
     - the route check's lead window (L77: 0.668 to 0.791 ns) and the
       sign-off timing of the read paths
   * - G3
     - The plan gave the sweep as 34.86 mW and called it the heavier
       workload, while twelve grid reads a cycle at 68.9 pJ are about
       108 mW of macro power alone, so the IR workload and the sweep target
       were undefined.
     - serious
     - Every figure is split into standard cells and macros. The pass and
       sweep bars are standard-cell energy a cycle (at most 500.2 and
       279.5 pJ), idle and partial are ratios of standard-cell power, and IR
       is taken at 1.25 times the sweep's total power.
     - ``make power-windows`` with its energy bars and their bad case, and
       ``make ir-map`` at 143.22 MHz
   * - G4
     - "No worse than 3.0's 50 tracks" let a route with 30 tracks of
       overflow meet the target, 23 over the specification's bar of 7.
     - serious
     - The target is the bar of 7 tracks, a miss listed with its figure and
       never above 50.
     - the route record of each layout (*Layouts 72 to 78*: L77 has 46
       tracks, listed as missed)
   * - G5
     - "Regenerated at 95% test coverage" let a set with 0.8% of undecided
       faults pass, against 3.1's 0.1%.
     - serious
     - All of 3.1's stuck-at targets and reports carry over.
     - ``make check-coverage`` in ``make signoff`` (test coverage and
       undecided faults) and the coverage report

The review also moved lesser points into the plan: both resets' 125 ns is
18 ``clk`` periods, the capture macro's derated access of 9.76 ns stays
about 4 ns inside its two cycles, L67's tree was measured first because the
macro branches had to lead by more under the same insertion, the idle and
partial ratios are of standard-cell power, and the sweep's bar is per
cycle.
