============================
WARMINSTER-ACQ specification
============================

WARMINSTER-ACQ is the snapshot GPS acquisition correlator of an asset-tag
chip. It captures a burst of up to 8 ms of 2-bit I and Q samples from the RF
front end, replays the burst through ``LANES`` Doppler lanes of 64 complex
correlators each, and keeps the best energy over Doppler for every code phase
of up to twelve satellites. It then sweeps position and clock-bias hypotheses
over all twelve grids at one hypothesis a cycle and keeps the best eight. The
MCU reads code phases only and solves the coarse-time position itself.

The block is hardened flat in IHP SG13G2 as the single level
``warminster_acq``. Release 4.0 runs at 143.22 MHz, 35 times the sample
rate of 4.092 Msps (releases 1.0 to 3.1: 130.944 MHz, 32 times). The
synthesized netlist of release 4.0 has 82,523 cells, 17,287 of them flops,
beside 14 SRAM macros (release 3.0: 82,477 cells, release 1.1: 83,553 cells
beside 17 macros, 82,645 cells at RTL freeze). The MCU controls it over APB3. The ports, registers,
commands and the outcome of every request that can meet another are given in
*WARMINSTER-ACQ interface*. How the block is placed in the chip is given in
*WARMINSTER-ACQ integration*.

Parameters
==========

The constants below are set in the package ``acq_pkg``. Every module that
needs them imports the package, and no instance overrides a parameter.
``LANES`` is 3, the largest lane count that fits the outline (see `Sizing`_).

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Name
     - Value
     - Meaning
   * - ``LANES``
     - 3
     - Doppler lanes, each searching one bin in a pass
   * - ``NUM_BINS``
     - 36
     - Doppler bins of 500 Hz
   * - ``NUM_GROUPS``
     - ceil(36 / ``LANES``) = 12
     - Doppler groups of ``LANES`` bins
   * - ``NUM_CORR``
     - 64
     - correlators in a lane
   * - ``NUM_SATS``
     - 12
     - satellite slots, one grid each
   * - ``SAMPLES_PER_MS``
     - 4,092
     - samples in one coherent interval
   * - ``MAX_MS``
     - 8
     - longest burst in milliseconds
   * - ``CAP_WORDS``
     - 2,048
     - capture words, in one 2048x64 macro
   * - ``PHASE_MOD``
     - 2046 x 2^11 = 4,190,208
     - detector phase modulus, 22 bits with 11 fractional

Operation
=========

A typical acquisition runs as follows. You load the capture and search
configuration, start a CAPTURE and wait for capture done. For each satellite
slot you set the PRN and slot and start a JOB, which runs every pass of that
satellite and leaves the best energy and its bin for each of the 2,046 code
phases in the slot's grid. You then load the detector's phase model for each
satellite, start a SWEEP and read the eight best hypotheses from the peak list.
Single passes (PASS), a clear of all grids (CLEAR) and ABORT are also
available. Only one operation runs at a time, and memory BIST counts as an
operation.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Contents
   * - ``acq_capture``
     - front-end port registers, AGC loop, packing of 16 samples into a
       64-bit word, capture SRAM writes
   * - ``acq_replay``
     - capture SRAM reads, unpacking, one sample a cycle to the lanes, stalls
       for readout
   * - ``acq_codegen``
     - PRN tap table, G1 and G2 generators, slew to the start chip, tap line
       of 127 stages with 64 taps at two-sample spacing
   * - ``acq_lane`` (``LANES`` instances)
     - carrier NCO and wipe-off, 64 ``acq_correlator``, pipelined 64:1
       readout mux
   * - ``acq_energy``
     - lane and correlator select, I^2 + Q^2 with a programmed shift, scratch
       accumulation
   * - ``acq_gridupd``
     - best energy over the active lanes for each code phase, grid
       read-modify-write, grid clear
   * - ``acq_detector``
     - twelve ``acq_phasegen``, grid read pipeline, adder tree,
       ``acq_peaklist``
   * - ``acq_seq``
     - command, job, abort and BIST sequencing, memory ownership, unit clock
       enables
   * - ``acq_regs``
     - register file in the ``clk`` domain, indirect SRAM access, status and
       interrupts
   * - ``acq_apb``
     - APB3 slave in the ``pclk`` domain, both halves of the bridge, ``irq``
       register
   * - ``acq_mbist``
     - March sequencer, with one ``acq_mbist_collar`` at each macro
   * - wrappers
     - ``acq_sram_512x64``, ``acq_sram_512x32``, ``acq_clock_gate``,
       ``acq_sync``, ``acq_reset_sync``

Capture
-------

``acq_capture`` registers the front-end inputs in the first flop they meet.
While a capture runs it takes each sample marked by ``fe_valid``, packs 16
samples into a 64-bit word and writes the word into the capture memory. The
front end delivers one sample in 35 cycles at 143.22 MHz, so an 8 ms burst of
32,736 samples takes 1,145,760 cycles and fills 2,046 of the 2,048 capture
words. The capture takes whatever cycles ``fe_valid`` marks, so the spacing
is free. The burst
length is 1 to 8 ms by register, and the length of the last completed capture
is kept for replay. The AGC counts the large-magnitude samples of each window
and steps the gain shown on ``fe_agc_gain``.

Replay and code generator
-------------------------

A pass replays the whole captured burst once, one sample a cycle. After each
millisecond (4,092 samples) the replay stalls while the readout walks the
correlators of the active lanes, one a cycle. The accumulators and the NCOs
are frozen during the stall, so every coherent interval is exactly 4,092
samples long, and the first sample after the stall restarts the
accumulators.

The replay reads one capture word in 16 cycles and keeps the next word in the
capture wrapper's read register. At the start of a pass it reads word 0 in
the cycle after the start and word 1 two cycles later, because the capture
macro takes one access in two cycles (see `Memories`_), and it loads word 0
at the second edge after its read. The first sample reaches the lanes in
cycle start+6.

The code generator slews its G1 and G2 registers to chip 32p of the pass's
code block p and prefills the tap line before the replay starts. The tap line
moves one stage per replayed sample. Tap k carries the code for correlator k
and feeds that correlator in every lane, so correlator k of block p measures
code phase 64p + k in half chips.

Lanes, energy and scratch
-------------------------

Lane l of Doppler group g searches bin b = g x ``LANES`` + l. Its NCO rotates
each replayed sample by the bin's carrier phase, and the wiped samples fan out
to the lane's 64 correlators. A lane is active when the lane mask enables it
and its bin is below 36. An inactive lane is clock gated, skipped by the
readout and left out of the grid update.

The energy unit reads each dump through the lane's readout mux, squares and
adds I and Q, shifts the result by ``ENERGY_SHIFT`` and adds it into a 16-bit
scratch entry that saturates. A scratch word holds the sums of two
neighbouring correlators, so one read and one write serve two dumps and the
readout keeps its rate of one dump a cycle. The first millisecond writes
without reading.

Grid update
-----------

After the last millisecond of a pass, ``acq_gridupd`` reads the scratch sums
of the active lanes, picks the lane with the largest energy for each of the 64
code phases and merges the result into the grid of the pass's satellite slot.
The first Doppler group of a code block writes its entries, and a later group
replaces an entry only with a strictly larger energy. A JOB runs group 0
first for every code block, so a grid does not need to be cleared before a
job. CLEAR zeroes all twelve grids in parallel in 512 cycles.

Detector
--------

Each satellite has a base phase and three steps, one for each of the nested
hypothesis counters (inner A, middle B, outer C). Twelve phase generators
advance the phases by repeated addition. For each hypothesis the detector
reads the entry at every enabled satellite's integer code phase from its grid,
adds the twelve energies in a tree and offers the total to the peak list,
which keeps the eight largest totals in descending order. One hypothesis is
taken every cycle with no stall.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - 0
     - hypothesis address register loads (word address, entry select, 12
       integer phases, hypothesis index)
   * - 1
     - the grid macros sample the address
   * - 2
     - the read registers at the macro pins take all 64 bits, with no logic
       in front
   * - 3
     - entry select and transport register beside the adder tree
   * - 4
     - partial sums
   * - 5
     - 14-bit total
   * - 6
     - the hypothesis stands in the peak list

The latency from the address register to the peak list is therefore 6 cycles,
which is the limit. The detector holds about 3,100 flops: 1,368 in the peak
list (8 entries of 171 bits), 768 read registers (12 x 64), about 800 that
carry the phases and index to edge 6, and the rest in transport and sums. The
phase generators add about 1,850.

Sequencing
----------

``acq_seq`` takes the validated commands from the register file, starts the
units in turn and collects their done pulses. It runs the job loop (code block
p outer, Doppler group g inner, groups without an active lane skipped),
raises the done interrupts, and stops every unit within 16 cycles of an ABORT.
It drives the first-level clock enables of the units and lanes, and it gives
each macro to exactly one unit at a time (see `Memories`_). It also tells the
BIST engine whether the engine is idle, that is, whether no operation runs and
no command or indirect access is in progress in the cycle.

Register file and APB bridge
----------------------------

``acq_regs`` holds every register in the ``clk`` domain, validates writes,
passes commands to the sequencer and performs indirect SRAM accesses. It
spends one cycle decoding each request and registering the read word before
it executes the request, because the readback of the 48 detector phase
registers crosses the die. For the same reason an indirect read registers
the word of the addressed macro near its own side first (west, north or
south) and selects among the three sides in the next cycle. It takes that
word one cycle after a read of a 512-word macro would allow, since the
capture macro's read register loads at the second edge after the read, and
the indirect access, with the signal that keeps BIST out, lasts that cycle
longer. ``acq_apb``
contains the APB3 slave in the ``pclk`` domain and both halves of the
bridge. The bridge uses a four-phase request and acknowledge handshake, each
direction through an ``acq_sync``. The ``pclk`` side holds address, direction
and write data stable while the request is high, and the ``clk`` side holds
the read data and error stable while the acknowledge is high. The interrupt
level ``irq_pending`` crosses through another ``acq_sync`` into the ``irq``
output register.

Memory BIST
-----------

``acq_mbist`` runs a March C- test on all 14 macros in parallel, once with a
solid background and once with a checkerboard. The engine broadcasts an
11-bit row over the 2,048 rows of the capture macro, and the 512-word collars
drop every operation above row 511, so each word of each macro is tested once
in each element. The engine issues one operation every other cycle, because
the capture macro takes one access in two cycles. March C- takes 10
operations per row, so the two backgrounds take

    2 x 10 x 2,048 x 2 = 81,920 cycles,

and with the switching of ``A_BIST_EN`` on and off (6 cycles each), the
drain of the compare pipeline (6 cycles) and the request and done
synchronization a test takes 81,941 cycles on the RTL from the rise of
``mbist_start`` to the rise of ``mbist_done``, about eight times the 10,262
of release 2.0. The testbench expects about 82,000 (``BIST_CYCLES``).
Each collar expands the two-bit background into the macro's data width,
registers the broadcast bus at the macro and compares the wrapper's read
register after each read, two cycles after the read in a 512-word collar and
three in the capture collar, whose register loads one edge later. Only an
address, a few controls and a sticky fail bit cross the die.

Arithmetic
==========

This section defines every result bit for bit. The reference model
(``acq_model_pkg``) implements exactly this arithmetic, and the testbench
checks the design against it.

Samples and capture words
-------------------------

A sample has a sign bit (1 for negative) and a magnitude bit (1 for 3, 0 for
1), so its value is v = (sign ? -1 : +1) x (mag ? 3 : 1). Sample n of a
capture, counting only the samples taken, is stored in capture word w = n / 16
at nibble k = n mod 16, as bits [4k+3:4k] = {``fe_i[1]``, ``fe_i[0]``,
``fe_q[1]``, ``fe_q[0]``}. Word w is row w of ``u_cap_mem``.
A burst has N = burst_ms x 4,092 samples. A last, partly filled word is
written with its unused nibbles at zero, and words beyond the burst are left
unchanged.

AGC
---

When ``agc_enable`` is set, the AGC counts, over each window of 1,024 taken
samples, M = the number of samples with ``fe_i[0]`` = 1 plus the number with
``fe_q[0]`` = 1 (0 to 2,048). At the end of each full window the gain steps
down by one if M > ``AGC_HIGH`` (not below 0), or else up by one if
M < ``AGC_LOW`` (not above 63). The window restarts with each capture, so an
8 ms burst has 31 full windows. The AGC acts only during a capture.

Code
----

The C/A code of PRN 1 to 32 is generated as in IS-GPS-200 with the standard G2
phase taps, with G1 and G2 all ones at chip 0, giving chips ch[0..1022] in
{0, 1}. For a sample index m, code(m) = +1 if ch[(m mod 4092) >> 2] = 0 and
-1 otherwise (four samples a chip). A signal at code phase c (half chips,
0 <= c < 2046) is one whose code at sample n is code(n + 2c).

Carrier wipe-off
----------------

The NCO word of bin b is W_b = (``DOPPLER_BASE`` + b x ``DOPPLER_STEP``)
mod 2^32. Before sample n the phase is th(n) = (n x W_b) mod 2^32, with n
counted from 0 at the first sample of the burst and held during readout
stalls. The top three phase bits idx = th[31:29] select (cos, sin) from the
table below.

.. list-table::
   :header-rows: 1

   * - idx
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - (cos, sin)
     - (2, 1)
     - (1, 2)
     - (-1, 2)
     - (-2, 1)
     - (-2, -1)
     - (-1, -2)
     - (1, -2)
     - (2, -1)

The wiped sample is WI = I x cos + Q x sin and WQ = Q x cos - I x sin. This
removes a carrier that advances by W_b per sample. With the reset step of
524,800 a bin is 500 Hz wide. To cover -9 kHz to +8.5 kHz, for example, you
set ``DOPPLER_BASE`` to 2^32 - 18 x 524,800 = 0xFF6F_DC00.

Correlation, energy and scratch
-------------------------------

Correlator k of block p sums over millisecond j (samples
n = 4092j to 4092j + 4091):

* CI = sum of WI(n) x code(n + 2(64p + k))
* CQ = sum of WQ(n) x code(n + 2(64p + k))

The energy of a dump is E = min((CI^2 + CQ^2) >> ``ENERGY_SHIFT``, 65,535).
The scratch sum over the burst is accumulated in millisecond order with a
saturating add: S_0 = E_0 is written without reading, and
S_j = min(S_(j-1) + E_j, 65,535). The sum for lane l, correlator k is stored
in scratch word l x 32 + k / 2, bits [15:0] for even k and [31:16] for odd k.
The sticky status bit ``SCRATCH_SAT`` is set whenever an E or a sum is
clamped.

Grid entries
------------

For each correlator k (0 to 63) and each active lane l in increasing order,
e_l = min(S[l][k] >> ``GRID_SHIFT``, 1,023). The first active lane's e and bin
start as the best, and a later lane replaces them only if its e is strictly
larger. The entry for code phase c = 64p + k is bits [16e+15:16e] of word
c / 4 of grid s, with e = c mod 4, and holds {energy[9:0], bin[5:0]}. Group 0
writes {best e, best bin} unconditionally, as whole words, because the four
entries of a word all belong to block p. A group g > 0 replaces an entry only
if best e is strictly larger than the stored energy. The sticky bit
``GRID_SAT`` is set whenever an e is clamped to 1,023. A value is clamped
when it exceeds its limit, and one equal to its limit sets no flag, for
``SCRATCH_SAT``, ``GRID_SAT`` and ``IRQ_STATUS`` bit 7 alike. The entries for
c = 2046 and 2047 are written by block 31 like any other and are never read
by the detector.

Detector sweep
--------------

The counts NA, NB and NC are 1 to 256. Hypotheses are taken in the order
c = 0 to NC-1 (outer), b = 0 to NB-1, a = 0 to NA-1 (inner), and the
hypothesis index is {c[7:0], b[7:0], a[7:0]}. For satellite s:

* phase_s = (BASE_s + a x STEP_A_s + b x STEP_B_s + c x STEP_C_s)
  mod ``PHASE_MOD``
* P_s = phase_s >> 11, the integer code phase (0 to 2,045)
* value_s = energy field (bits [15:6]) of entry P_s mod 4 of word P_s / 4 of
  grid s, for a satellite enabled in ``SAT_EN``, and 0 otherwise

The total is the sum of the twelve values. A disabled satellite's grid is not
read and its phase is reported as 0. The phase generators reach the same
phase by adding a step and subtracting ``PHASE_MOD`` once when the sum reaches
it. Because every base and step is below ``PHASE_MOD``, a sum stays below
2 x ``PHASE_MOD`` and one subtraction always suffices, which is why larger
values are refused.

The peak list has 8 entries of {valid, total[13:0], index[23:0],
P_0 to P_11}, kept in descending order of total and cleared at the start of
each sweep. For a new hypothesis with total t, let j be the number of valid
entries whose total is at least t. If j < 8, the hypothesis is inserted at
position j, the entries from j on move down one and the last falls off.
Among equal totals the earlier hypothesis therefore stays ahead, and with
every satellite disabled the first eight hypotheses enter in order.

Result widths
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Result
     - Width
     - Range
     - Limit
   * - sample v
     - 2 bits
     - -3, -1, 1, 3
     -
   * - WI, WQ
     - 5 bits signed
     - -9 to 9
     - cannot overflow
   * - CI, CQ
     - 17 bits signed
     - 9 x 4,092 = 36,828 at most
     - cannot overflow
   * - CI^2 + CQ^2
     - 32 bits
     - below 2,712,603,169
     - cannot overflow
   * - E, S
     - 16 bits
     - 0 to 65,535
     - clamped, ``SCRATCH_SAT``
   * - grid energy e
     - 10 bits
     - 0 to 1,023
     - clamped, ``GRID_SAT``
   * - total
     - 14 bits
     - 0 to 12 x 1,023 = 12,276
     - cannot overflow
   * - phase_s
     - 22 bits
     - 0 to 4,190,207
     - modulo ``PHASE_MOD``
   * - P_s
     - 11 bits
     - 0 to 2,045
     -
   * - hypothesis index
     - 24 bits
     - {c, b, a}
     -

Pass timing
===========

A pass over a burst of B milliseconds with La active lanes takes, from the
execution of the command to pass done, at most

    T = 1,023 + 128 + 1 + B x (4,092 + 64 La + 8) + 32 La + 38 cycles.

The terms are the code slew to chip 32p (at most 1,023), the tap line prefill
(128), the cycle that spaces the first two capture reads (1), and for each
millisecond the samples, the readout of 64 correlators per
active lane and about 8 cycles of pipeline. The grid update reads 32 scratch
words per active lane and needs about 38 more cycles for its pipeline and the
16 grid read-modify-writes. For a full-lane pass over an 8 ms burst this is
T = 33,990 + 544 x ``LANES`` = 35,622 cycles, against the limit of 40,000,
which is 248.7 us at 143.22 MHz (272.0 us at 130.944 MHz).

.. list-table::
   :header-rows: 1

   * - Active lanes
     - Readout per ms
     - One ms with readout
     - 8 ms
     - Grid update
     - Pass, at most
     - Measured
   * - 3 (full load)
     - 192
     - 4,292
     - 34,336
     - 134
     - 35,622
     - 35,171
   * - 1 (partial load)
     - 64
     - 4,164
     - 33,312
     - 70
     - 34,534
     - 34,082

The full-lane pass leaves 4,378 cycles to the limit. The measured figures are
those of the ``workload`` run on the RTL of release 3.0, counted from the end
of the COMMAND transfer to the rise of ``irq``. They equal release 2.0's,
because ``irq`` leaves a ``pclk`` register, so the count moves in steps of
about four ``clk`` cycles, and the one cycle at the start does not carry the
rise of ``irq`` past the next ``pclk`` edge in this run.

A satellite job runs 32 x ``NUM_GROUPS`` = 384 passes. The 36 bins make
exactly 12 groups of 3, so with every lane enabled each pass of a job has
three active lanes. Each pass of a job starts one cycle after the previous
one ends, so a job over an 8 ms burst takes at most 384 x 35,623 =
13,679,232 cycles, 95.5 ms at 143.22 MHz (104.5 ms at 130.944 MHz), and
twelve jobs take at most 1.15 s (1.25 s).

Sweep done reads 1 in ``IRQ_STATUS`` N + 11 cycles after the cycle in which
the SWEEP is executed, with N = NA x NB x NC hypotheses, at most 2^24
(117.1 ms at 143.22 MHz, 128 ms at 130.944 MHz). The ``workload`` run
measured 4,101 cycles for a sweep of 4,096 hypotheses, counted as for a
pass. A grid clear takes 512 cycles (3.6 us) and a BIST about 82,000
(572 us, see `Memory BIST`_).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 54

   * - Clock
     - Port
     - Frequency
     - Contents
   * - ``clk``
     - west
     - 143.22 MHz (6.9823 ns)
     - everything except the APB front end
   * - ``pclk``
     - east
     - 32 MHz (31.25 ns)
     - APB slave, ``pclk`` half of the bridge, ``irq`` register

The two clocks are asynchronous. The tester drives both at 25 MHz (40 ns) in
scan shift and capture. Every signal that crosses between them passes an
``acq_sync`` or is a bus held stable by the handshake while its control
crosses. The held buses are bounded by a maximum delay of one ``clk`` period
with no hold check, so they have settled before the synchronized control
reaches the receiving side. The crossings are the bridge request and
acknowledge, the held address, write data, read data and error,
``irq_pending``, the ``rst_n`` flag and the ``presetn`` synchronizer into
``clk``.

Speed grade
-----------

Release 4.0 is the fast grade of the block, at 35 times the sample rate. Each
pass, job and sweep takes as many cycles as at 130.944 MHz and 8.6% less
time. The grade is set by the single-cycle macros. Their data access ends
inside one cycle only while the derated clock-to-output of the 512x64 grids
(6.70 to 6.89 ns over the slews and loads that the layout allows) stays
under the period, and at 36 times the sample rate (6.7883 ns) it does not.
The block also meets 130.944 MHz, since the west budget is an absolute
delay, the other budgets belong to clocks that do not change and hold does
not depend on the period. The final layout is timed at 7.6368 ns too
(``make grade-timing``).

Synchronizers
-------------

Each crossing ends in two flops of the receiving clock, so a metastable
first flop has one period less the second flop's setup and the first one's
clock-to-output to resolve: about 6.98 - 0.32 - 0.40 = 6.26 ns in ``clk``
and 30.5 ns in ``pclk`` at the slow corner. The kit gives no resolution time
constant for its flops. With the usual model, MTBF = exp(t / tau) /
(T0 x f_clock x f_data), a time constant tau of 0.1 ns, taken large since
no figure is given, T0 of 1 ns, ``clk`` at 143.22 MHz and a request or
reset edge at most every 100 ns gives exp(62.6) / (1.43e6 per second),
about 3 x 10^13 years for each ``clk`` synchronizer. This is an estimate,
and it stays above 10^9 years for any tau up to 0.12 ns.

Resets
======

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
clocks must run during a reset, and each reset must stay low for at least 4
``pclk`` periods (125 ns), which is 18 ``clk`` periods at 143.22 MHz
(125.7 ns, 17 periods at 130.944 MHz).

``rst_n``
---------

``acq_reset_sync`` synchronizes both the assertion and the release of
``rst_n`` to ``clk`` through three flops (s1, s2, s3). The output of s3 is
``clk_rst_n``, which drives the asynchronous clear of every ``clk``-domain
flop. One cycle earlier, ``mem_block`` (the inverse of s2) forces every
functional and BIST memory enable of all 14 macros low. At the edge at which
the registers that drive the macros reset, no macro is enabled, so the reset
cannot change an address or enable next to an access. A write already
performed stays in its macro, and no word is written in part. The
``A_BIST_EN`` registers of the collars also reset only with both enables low
in the cycle before.

``rst_n`` clears every register of the ``clk`` domain: the configuration,
status, interrupts, peak list, running operation and BIST state.
``fe_capture_en`` is low and front-end samples are ignored during the reset,
and ``fe_agc_gain`` resets to 32. The memory contents are not cleared.

The ``pclk`` domain sees the reset as a flag. ``clk_rst_n`` passes a two-flop
``pclk`` synchronizer, so both the setting and the clearing of the flag are
synchronous to ``pclk`` and no bridge logic or APB output changes except on a
``pclk`` edge. While the flag is set, every APB transfer, new or already
waiting, ends at once with an error, and a request that has not yet been
executed is dropped, so it never runs after the reset.

``presetn``
-----------

``presetn`` passes an ``acq_reset_sync`` in ``pclk`` and resets the APB slave,
the ``pclk`` half of the bridge and the ``irq`` register. It also resets the
``clk`` half of the bridge through its own ``acq_reset_sync`` in ``clk``. No
other ``clk``-domain state is affected, so a running operation continues and
the configuration stays. Because the ``pclk`` side clears its request before
the ``clk`` side leaves reset, a request is executed at most once.

Minimum length
--------------

The minimum length follows from the ``rst_n`` flag, which must be set and
must have cleared a waiting request while the ``clk`` domain is still in
reset. ``clk_rst_n`` asserts within 3 ``clk`` edges (20.9 ns), the flag is set
within 2 more ``pclk`` edges, and the request register clears at the next
``pclk`` edge, 20.9 + 3 x 31.25 = 114.7 ns after ``rst_n`` falls. A reset of
125 ns covers this, and 18 ``clk`` periods is the shortest whole number of
``clk`` periods that covers 125 ns. For ``presetn`` the ``pclk`` synchronizer
asserts within 3 ``pclk`` edges (93.75 ns), so the request is cleared, and
seen low in ``clk``, before the ``clk`` half of the bridge leaves reset. A
shorter reset has no defined effect.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - ``clk`` domain
     - ``pclk`` domain
     - Memories
   * - ``rst_n`` alone
     - all state reset, operation and BIST stopped
     - flag set, transfers end with an error, request dropped
     - contents kept, no partial word
   * - ``presetn`` alone
     - only the ``clk`` half of the bridge, operation continues
     - all state reset, APB outputs and ``irq`` low
     - unaffected
   * - both
     - all state reset
     - all state reset
     - contents kept, no partial word

The behaviour seen at the ports during and after each reset is given in
*WARMINSTER-ACQ interface*, section Resets.

Test mode
---------

``test_mode`` = 1 bypasses both reset synchronizers, so the reset clears
follow the pins directly in scan, and ``mem_block`` is then 0. The wrappers
hold both memory enables of every macro low under ``test_mode``, so scan shift
and scan capture never access a macro.

Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - Case analysis
   * - ``func``
     - 6.9823 ns
     - 31.25 ns
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - ``test_mode`` 1, ``scan_en`` free
   * - ``capture``
     - 40 ns
     - 40 ns
     - ``test_mode`` 1, ``scan_en`` 0
   * - ``mbist``
     - 6.9823 ns
     - 31.25 ns
     - ``test_mode`` 0, ``scan_en`` 0

The ``mbist`` mode times the BIST engine, collars and the macros' BIST ports
at the core clock. ``A_BIST_EN`` has no timing arc in the macro's model and
``A_BIST_CLK`` is ``clk``, so the functional and BIST ports are both timed in
every mode and no case analysis selects one of them. The datasheet rule that
no access may take place in the cycle before or after ``A_BIST_EN`` changes is
kept by design (see `Memories`_) and checked by an assertion in every
simulation.

The ``shift`` mode holds only ``test_mode``. It leaves ``scan_en`` free,
because the tester changes it between shift and capture, so it times the
scan input and the data input of every flop, the scan enables and the test
enables of the clock gates. The ``capture`` mode also holds ``scan_en`` low,
as the tester does around a capture pulse. It times the paths of that pulse
at the shift rate, which are the data inputs, the clock gate enables, the
reset pins through the bypass and the port paths. Each of these is also a
path of the ``shift`` mode, with the same slack, so ``capture`` adds no path
but judges the capture cycle without the paths of ``scan_en``. The timer
still checks the scan inputs, which the pulse does not use. The mode does
not read the capture memory's multicycle, since no macro is accessed under
``test_mode``.

Every flop except the 17 synchronizer flops is a scan flop. The 100 spare
flops for metal-only fixes stay outside the chains (*WARMINSTER-ACQ
integration*, section Later fixes), and every other scan flop is in one. The
flops of ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 7, which release 1.2 added as
spare flops outside the chains, are ordinary scan flops since release 2.0 and
both stand in chain 10. There are 16 chains, 15 on ``clk`` and one on
``pclk``, and no chain crosses a clock domain. The chains are stitched in
layout, so ``scan_out`` is tied low in the RTL and driven by the last flop of
each chain in the laid-out netlist. In ``shift`` the scan enable opens every
clock gate through its test enable. In ``capture`` a gate passes the pulse
only where its functional enable is 1.

Timing exceptions
=================

The constraints hold thirteen exceptions, each with its reason in a comment
above it. Five are case analyses that fix the test pins of each mode. Six
are path exceptions in ``crossings.sdc``, for the crossings between the two
clocks and for the reset inputs, and every mode reads them. Two are the
multicycle of the capture memory's reads in ``capture_memory.sdc``, which the
``func`` and ``mbist`` modes read. The sign-off command finds a reason for
each of the thirteen and real paths under each. Each bound is one ``clk``
period of the mode, 6.9823 ns in ``func`` and ``mbist`` and 40 ns in
``shift`` and ``capture``. The ``func`` and ``mbist`` modes read the same
files, so their exceptions cover the same endpoints.

On layout L77 the exceptions cover 9,479 endpoints: 150 in ``func``, 150 in
``mbist``, 4,631 in ``shift`` and 4,548 in ``capture``. The sign-off command
counts each command of a pair, 18,958 in all. The endpoints and their
numbers in the tables were listed by timing L77's routed netlist with each
mode's constraints at the slow corner.

Case analyses
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 24 12 42

   * - File and lines
     - Command
     - Modes
     - Reason
   * - ``test_off.sdc``, 5 and 6
     - ``set_case_analysis 0`` on ``test_mode`` and ``scan_en``
     - ``func``, ``mbist``
     - Scan and the reset bypass are idle in functional use and during memory
       BIST, so their muxes are fixed to the functional inputs.
   * - ``test_shift.sdc``, 8
     - ``set_case_analysis 1`` on ``test_mode``
     - ``shift``
     - The tester holds ``test_mode`` high through shift and capture, which
       selects the reset bypass and keeps the resets out of the scan paths.
       ``scan_en`` is not held, since the tester changes it between shift
       and capture, so it is timed as a south-edge input to every scan
       enable and clock-gate test enable.
   * - ``test_capture.sdc``, 10 and 11
     - ``set_case_analysis 1`` on ``test_mode`` and ``0`` on ``scan_en``
     - ``capture``
     - The tester keeps ``test_mode`` high and ``scan_en`` low around each
       capture pulse, so every flop takes its data input and every clock
       gate passes the pulse only where its functional enable is 1.

A case analysis removes paths rather than bounding them, so it adds no
endpoint to the count.

Path exceptions
---------------

Each crossing and each reset input has a pair of commands: a
``set_max_delay -ignore_clock_latency`` of one period and a
``set_false_path -hold`` on the same paths. Both commands of a pair cover the
same endpoints, so the table gives each pair once with the count of each
command.

.. list-table::
   :header-rows: 1
   :widths: 14 28 34 6 6 6 6

   * - Lines of ``crossings.sdc``
     - Reason
     - Endpoints covered
     - ``func``
     - ``mbist``
     - ``shift``
     - ``capture``
   * - 13 and 14, ``clk`` to ``pclk``
     - ``clk`` and ``pclk`` are asynchronous. Every path between them ends in
       a two-flop synchronizer or in a register that a synchronized
       handshake loads while its data are held, so each gets one core period
       and no hold check. In shift mode the bound also covers ``scan_en``
       into the scan enables of the bus-clock chain and the test enables of
       its two clock gates.
     - ``u_apb.apb_prdata[31:0]`` and ``u_apb.apb_pslverr``, loaded from the
       held answer, and the first flops of ``u_apb.u_ack_sync``,
       ``u_apb.u_irq_sync`` and ``u_apb.u_reset_flag_sync``. In ``shift``
       also the scan enables of the 81 flops of chain 15 and the test
       enables of ``u_apb.u_cg_hold`` and ``u_apb.u_cg_response``.
     - 36
     - 36
     - 118
     - 35
   * - 15 and 16, ``pclk`` to ``clk``
     - as for lines 13 and 14
     - ``u_apb.reg_addr[11:2]``, ``u_apb.reg_wdata[31:0]`` and
       ``u_apb.reg_write``, loaded from the held transfer, and the first flop
       of ``u_apb.u_req_sync``
     - 44
     - 44
     - 44
     - 44
   * - 22 and 23, from ``rst_n`` and ``presetn``
     - ``rst_n`` and ``presetn`` are asynchronous and enter reset
       synchronizers, or pass the bypass straight to the reset tree in test
       mode. They get one core period and no hold check.
     - In ``func`` and ``mbist``, the first flops of ``u_clk_reset``,
       ``u_pclk_reset`` and ``u_apb.u_bridge_reset`` and the bypass inputs of
       the three reset-tree muxes, which end there while ``test_mode`` is 0.
       In ``shift`` and ``capture``, the asynchronous clear of every flop
       that has one, and the same three synchronizer flops.
     - 6
     - 6
     - 4,469
     - 4,469

In ``shift`` the flag of the core reset is held by ``test_mode`` (it comes
from ``mem_block``), so the path into ``u_apb.u_reset_flag_sync`` is not
timed. ``scan_en`` is timed against ``clk`` in ``shift``, so its paths to
the bus-clock chain are crossings that lines 13 and 14 bound to one 40 ns
period, and the tester changes it only between shift and capture. Lines 22
and 23 cover 94% of all excepted endpoints, because in ``shift`` the reset
pins drive the
reset trees through the bypass. Recovery to every asynchronous clear is then
bounded by one 40 ns period, and removal is not checked. This matches the
test procedure, in which the tester holds ``rst_n`` and ``presetn`` high
through every shift.

The ``capture`` mode reads the same ``crossings.sdc``. With ``scan_en``
held, lines 13 and 14 lose the scan enables of chain 15 and the test
enables of the two ``pclk`` gates and cover what they cover in ``func``,
less the flag of the core reset. Lines 22 and 23 cover the same endpoints
as in ``shift``. A reset capture releases ``rst_n`` or
``presetn`` at least one 40 ns period from any clock edge, so the bound of
one period holds recovery and the unchecked removal has that period to
spare.

Multicycle paths
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 28 34 6 6 6 6

   * - Lines of ``capture_memory.sdc``
     - Reason
     - Endpoints covered
     - ``func``
     - ``mbist``
     - ``shift``
     - ``capture``
   * - 13 and 14, ``set_multicycle_path -setup 2`` and ``-hold 1`` from
       ``u_cap_mem.u_macro``
     - The capture macro's clock-to-output at the slow corner (8.9 to
       9.3 ns) outlasts one period. The macro takes at most one access in
       any two consecutive cycles and its read register loads only at the
       second edge after the read, so setup is checked at that edge and hold
       at the launching edge.
     - ``u_cap_mem.rdata[63:0]``, the data inputs of the capture read
       register and nothing else
     - 64
     - 64
     - 0
     - 0

A multicycle inside one clock needs a proof. The testbench's model of the
2048x64 macro drives the inverse of the word read on ``A_DOUT`` from the read
edge to the next edge, and the true word only from then on, and fails every
run on an access at the edge after an access. The wrapper asserts the same
access rule. A design whose read register took the word one edge early
fails the bench (run record *Early read of the capture memory*).

Clock gating
============

The gate is ``acq_clock_gate``, a wrapper of ``sg13g2_slgcp_1`` whose test
enable is driven by ``scan_en``. The first level sits beside the clock root
at the die centre, one gate for each unit and lane, enabled by ``acq_seq``:
capture, replay, code generator, each lane, energy, grid update, detector and
BIST. The second level gates register banks, such as each group of eight
correlators, each NCO, the peak list, each register group of the register
file, the SRAM read registers (loaded only at the edge that takes the read
word) and the collars. A third level sits in every correlator. Its 8-bit low halves load in
every accumulating cycle, while the pending carries and the 9-bit high halves
are clocked only when a carry is pending, the next carry is nonzero or a
millisecond restarts, which is about 5% of the cycles. At least 90% of the
flops must sit behind a gate, and synthesis puts 99.3% behind one.

In idle only the root trunk, the sequencer, the register file's decode and
status, and the APB bridge are clocked. During a pass the lanes that the mask
or the last group leaves inactive stay gated.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 36 18 10 14

   * - Instances
     - Macro
     - Size (um)
     - Memory index
     - Use
   * - ``u_cap_mem``
     - ``RM_IHPSG13_1P_2048x64_c2_bm_bist``
     - 784.48 x 626.70
     - 0 to 3
     - burst
   * - ``u_scratch_mem``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - 4
     - energy sums
   * - ``u_grid_mem[0..11]``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 5 to 16
     - grids

The capture macro covers 0.492 mm2, the twelve 512x64 grids 1.801 mm2 and the
scratch 0.080 mm2, so the 14 macros take 2.373 mm2 (release 2.0: 17 macros,
2.481 mm2). Memory numbers 0 to 3 of ``MEM_ADDR`` all reach the capture macro,
memory m with word a at row 512 x m + a, and word w of a burst is row w.
Every macro sits in an ``acq_sram_2048x64``, ``acq_sram_512x64`` or
``acq_sram_512x32`` wrapper with its read register and collar. Every access is
a full word, so ``A_BM`` and ``A_BIST_BM`` are tied high, and ``A_DLY`` is
tied to 1. A unit requests an access at edge t, the macro performs it at edge
t+1, and a 512-word wrapper's read register holds the data after edge t+2.

The capture macro's clock-to-output at the slow corner is 8.9 to 9.3 ns,
above the 6.9823 ns period, and its datasheet gives a one-cycle access with
no minimum cycle time. It therefore takes at most one access, read or write,
in any two consecutive cycles, with ``A_MEN`` and ``A_BIST_MEN`` both low in
the cycle after an access, and its read register takes the data at edge t+3.
Capture writes one word in 512 cycles, the replay reads one in 16 and spaces
its first two reads, an indirect access is a single access, and the BIST
engine issues one operation every other cycle, so every owner keeps the rule.
The wrapper asserts it in simulation, and the testbench's model of the macro
fails on an access in the cycle after an access.

Each memory enable follows the access strobe, so a macro is enabled only in
the cycles in which it is accessed, and none is enabled in idle.

Access and clock lead
---------------------

The datasheet gives the macros a one-cycle data access and no minimum cycle
time, so a single-cycle macro's clock-to-output, with its clock slew and
``A_DOUT`` load at the slow corner and the 5% late derate, must end inside
the 6.9823 ns period. The Liberty's ``A_CLK`` to ``A_DOUT`` rise, the later
edge, gives these points at the slow corner.

.. list-table::
   :header-rows: 1

   * - Macro
     - 0.107 ns, 10 fF
     - 0.192 ns, 10 fF
     - 0.192 ns, 33.9 fF
     - 0.350 ns, 33.9 fF
   * - 512x64
     - 6.481 ns
     - 6.496 ns
     - 6.548 ns
     - 6.582 ns
   * - 512x32
     - 6.447 ns
     - 6.461 ns
     - 6.514 ns
     - 6.547 ns

The 13 single-cycle macros are held to a clock slew of at most 0.192 ns
and an ``A_DOUT`` load of at most 10 fF, under which the derated access is
at most 1.05 x 6.496 = 6.821 ns, 0.16 ns inside the period. The read
register is a ``sg13g2_sdfrbpq_1`` with about 0.32 ns of setup at the slow
corner, and the read data reach it over about 0.02 ns of wire. A macro
whose clock arrives at A and whose read registers' clock arrives at R, both
late, therefore needs

    A + 6.821 + 0.02 + 0.32 + 0.23 <= 6.9823 + R - 0.1 x b

where b is the late delay of the registers' own branch after the point that
it shares with the macro's, which the early derate shortens by 0.1 x b. The
lead R - A must be at least 0.41 ns plus 0.1 x b. The registers' own branch
holds their wrapper's read gate and the buffers under the point where the
macro taps the tree, b of 0.6 to 0.9 ns, so the lead must reach about
0.5 ns. The layout aims at 0.6 to 0.85 ns.
Above that the lead takes the time of the paths into the macro, which have
6.9823 - 0.23 - 0.85 - 0.45 = 5.45 ns from their registers to the pins
(``A_MEN`` has 0.45 ns of setup). ``make check-memory-access`` reads each
macro's derated access, clock slew and load from the routed timing and
fails above the period or the bounds, and the route check holds each lead
to the window.

The lead comes from the tree. A memory that the tree builder leaves short of
0.68 ns is moved up its own branch, one buffer or two inverters at a time,
and one that ends past 0.84 ns gets a delay buffer beside its clock pin. In
layout L77 the leads are 0.668 to 0.791 ns, the accesses 6.75 to 6.81 ns,
the clock slews 0.064 to 0.172 ns and the loads 4.5 to 7.7 fF. The capture
macro keeps its one access in two cycles, 13.96 ns against its 9.48 ns of
derated access.

Ownership
---------

The macros are single-port, and each is owned by exactly one unit at a time.
Units drive their request ports to zero whenever they do not access a macro,
and the top ORs the requests of all units, which is a multiplexer because the
sequencer never grants a macro twice.

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 16 16 16

   * - Memory
     - Capture
     - Pass or job
     - Clear
     - Sweep
     - Idle
   * - capture
     - ``acq_capture`` writes
     - ``acq_replay`` reads
     -
     -
     - indirect access
   * - scratch
     -
     - ``acq_energy``, then ``acq_gridupd``
     -
     -
     - indirect access
   * - grid s
     -
     - ``acq_gridupd`` (slot s)
     - ``acq_gridupd`` (all)
     - ``acq_detector`` (enabled)
     - indirect access

During BIST ``acq_mbist`` owns all 14 macros through their BIST ports. The
register file reaches a macro only when no operation runs. While any
operation runs, every command but ABORT and every indirect access is refused
with an error and no effect, so no request ever has to wait for a macro.

BIST and ``A_BIST_EN``
----------------------

BIST starts only when the engine is idle. Each collar switches
``A_BIST_EN`` only in a cycle in which both memory enables were low at the
edge before, and it holds them low at the edge after. This holds for the
capture macro too, whose first BIST access follows the switch by six cycles.
BIST overwrites every macro, so a loaded burst is lost.

Floorplan
=========

Die and utilization
-------------------

The die is a 3:2 rectangle, wide east to west. Releases 2.0 and 3.0 are
derivatives on smaller slots, so their cores are sized for 70% utilization,
against 62% for releases 1.0 to 1.2. Utilization is counted as the
standard-cell area of the scan-inserted netlist, plus the spare cells, plus
the macro area, over the core area. Synthesis buffers are left out of the
count because layout removes them, and every flop counts with the area of
its scan twin. A margin of five rows (18.90 um) is kept round the core for
the supply ring, which takes 16.5 um, and the pin wiring.

The floorplan script solves the 3:2 die for the core that the count needs
and rounds the core up to whole sites and rows. The outline that it gave is
fixed in the layout settings, and the placement check holds the layout to it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Release 3.0
     - Release 2.0
     - Releases 1.0 to 1.2
   * - cells without synthesis buffers
     - 1.448 mm2
     - 1.468 mm2
     - 1.456 mm2
   * - scan increment
     - 0.251 mm2 (17,287 flops)
     - 0.255 mm2 (17,571 flops)
     - 0.255 mm2 (17,569 flops)
   * - spare cells, with their ties and diodes
     - 0.026 mm2 (100 clusters)
     - 0.026 mm2 (100 clusters)
     - not counted
   * - memories
     - 2.373 mm2
     - 2.481 mm2
     - 2.481 mm2
   * - target utilization
     - 70%
     - 70%
     - 62%
   * - core
     - 2972.64 x 1969.38 um
     - 3018.24 x 1999.62 um
     - 3194.88 x 2120.58 um
   * - die
     - 3010.44 x 2007.18 um, 6.042 mm2
     - 3056.04 x 2037.42 um, 6.226 mm2
     - 3232.68 x 2158.38 um, 6.977 mm2
   * - utilization of the netlist at the floorplan
     - 70.0%
     - 70.1%
     - 62.1%
   * - utilization once placed
     - 72.2%
     - 72.4%
     - 64.0%

The die of release 3.0 must stay within 6.115 mm2 and has 0.073 mm2 to
spare. The floorplan step stops above 72%, because placement adds about 4.5
points of repair, clock and hold cells, and a netlist at 72% would then
reach the 77% that the placement check allows.

Macros
------

All macros stand in R90 or R270, which makes a 512x64 macro 191.34 um wide
and the 2048x64 capture macro 626.70 um wide, both 784.48 um tall. They sit
in two tiers, flush with the north and south core edges. The grid macros
stand in column pairs whose pin edges face a common vertical channel, which
holds the read, transport and phase registers, the address registers, the
phase generators and the collars. The two tiers take 2 x 784.48 = 1,568.96 um
of the 1,969.38 um core height and leave 400.42 um between them. With a
10 um halo on each tier, 380.42 um of that middle band is placeable. The band
carries the data flow from west to east.

The floorplan script derives every position from the macros' LEF sizes, the
channel widths and the core, as the table shows. Each macro has a halo of
5 um on its pin side, 10 um on its back and towards the middle band, and none
on the core edge.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Region
     - Width (um)
     - Contents
   * - capture block
     - 626.70 + 120 = 746.70, from the west core edge
     - ``u_cap_mem`` in the north tier with its pins east, a 120 um channel
       in front of them with its read register and collar, the front-end
       port and capture logic in the middle band
   * - array
     - 537.42 in the north tier, what the core leaves between the two
       blocks and their 10 um halos, and the south tier's west end
     - the lanes, tap line, replay and energy unit, ``u_scratch_mem`` in
       the south-west corner with its pins east
   * - grid pairs
     - 6 x 191.34 + 140 + 200 + 140 + 2 x 20 = 1,668.04, to the east core
       edge
     - three pairs of ``u_grid_mem`` in each tier (0 to 5 north, 6 to 11
       south), the registers, phase generators and collars in the channels,
       then the adder tree, peak list and APB bridge in the middle band

The grid block stands against the east edge, and the array takes what is
left. Each channel carries the interfaces of two memories to the middle
band, so its width is set by routing, not by the cells in it. In 1.x the
channels were kept free of logic during global placement. On the smaller
cores of 2.0 and 3.0 that left the array and the grid block's middle band
too full, so global placement may fill each channel to a quarter of its
area. The middle grid pair's channel is 60 um wider than the outer ones,
because the read data and the phase generators of all twelve grids meet at
its mouths. Every net between a channel and the middle band crosses the
channel's mouth on Metal2 or Metal4, which the memories block, so the
middle channel takes logic only to 12% of its area. Filled to a quarter it
brought 590 nets to a mouth of about 600 free vertical tracks (layout L61). The capture macro fills the north tier's west end, and the
scratch stands in the corner that this leaves free in the south tier, so
that the array's east end is open in both tiers to the logic that the grid
block's middle band sheds.

The capture macro's read register takes its data at the second edge after
the read, so the macro needs no clock lead for its reads. Its inputs need
0.85 ns of hold on the address and controls and 1.05 ns on the data at the
slow corner, so it keeps 0.5 to 1.0 ns of lead (0.719 ns in layout L77),
against 0.6 to 0.85 ns for the other macros, and the delay cells that its
inputs still need stand in its channel. The channel's 0.086 mm2 of free
area holds 0.020 mm2 of cells in L67, so the delay cells (about 50, under
0.001 mm2) take under one point of it.

Region budget
~~~~~~~~~~~~~

Before the first layout of 3.0, the cells that layout L43 of release 2.0
placed in each region were set against that region's free area in the new
core, with the capture macro in the north tier and the scratch and grid
pairs as in 2.0. The array and the capture block's middle band had room
(66% and 47%), while the grid block's middle band would have placed at 73%
and ended at 79%. Global placement sheds the excess into the array, and the
arrangement keeps the array's east end open in both tiers for it. The table
gives the free area of each region in 3.0 (the core less the macros and
their halos), the cells placed there and the density, at placement and in
the final layout, from layout L67, the layout of release 3.0. The array
includes the south tier's west end. Every region stays under 70% once
placed, and the grid block's middle band ends at 72.7%. Release 4.0 keeps
this floorplan, since its timing record called for no change to it.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Region
     - Free area, mm2
     - Placed cells, mm2
     - Placed density
     - Final density
   * - array
     - 1.582
     - 1.056
     - 66.7%
     - 69.7%
   * - grid block, middle band
     - 0.642
     - 0.434
     - 67.6%
     - 72.7%
   * - capture block, middle band
     - 0.292
     - 0.190
     - 65.2%
     - 67.4%
   * - grid channels and back gaps
     - 0.659
     - 0.154
     - 23.3%
     - 25.3%
   * - capture channel
     - 0.086
     - 0.019
     - 22.1%
     - 23.2%
   * - whole core
     - 3.262
     - 1.853
     - 56.8%
     - 59.9%

The arrangements that were compared, each at the flow's global route after
the clock tree and its repair, are recorded in *Layouts 29 to 38* for 2.0
and *Layouts 47 to 68* for 3.0 in ``runs/``.

Every net that spans a region (tap line, wiped samples, readout, grid data) is
driven by a register at each end of its span and has the whole cycle.

Pins and clock entry
--------------------

The front-end port and ``clk`` are on the west edge, APB, ``pclk``,
``presetn`` and ``irq`` on the east edge in the middle band, and the test and
BIST pins on the south edge between the scratch and the grid pairs, centred
at the same fraction of the width (0.3143) as in release 2.0. The clock
enters at the middle of the west edge, and its trunk runs to the die centre,
where the first-level gates sit. The pin order and positions are given in
*WARMINSTER-ACQ integration*, section Pins.

The chip balances its clock to the block's insertion, and OCV on the
insertion costs more at the shorter period, so release 4.0 aims to keep
the insertion at the registers at release 3.0's, 2.07 ns mean and 2.23 ns
at the latest register at the slow corner, as the hand-off views give it.
Layout L77 reaches 2.187 ns mean and 2.384 ns at the latest register (a
read register of the peak list), which misses that aim. The tree builder
balances every register to the latest branch of its tree, and in L77 the
second-level gates across the die receive the clock at 1.6 to 2.0 ns, 0.11
ns later on average than in L67. A tree built without regard to the data
paths came out at 2.48 ns mean, a skew bound changed nothing, and a
non-default rule on every level of the tree gained 7 ps and raised the
global router's overflow to 90 tracks (*Layouts 72 to 78* in ``runs/``).
The miss is listed in the README.

Routing and power grid
----------------------

Signals route on Metal2 to Metal5. TopMetal2 belongs to the chip. The power
grid uses Metal5 and TopMetal1, with Metal5 straps over the SRAMs to reach
their Metal4 supply pins, and a Metal5 and TopMetal1 ring in the core margin.
VDD and VSS each enter on TopMetal1 pins at five taps, at 1/6, 1/2 and 5/6 of
the width on the north edge and at 1/4 and 3/4 on the south edge, where the
chip's TopMetal2 ring crosses. Their positions on the die are given in
*WARMINSTER-ACQ integration*, section Supply.

Timing budgets
==============

Ports
-----

Port budgets count from the mean clock arrival at the port registers, and the
clock tree keeps every port register within 300 ps of that mean. Clock
insertion therefore cancels out of the budget.

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 40

   * - Edge
     - External delay
     - Modes
     - Left inside, at 230 ps uncertainty
   * - west
     - 4.96 ns in and out (71% of the period)
     - ``func``, ``mbist``
     - 6.9823 - 4.96 - 0.23 = 1.79 ns
   * - east
     - 45% of the ``pclk`` period (14.06 ns)
     - every mode
     - 31.25 - 14.06 - 0.23 = 16.96 ns
   * - south
     - 40% of the capturing clock's period (2.79 ns on ``clk``, 16 ns in
       ``shift`` and ``capture``)
     - every mode
     - 6.9823 - 2.79 - 0.23 = 3.96 ns on ``clk``

The front end launches late from the synthesizer's clock branch, and that
lateness is a delay, not a share of the period, so the west budget stays
4.96 ns at 143.22 MHz (65% of the period at 130.944 MHz). The budget of
1.79 ns covers the clock-to-output, the skew from the mean
and the pin route, and nothing more. Every west input is therefore registered
in the first flop it meets, every west output leaves a register, and these
registers are placed at the pins. The east outputs (``apb_prdata``,
``apb_pready``, ``apb_pslverr`` and ``irq``) also come from ``pclk``
registers.

SRAM read path
--------------

At the slow corner the 512-word macros' clock-to-output is 6.42 to 6.56 ns,
and with the 5% derate up to 6.82 ns under the slew and load bounds (see
`Access and clock lead`_). With 230 ps of uncertainty and the read
register's setup that leaves no time for logic at 6.9823 ns. Read data
therefore go straight into read registers beside the pins, with no logic in
front, and the clock pins of the grid and scratch macros lead their read
registers by 0.6 to 0.85 ns, which moves that much time from the paths
into the macro to the read path.

The capture macro's clock-to-output is 8.9 to 9.3 ns at the slow corner
(9.44 ns with its load on the synthesized netlist), so its read register
loads at the second edge after the read, under a multicycle of two periods
(see `Timing exceptions`_). Its read path then has about 5.4 ns to spare and
needs no clock lead.

SRAM hold
---------

Input hold at the fast corner is 0.34 to 0.41 ns. At the slow corner it is
0.85 ns on address and control and 1.05 ns on data. A register at the pins
with about 0.4 ns of clock-to-output and a macro clock 0.6 to 0.85 ns early
meets the fast corner's hold with margin. At the slow corner, where the
hold is 0.85 to 1.05 ns, the lead covers most inputs, and those that still
fall short get delay cells. The capture macro needs no lead for its reads, so
its lead is set near 0.8 ns for its input hold, and fewer of its inputs
need a delay cell. Hold is closed at both corners in every mode, with a
repair margin of 0.145 ns on the routed design.

Power and IR drop
=================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Limit
   * - full-lane pass
     - standard-cell energy at most 500.2 pJ a cycle (71.64 mW at
       143.22 MHz), 5% over release 3.0's 476.4 pJ
   * - detector sweep
     - standard-cell energy at most 279.5 pJ a cycle (40.03 mW), 5% over
       release 3.0's 266.2 pJ
   * - idle (burst loaded, waiting for a command, APB polling)
     - standard-cell power at most 15% of full load
   * - partial load (floor(``LANES`` / 3) lanes and at least one, so one
       lane of three)
     - at most 45% of full load
   * - memory enables
     - no SRAM enabled in idle, each SRAM enabled only in the cycles that
       access it
   * - clock gating
     - at least 90% of flops behind a gate
   * - static IR drop
     - 2% per rail at 1.25 times the heavier workload
   * - detector latency
     - at most 6 cycles from address register to peak list

Full load is a full-lane pass. Every power figure is split into standard
cells and macros, and the energy, idle and partial targets are on standard
cells alone. Dynamic power rises with the clock, so the pass and the sweep
are held to their energy a cycle, which does not. Static drop is linear in
current, so 2% at 1.25 times the heavier workload is 2 / 1.25 = 1.6% at
that workload's own power, cells and macros together. The heavier is the
sweep, in which the twelve grid macros read every cycle at about 68 pJ a
read, some 118 mW at 143.22 MHz.

The power of each window comes from the testbench's ``workload`` run on the
RTL at the design's period of 6.9823 ns. The toggles of each window are
mapped onto the routed netlist, and the timer turns them into power at the
typical corner with the extracted parasitics, so the rates are those of
143.22 MHz. The macros' power counts the accesses in the trace of their
enables, each at the energy that the Liberty gives for one clock edge in
that enable state, and their leakage (``make power-windows``).

Sizing
======

``LANES`` is set to the value nearest 105,000 cells whose outline at 62%
utilization stays within 7 mm2 and whose full-lane pass stays within 40,000
cycles. Every value from 3 to 6 meets the cycle limit, because
33,989 + 544 x 6 = 37,253 (see `Pass timing`_), so the area decides.

The first synthesis took each lane count from 3 to 6 at the slow corner
against the functional constraints. The table gives the flat netlists, with
the standard-cell area before scan and with 15 um2 added for each flop, which
is what a scan flop costs over a plain one. The ceiling is the 1.859 mm2 of
`Die and utilization`_.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Flops
     - Cells, mm2
     - With scan, mm2
     - Against the ceiling, mm2
   * - 6
     - 134,344
     - 26,200
     - 2.346
     - 2.739
     - 0.88 over
   * - 5
     - 117,381
     - 23,199
     - 2.064
     - 2.412
     - 0.55 over
   * - 4
     - 99,495
     - 20,198
     - 1.767
     - 2.070
     - 0.21 over
   * - 3
     - 81,838
     - 17,197
     - 1.478
     - 1.736
     - 0.12 under

The first synthesis set ``LANES`` to 3 because it is the only count whose
cells fit the ceiling. Four lanes come nearest 105,000 cells but exceed the
ceiling by 0.21 mm2. A lane costs about 17,500 cells and 0.29 mm2 before
scan, and the rest of the design about 30,000 cells and 0.63 mm2. A
correlator takes about 4,500 um2 before scan, because its 17-bit accumulators
are held as a split sum with a pending carry to meet the clock at the slow
corner.

With 3 lanes there are 12 Doppler groups, a satellite job runs 384 passes,
and the partial load is one lane of three. The outline of the current netlist
is given in `Die and utilization`_.

RTL freeze
==========

The RTL is frozen at commit 95ffa8e. The frozen outline is the one given
under Die and utilization: a core of 3194.88 x 2120.58 um in a die of
3232.68 x 2158.38 um (6.977 mm2), sized for 62% utilization of the
scan-inserted cell area plus the macro area, which placement raises to 64.0%.
A later change to the RTL needs a reason from a sign-off report, a review
finding, a failing test or a power breakdown, and its commit message gives
that reason.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Commit
     - Change
     - Reason
   * - c929cd1
     - each correlator's high halves behind a clock gate that opens for a
       pending carry or a restart
     - full-lane pass of layout L18, registers: 14.5 mW in the high halves,
       which change in 1% of the cycles (*Power of the full-lane pass* in
       ``runs/``)
   * - 9963641
     - the pending carries behind the same gate, which also opens for a
       nonzero next carry
     - full-lane pass of layout L19, registers: 4.1 mW in the carries, which
       change in under 2% of the cycles

Neither change moves a result, a cycle count or a port, so the outline and
the testbench stay as they were frozen.

Release 1.2 added ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 7, an interrupt on a
clamp, as a metal-only ECO on the layout of release 1.1, with the frozen RTL
left as it was. Release 2.0 is laid out again on all layers, so the change
now stands in the RTL, the reference model and the testbench, and the
interface keeps bit 7 as release 1.2 specified it.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Commit
     - Change
     - Reason
   * - b6748cb
     - ``IRQ_STATUS`` bit 7 set by the clamp pulses that set STATUS
       ``SCRATCH_SAT`` and ``GRID_SAT``, ``IRQ_ENABLE`` bit 7, both read
       back, and bit 7 in ``irq``
     - release 1.2's ECO, now in the RTL: a clamp in the first passes of a
       JOB is seen only at its end, after the job's 6.60 mJ are spent, and
       the interrupt lets the MCU abort at once and recapture at a lower
       gain

The outline of 2.0 is the one given under `Die and utilization`_, fixed
after that change.

Release 3.0 keeps the function, the register map, the pins, the clocks and
the modes, and stores the burst in one 2048x64 macro in place of four
512x64 macros. The testbench files that the macro touches changed with it
(its model with the access rule, the address width of the pin checks, the
BIST length and the count of macros at the end of each run).

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Commit
     - Change
     - Reason
   * - e4ad9a1
     - ``u_cap_mem`` (``RM_IHPSG13_1P_2048x64_c2_bm_bist``) in place of
       ``u_cap_mem_0`` to ``u_cap_mem_3``, with one access in two cycles and
       the read register at the second edge after the read; the replay
       spaces its first two reads, an indirect access waits one cycle more,
       and the BIST runs over 2,048 rows at one operation every other cycle
       with the 512-word collars idle above row 511
     - the cost-down tag chip wants fewer macros and a smaller slot (0.492
       against 0.600 mm2 of capture macros), and the macro's slow
       clock-to-output of 8.9 to 9.3 ns outlasts the period

Release 4.0 changes no RTL. The timing of layout L67 at 6.9823 ns (*Timing
of layout L67 at 143.22 MHz* in ``runs/``) failed in two classes: the
single-cycle memory reads, which have no logic and are fixed by the clock
lead, and the register read multiplexer behind the bridge, 41 ps short at a
depth of 13, which placement and sizing close. Every other class kept
0.15 ns or more, so no register stage is needed, and every cycle count,
port and result stays 3.1's. The front end's one sample in 35 cycles is
shown by the sample spacing bench (``tests/sample_spacing``), which
captures bursts at fixed and drifting spacing and compares every stored
word with the model.

Verification
============

The self-checking testbench is written from this specification and
*WARMINSTER-ACQ interface* and checks every result against the reference
model. It drives the front end and the APB port as the chip does, and runs
with random start states and on the netlists as well as the RTL. Every
simulation checks the access rules of *WARMINSTER-ACQ interface*, section
Memory macro pins, at the pins of every macro.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - ``workload``
     - capture, idle window with APB polling, full-lane pass, partial pass,
       sweep over grids loaded through indirect writes
   * - ``reset_clk``
     - ``rst_n`` alone and together with ``presetn``, in mid-traffic and in
       each cycle of a bridge transfer, at the minimum length, with an access
       in the first cycle after release
   * - ``reset_apb``
     - ``presetn`` alone, in the same cases
   * - ``reset_mem``
     - ``rst_n`` during an indirect write, followed by a read-back of every
       word
   * - ``refusals``
     - every refused command, configuration write and indirect access in each
       operation (a grid clear started again after every two attempts),
       out-of-range values, ABORT in each operation
   * - ``bist``
     - BIST when idle, during a sweep, in the same cycle as an APB command and
       during an indirect access
   * - ``last_group``
     - a partly empty last Doppler group after a strong signal in the group
       before
   * - ``full_scale``
     - a full-scale signal at a known phase and bin, scratch and grid
       saturation
   * - ``detector``
     - sweeps with ties, with every satellite disabled, and with phases near
       the modulus
   * - ``job_agc``
     - a satellite job, and a capture with the AGC running, against the model
   * - ``bist_fail``
     - BIST with a stuck data bit in one 512x64 macro and with a stuck
       address bit in the 512x32 macro, each of which must raise
       ``mbist_fail`` with ``mbist_done``, then BIST without a fault
   * - ``clamp_irq``
     - release 1.2 only, in the ECO's patched testbench: ``IRQ_STATUS`` bit 7
       set by each clamp source, cleared by a write of 1 and kept by a write
       of 0, a clamp in the cycle of a clearing write, the enable into
       ``irq`` with its rise and fall, each reset alone, and a JOB that the
       MCU aborts on the clamp interrupt

In the ECO's testbench the 1.1 runs also expect bit 7 wherever the model
says that a pass clamped, and the reset checks cover bit 7.

The ``workload`` run prints the cycle counts of the full-lane pass, the
partial pass and the sweep (``FIGURE pass_cycles N``, ``partial_cycles`` and
``sweep_cycles``), and the start and end time of each window (idle,
full-lane pass, partial pass and sweep) for the power scripts. The partial
pass enables one lane. The sweep's grids are loaded through the register
interface so that the window holds only the sweep.

Every run passes at 143.22 MHz on the RTL and on both netlists. The bench
covers at least 90% of the RTL's lines and branches, and catches at least
85% of the sign-off command's mutants and 70% of those in control logic.
Both are measured at 143.22 MHz on every landing and at sign-off, and at
130.944 MHz at sign-off (``make function-grade``).

Memory BIST must pass in simulation on the final netlist. A short four-state
simulation checks that no control output is unknown after reset, and a scan
shift simulation passes a pattern through every chain.

Two benches of the project stand beside the locked one. The capture BIST
bench (``tests/bist_capture``) runs the BIST through its pins with a data
bit of the capture macro stuck at 1, then with its ``A_ADDR[10]`` stuck at
0, then without a fault, and expects ``mbist_fail`` in the first two only,
on the RTL in ``make ci`` and on the final netlist in ``make signoff``. The
early-read case (``make early-read-bad``) runs the locked ``full_scale``
run on a copy of the RTL whose capture read register loads one edge early,
and expects it to fail (run record *Early read of the capture memory*).
The sample spacing bench (``tests/sample_spacing``) captures a 2 ms burst
with ``fe_valid`` high in one cycle of every 35, then a 1 ms burst with
spacings of 34 to 36 cycles drawn at random, and random samples in every
other cycle, and compares every stored word and the gain trace with the
model. It runs on the RTL in ``make ci``, and ``make sample-spacing-bad``
expects it to fail on a capture that takes the sample one cycle late.

Stuck-at test
=============

The block is tested for stuck-at faults through its 16 scan chains. Each
pattern loads every chain, applies one capture with ``scan_en`` low and
unloads the result while the next pattern loads. The patterns, their test
protocol and the coverage report are built from the final netlist by the
project's own generator (``atpg/``, ``make patterns``) and written in STIL
(IEEE 1450) beside the hand-off views. *WARMINSTER-ACQ integration*, section
Scan test, gives the pattern set and its tester time.

Protocol
--------

Every cycle is 40 ns. Inputs change at 0 ns, outputs are strobed at 15 ns,
and a clock pulse is high from 20 to 30 ns. ``test_mode`` stays high
throughout.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Procedure
     - Cycles
     - Pins
   * - ``load_unload``
     - 1,146
     - ``scan_en`` 1, ``rst_n`` and ``presetn`` high, functional inputs 0,
       both clocks pulse in every cycle. A chain shorter than 1,146 takes its
       load in the last cycles and gives its unload in the first ones.
   * - ``capture_clk``
     - 2
     - ``scan_en`` 0, ``scan_in`` 0. The functional inputs are applied and
       the functional outputs strobed in the first cycle, with no pulse.
       ``clk`` pulses once in the second cycle.
   * - ``capture_pclk``
     - 2
     - as ``capture_clk``, with one ``pclk`` pulse
   * - ``reset_rst_n``
     - 3
     - ``scan_en`` 0, clocks stopped. The inputs are applied in the first
       cycle, ``rst_n`` is low for the second and high again in the third.
   * - ``reset_presetn``
     - 3
     - as ``reset_rst_n``, with ``presetn``

A capture pulses ``clk`` or ``pclk``, never both, because the paths between
the two clocks have no hold check in any mode. The flops of the other clock
hold their load. A reset edge is at least 60 ns from any clock edge, since
recovery is bounded to one 40 ns period and removal is not checked. A chain
test (0011 repeated, shifted in and out with no capture) comes first.

Test model
----------

The generator reads the final netlist and the layout's chain order, and
takes every cell's function from the kit's slow Liberty at run time. It
traces each chain from ``scan_in[i]`` to ``scan_out[i]`` through the
buffers and inverter pairs of the shift path, and stops unless the order
equals the layout's ``3_scan_chains.txt``.

* A flop takes its scan input or its data input by its scan enable, and an
  asserted reset clears it. A clock gate (``sg13g2_slgcp_1``) passes the
  pulse where ``GATE`` or ``SCE`` is 1 before the pulse, so in a capture a
  gated flop loads only where its functional enable is 1.
* ``test_mode`` holds both enables of every macro low, so every ``A_DOUT``
  bit is unknown in a capture and the macros' inputs are not observed.
* The 17 synchronizer flops are not scanned. Their state after a shift is
  derived from their inputs with the chains unknown. The nine flops of the
  three reset synchronizers take a constant, and the two of the reset flag's
  synchronizer take ``mem_block``, which is 0 under ``test_mode``, so 11 are
  known. The six flops of the request, acknowledge and interrupt
  synchronizers follow chained flops and are unknown. A fault that can
  change a known synchronizer's state makes it unknown.
* The 100 spare clusters, their tie cells included, are unused, found by
  their ``spare_*`` names.
* A fault that holds a chained flop's output, or a net of its shift path, at
  a constant is seen only in that flop's own unloaded bit, since every bit
  behind it shifts through the stuck net. A fault that holds a reset pin low
  is seen only in the flops that it clears.

Fault classes
-------------

The fault list holds a stuck-at 0 and a stuck-at 1 on every input and
output pin of every logic cell, 758,176 in L77 (751,774 in L67), collapsed
by equivalence (a gate input at its controlling value with the output it
forces, and a net with one load with that load) to 550,671 faults. Every fault ends in one
class.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Class
     - Meaning
   * - DT
     - detected by a pattern, found by fault simulation of the final set
   * - DI
     - detected by the chain test: the clock pins of chained flops and clock
       gates and the clock tree that drives them, the scan inputs and every
       net that loads only the shift path, and the scan enables and the
       ``scan_en`` tree stuck at the value that stops the shift. A scan
       enable stuck at the shifting value is not DI, since the chain test
       holds ``scan_en`` at 1, and is targeted like any other fault.
   * - UU
     - unused: spare cells and pins that reach no observed pin
   * - TI
     - tied, for the polarity that a tie cell holds only
   * - BL
     - blocked by a tied value
   * - RE
     - redundant: no test exists even with ``test_mode``, ``scan_en``,
       ``rst_n`` and ``presetn`` free, every ``A_DOUT`` bit and
       synchronizer free, every flop's next state, every macro input and
       every output observed
   * - AU
     - untestable only under the protocol, with the constraint that blocks
       it named: behind a macro (its inputs unobserved, or its outputs
       unknown), ``test_mode``, a held reset, an unknown synchronizer, or
       several together
   * - ND
     - undecided, where the search gave up at its conflict limit

Test coverage is (DT + DI) / (all - UU - TI - BL - RE), and AU and ND count
against it. Fault coverage is (DT + DI) / all. The test coverage must be at
least 95% and the undecided faults at most 0.1% of all. The report gives the
ceiling that AU leaves, the faults behind the macros with the gain that
observing the macros' inputs in test mode would bring, the coverage by
top-level unit, and the coverage of the same patterns with the functional
inputs held at 0 and the outputs unobserved.

Generation
----------

Random patterns are graded 64 at a time by a parallel-pattern fault
simulator in three-valued logic, and a pattern is kept only where it is the
first to detect a fault. Each fault left is then searched by a SAT solver on
its cone: the good circuit behind every observed point that the fault can
reach, and a faulty copy of the cone, both in three-valued logic, so that a
test found holds with every unknown at either value. The test cubes are
merged into open patterns where they agree, their free bits filled at
random, and every pattern is fault-simulated with fault dropping. A fault
with no test under the protocol is searched again without it (class RE or
AU), and then with one constraint lifted at a time to name its cause. The
set is compacted by simulating it in reverse order and dropping patterns
that detect nothing new, and the final set is simulated once more to give
each DT fault its first pattern and each pattern its responses. A fixed seed
makes a run repeat exactly.

Proof
-----

The patterns are simulated on the final netlist with the kit's cell models,
comparing every bit that the generator expects known. An unknown where a
value is expected is a mismatch. The chain test and the first 16 patterns
run with the full serial shift through all 16 chains, and so does the first
pattern of each procedure that those 16 do not call.

Every pattern also runs with a load through the scan inputs. A copy of the
netlist puts a multiplexer before each chained flop's scan input, which
gives the flop its bit during the load and the layout's net otherwise. The
clocks pulse three times with ``scan_en`` high, as the last cycles of a
shift do, which also settles the gate latches. Each flop's unload is read
where the shift takes it, at the next flop's scan input or at ``scan_out``,
so a fault on its output or on its shift path shows in its own bit. Both
runs must compare the same bits with the same result on the patterns that
the serial run takes.

A force on a flop's output would not load it, since the kit's model keeps
the state inside a primitive. A force on its scan input does, but the
simulator joins a port to the net outside it, so the force also holds the
output of the flop before, and every forced net slows each simulated cycle.
The multiplexers act at the pin alone and run far faster, and a run with
the forces gives the same result.

Copies of the netlist, each with one fault that the generator reports
detected, are drawn by a fixed seed across units and frames. The draw holds
at least three scan enables stuck at 1 (a flop's or clock gate's ``SCE`` or
the ``scan_en`` tree), three faults first detected by a reset capture, three
by a ``pclk`` capture, and three on each of the flops' ``D`` and
``RESET_B`` and the clock gates' ``GATE``. Each copy must fail the load
through the scan inputs no later than the pattern that the fault list
gives.

A drawn RE fault is shown redundant by the equivalence of its faulty copy
with the netlist. Both are cut at every flop, whose output becomes a free
input and whose next state is compared, with each clock gate taken as the
enable of the flops behind it and the macros as boxes, so the comparison
holds the definition of RE above. One drawn DT fault must come out
different.
