========================
WARMINSTER-ACQ interface
========================

WARMINSTER-ACQ has three groups of ports. The front-end sample port is on the
west edge, the APB3 slave and the interrupt are on the east edge, and the test
and memory BIST pins are on the south edge. This document gives what you see
at these ports and in the registers. The arithmetic of every result is defined
in *WARMINSTER-ACQ specification*, section Arithmetic, and the names
``LANES`` and ``NUM_GROUPS`` are the parameters given there.

Ports
=====

Budgets are external delays, counted from the mean clock arrival at the port
registers.

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 7 10 19 35

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - west
     -
     - 6.9823 ns period
     - core clock, 143.22 MHz (release 4.0; 130.944 MHz in 1.0 to 3.1)
   * - ``rst_n``
     - in
     - 1
     - west
     - async
     - low for 125 ns at least
     - reset of the ``clk`` domain, active low
   * - ``fe_valid``
     - in
     - 1
     - west
     - ``clk``
     - 4.96 ns in
     - sample strobe, may be high in any cycle
   * - ``fe_i``
     - in
     - 2
     - west
     - ``clk``
     - 4.96 ns in
     - I sample, [1] sign (1 = negative), [0] magnitude (1 = 3, 0 = 1)
   * - ``fe_q``
     - in
     - 2
     - west
     - ``clk``
     - 4.96 ns in
     - Q sample, coded as ``fe_i``
   * - ``fe_agc_gain``
     - out
     - 6
     - west
     - ``clk``
     - 4.96 ns out
     - AGC gain, from a register at the pin
   * - ``fe_capture_en``
     - out
     - 1
     - west
     - ``clk``
     - 4.96 ns out
     - high while a capture takes samples, from a register at the pin
   * - ``pclk``
     - in
     - 1
     - east
     -
     - 31.25 ns period or longer
     - APB clock, up to 32 MHz, asynchronous to ``clk``, with each reset
       held for at least 4 of its periods
   * - ``presetn``
     - in
     - 1
     - east
     - async
     - low for 125 ns at least
     - reset of the ``pclk`` domain, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - east
     - ``pclk``
     - 14.06 ns in (45%)
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - east
     - ``pclk``
     - 14.06 ns in
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - east
     - ``pclk``
     - 14.06 ns in
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - east
     - ``pclk``
     - 14.06 ns out
     - read data, from ``pclk`` registers
   * - ``apb_pready``
     - out
     - 1
     - east
     - ``pclk``
     - 14.06 ns out
     - transfer complete, from a ``pclk`` register
   * - ``apb_pslverr``
     - out
     - 1
     - east
     - ``pclk``
     - 14.06 ns out
     - transfer refused, from a ``pclk`` register
   * - ``irq``
     - out
     - 1
     - east
     - ``pclk``
     - 14.06 ns out
     - interrupt, active high, from a ``pclk`` register
   * - ``test_mode``
     - in
     - 1
     - south
     - static
     - 40% of the period
     - 1 in scan shift and scan capture. Bypasses the reset synchronizers
       and holds every memory enable low.
   * - ``scan_en``
     - in
     - 1
     - south
     - static
     - 40% of the period
     - test enable of every clock gate, shift enable of the scan flops
   * - ``scan_in``
     - in
     - 16
     - south
     - ``clk``, [15] ``pclk``
     - 40% (16 ns in ``shift``)
     - scan chain inputs, chains 0 to 14 on ``clk``, chain 15 on ``pclk``
   * - ``scan_out``
     - out
     - 16
     - south
     - ``clk``, [15] ``pclk``
     - 40% (16 ns in ``shift``)
     - scan chain outputs, each driven by the last flop of its chain, also
       in functional use
   * - ``mbist_start``
     - in
     - 1
     - south
     - ``clk``
     - 2.79 ns in (40%)
     - memory BIST request, registered at the pin
   * - ``mbist_done``
     - out
     - 1
     - south
     - ``clk``
     - 2.79 ns out
     - BIST finished or request refused, from a register
   * - ``mbist_fail``
     - out
     - 1
     - south
     - ``clk``
     - 2.79 ns out
     - BIST found a fault or request refused, from a register

The west budgets apply in the ``func`` and ``mbist`` modes, the east and south
budgets in every mode. Every west input is registered in the first flop it
meets.

Front-end port
==============

A capture takes the samples that the front end presents with ``fe_valid`` = 1
while ``fe_capture_en`` is high, in order, until N = burst_ms x 4,092 have
been taken. ``fe_capture_en`` rises in the third cycle after the one in which
the CAPTURE command is executed, and it is low again no later than the third
cycle after the one in which the N-th sample is presented. Samples presented
in between are ignored, as is every sample presented while no capture runs or
while ``rst_n`` is in effect. The first sample taken is the first one presented in a cycle in which
``fe_capture_en`` is high, so a sample presented in the cycle just before it
rises is never taken. ``fe_valid`` may be high in any cycle, so the spacing
of the samples is free. At 143.22 MHz the front end delivers one sample in
35 cycles.

``fe_agc_gain`` follows the gain register within one cycle. The gain changes
when you write ``CAPTURE_CFG``, which loads its gain field, and at the end of
each full AGC window of a capture with ``agc_enable`` set, in the third cycle
after the one in which the window's last sample is presented. It resets to
32.

APB transfers
=============

The slave follows APB3. It starts a transfer on ``apb_psel`` alone, so a
transfer whose setup phase fell while the slave was in reset is still served.
It takes the address, direction and write data while ``apb_psel`` is high,
and you must hold them stable until the transfer ends, as APB3 requires.

Every transfer crosses into the ``clk`` domain and back, so it has wait states
with ``apb_pready`` low. A transfer that finds the bridge idle has 4 wait
states in simulation. A ``MEM_CMD`` transfer has 5, because the indirect
access takes 4 more ``clk`` cycles than a register access. A transfer whose
setup phase directly follows the previous transfer has 2 more, for the
handshake to return to idle, and one whose setup phase follows it after
exactly one idle cycle has 1 more (5, and 6 for ``MEM_CMD``). These figures
are for ``pclk`` at 32 MHz, and a slower ``pclk`` gives as many wait states or
fewer. In silicon each crossing of the request or the acknowledge can take one
cycle more than in simulation, so allow up to 2 more wait states than these,
and 2 more again after a directly following transfer. Outside a reset, every
transfer ends within 16 ``pclk`` cycles of its setup phase.

``apb_pready`` is high for exactly one cycle per transfer. ``apb_pslverr`` and
``apb_prdata`` are valid in that cycle and 0 in every other cycle. A refused
transfer ends with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0, and has no
effect at all. A write is never applied in part.

The register file receives each request from the bridge, decodes it for one
``clk`` cycle and decides its outcome in the next. This document calls that
cycle the execution of the transfer, and every rule below that depends on the
state of the design (busy, burst loaded) uses the state in that cycle.

Registers
=========

Registers are 32 bits wide. Bits not listed read 0 and ignore writes.

Access rules
------------

* Reads are served in any state and return OKAY, except while the ``rst_n``
  flag is set (see `Resets`_). Unmapped addresses read 0.
* While any operation runs (capture, pass, job, clear, sweep or memory BIST),
  every write is refused with ``apb_pslverr`` and no effect, at any address,
  except these four:

  * a write of 15 (ABORT) to ``COMMAND``
  * ``IRQ_STATUS`` (write 1 to clear)
  * ``IRQ_ENABLE``
  * ``STATUS`` (write 1 to clear the sticky bits)

* While no operation runs, writes to read-only and unmapped addresses are
  ignored with OKAY.
* A write whose value is out of range is refused with ``apb_pslverr`` and no
  effect. The ranges are given with each register. A range applies to the
  field named, except for ``COMMAND`` and ``MEM_CMD``, whose whole 32-bit
  value is compared.
* A write-only register reads 0.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 22 24 18 36

   * - Address
     - Name
     - Access
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - 0x5741_4351
   * - 0x004
     - ``CONFIG``
     - RO
     - constant, 0x000C_0C03
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
   * - 0x00C
     - ``COMMAND``
     - WO
     - reads 0
   * - 0x010
     - ``IRQ_STATUS``
     - RW1C
     - 0
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
   * - 0x020
     - ``CAPTURE_CFG``
     - RW
     - 0x0000_2008
   * - 0x024
     - ``AGC_CFG``
     - RW
     - 0x024E_02D0
   * - 0x028
     - ``PRN``
     - RW
     - 0x0000_0001
   * - 0x02C
     - ``DOPPLER_BASE``
     - RW
     - 0
   * - 0x030
     - ``DOPPLER_STEP``
     - RW
     - 0x0008_0200 (524,800)
   * - 0x034
     - ``PASS_CFG``
     - RW
     - lane mask all ones, else 0 (0x0007_0000)
   * - 0x038
     - ``SHIFT_CFG``
     - RW
     - 0x0000_0408
   * - 0x03C
     - ``SAT_EN``
     - RW
     - 0x0000_0FFF
   * - 0x040
     - ``SWEEP_COUNT``
     - RW
     - 0
   * - 0x050
     - ``MEM_ADDR``
     - RW
     - 0
   * - 0x054
     - ``MEM_WDATA_LO``
     - RW
     - 0
   * - 0x058
     - ``MEM_WDATA_HI``
     - RW
     - 0
   * - 0x05C
     - ``MEM_CMD``
     - WO
     - reads 0
   * - 0x060
     - ``MEM_RDATA_LO``
     - RO
     - 0
   * - 0x064
     - ``MEM_RDATA_HI``
     - RO
     - 0
   * - 0x100 + 16s
     - ``BASE_s`` (s = 0 to 11)
     - RW
     - 0
   * - 0x104 + 16s
     - ``STEP_A_s``
     - RW
     - 0
   * - 0x108 + 16s
     - ``STEP_B_s``
     - RW
     - 0
   * - 0x10C + 16s
     - ``STEP_C_s``
     - RW
     - 0
   * - 0x200 + 64i
     - ``PEAK_i_TOTAL`` (i = 0 to 7)
     - RO
     - 0
   * - 0x204 + 64i
     - ``PEAK_i_INDEX``
     - RO
     - 0
   * - 0x208 + 64i + 4s
     - ``PEAK_i_PHASE_s``
     - RO
     - 0

Every other address is unmapped, including 0x1C0 to 0x1FF, offsets 0x38 and
0x3C within each peak entry, and 0x400 and above. Every register resets on
``rst_n`` only. ``presetn`` resets no register.

ID and CONFIG
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - Register
     - Bits
     - Field
     - Value
   * - ``ID``
     - [31:0]
     - id
     - 0x5741_4351
   * - ``CONFIG``
     - [7:0]
     - lanes
     - ``LANES``
   * - ``CONFIG``
     - [15:8]
     - groups
     - ``NUM_GROUPS``
   * - ``CONFIG``
     - [23:16]
     - satellites
     - 12

STATUS (0x008)
--------------

``STATUS`` reads the state of the design. A write is accepted in any state.
Writing 1 to bit 8, 9 or 10 clears it, and every other bit ignores writes.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 60

   * - Bits
     - Field
     - Access
     - Meaning
   * - [0]
     - capture busy
     - RO
     - a CAPTURE runs
   * - [1]
     - pass busy
     - RO
     - a PASS command runs
   * - [2]
     - job busy
     - RO
     - a JOB runs (bit 1 stays 0 during its passes)
   * - [3]
     - clear busy
     - RO
     - a CLEAR runs
   * - [4]
     - sweep busy
     - RO
     - a SWEEP runs
   * - [5]
     - BIST busy
     - RO
     - memory BIST runs
   * - [6]
     - busy
     - RO
     - OR of bits 0 to 5
   * - [8]
     - ``SCRATCH_SAT``
     - W1C
     - sticky, a dump energy or scratch sum was clamped in some pass
   * - [9]
     - ``GRID_SAT``
     - W1C
     - sticky, a grid energy was clamped in some pass
   * - [10]
     - ``BIST_REFUSED``
     - W1C
     - sticky, a BIST request was refused
   * - [11]
     - ``BIST_FAIL``
     - RO
     - the last BIST that ran found a fault
   * - [12]
     - burst loaded
     - RO
     - a capture has completed since reset, and no capture abort and no BIST
       has followed it
   * - [19:16]
     - ``CAPTURED_MS``
     - RO
     - length of the last completed capture in ms (0 after reset)
   * - [28:24]
     - block
     - RO
     - code block of the pass that runs, during a PASS or JOB, and 0
       otherwise

COMMAND (0x00C)
---------------

You start an operation by writing its code to ``COMMAND``. The whole 32-bit
value is compared with the codes below, and any other value is refused.
While an operation runs, every value but 15 is refused. PASS and JOB are also
refused while STATUS burst loaded is 0. An accepted command starts in its
execution cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Value
     - Command
     - Effect
   * - 1
     - CAPTURE
     - captures burst_ms x 4,092 samples with the AGC settings of
       ``CAPTURE_CFG``. When done it sets IRQ capture done, burst loaded and
       ``CAPTURED_MS`` = burst_ms.
   * - 2
     - PASS
     - runs one pass over ``CAPTURED_MS`` ms of the burst with ``PASS_CFG``,
       ``PRN``, ``DOPPLER_BASE``, ``DOPPLER_STEP`` and ``SHIFT_CFG``. It
       writes the scratch words of the active lanes and updates the entries
       of code block p in grid slot s. When done it sets IRQ pass done.
   * - 3
     - JOB
     - runs every pass of slot ``PASS_CFG`` slot with ``PASS_CFG`` lane mask,
       for p = 0 to 31 (outer) and g = 0 to ``NUM_GROUPS`` - 1 (inner),
       skipping groups with no active lane. The block and group fields are not
       used. When done it sets IRQ job done, and the scratch holds the sums of
       the job's last pass.
   * - 4
     - CLEAR
     - writes zero to every word of all twelve grids in 512 cycles. When done
       it sets IRQ clear done.
   * - 5
     - SWEEP
     - clears the peak list and runs the detector sweep with ``SAT_EN``,
       ``SWEEP_COUNT`` and the phase registers. When the last hypothesis has
       entered the peak list or been passed over, it sets IRQ sweep done.
   * - 15
     - ABORT
     - stops the running operation, see `Abort`_. While no operation runs, or
       while only BIST runs, it is accepted with OKAY and has no effect.

An operation ends in one cycle D in which its done event occurs and its busy
bit clears. A command executed in D is accepted, the done bit reads 1 in
``IRQ_STATUS`` from D+1, and a write of 1 to clear it executed in D leaves it
set. One full-lane pass over an 8 ms burst takes at most 40,000 cycles from
its execution to pass done.

IRQ_STATUS (0x010) and IRQ_ENABLE (0x014)
-----------------------------------------

Both registers have the same bits, and both accept writes in any state.
Writing 1 to a bit of ``IRQ_STATUS`` clears it, and writing 0 leaves it.
``IRQ_ENABLE`` is a plain read/write register. Bit 7 is present from release
1.2 (the metal ECO) on. In release 1.1 it reads 0 in both registers and
ignores writes.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Event
     - Set when
   * - [0]
     - capture done
     - a capture has taken its last sample and written its last word; the
       bit reads 1 at most 17 cycles after the cycle in which the last sample
       is presented
   * - [1]
     - pass done
     - a PASS command has finished its grid update
   * - [2]
     - job done
     - the last pass of a JOB has finished
   * - [3]
     - clear done
     - a CLEAR has written its last word
   * - [4]
     - sweep done
     - the last hypothesis of a SWEEP has been offered to the peak list
   * - [5]
     - abort done
     - an operation has stopped after ABORT
   * - [6]
     - BIST done
     - a memory BIST that ran has finished (a refused request does not set
       it)
   * - [7]
     - clamp (from release 1.2)
     - an energy or a scratch sum clamps (as for ``SCRATCH_SAT``) or a lane
       energy clamps in the grid update (as for ``GRID_SAT``), in every cycle
       in which this happens, whether or not the ``STATUS`` bits are already
       set

``irq`` is the OR over the bits of ``IRQ_STATUS`` AND ``IRQ_ENABLE``, passed through a
synchronizer and a ``pclk`` register. It rises within 4 ``pclk`` cycles of
the event, and it falls within 2 ``pclk`` cycles after the end of the
transfer that clears the last enabled bit. The same 4 and 2 ``pclk`` cycles
apply to an ``IRQ_ENABLE`` write that enables a set bit or disables the last
one. If an event sets a bit in the same cycle as a write clears it, the bit
stays set. The same holds for the sticky
bits of ``STATUS``.

The clamp bit lets you stop a job as soon as its gain proves too high. Enable
bit 7, and when ``irq`` shows a clamp during a JOB, write ABORT and capture
again at a lower gain. A clamp sets bit 7 only. ``STATUS``, the done bits and
every other register behave as in release 1.1.

CAPTURE_CFG (0x020)
-------------------

Writes are refused while an operation runs, and when burst_ms is 0 or above 8.
A write sets the gain register to the gain field.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [3:0]
     - burst_ms
     - 8
     - length of the next capture, 1 to 8 ms
   * - [13:8]
     - gain
     - 32
     - a write loads the gain register, and a read returns the current gain
   * - [16]
     - agc_enable
     - 0
     - run the AGC during captures

AGC_CFG (0x024)
---------------

Writes are refused while an operation runs. Any values are accepted.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [11:0]
     - ``AGC_HIGH``
     - 720
     - the gain steps down after a window with more large samples
   * - [27:16]
     - ``AGC_LOW``
     - 590
     - the gain steps up after a window with fewer large samples

PRN, DOPPLER_BASE and DOPPLER_STEP (0x028 to 0x030)
---------------------------------------------------

Writes are refused while an operation runs. A ``PRN`` write is refused when
bits [5:0] are 0 or above 32.

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 54

   * - Register
     - Bits
     - Reset
     - Meaning
   * - ``PRN``
     - [5:0]
     - 1
     - PRN of the C/A code searched by PASS and JOB, 1 to 32
   * - ``DOPPLER_BASE``
     - [31:0]
     - 0
     - NCO word of bin 0
   * - ``DOPPLER_STEP``
     - [31:0]
     - 524,800
     - NCO word step per bin (500 Hz at 4.092 Msps)

PASS_CFG (0x034)
----------------

Writes are refused while an operation runs, when the group is
``NUM_GROUPS`` or more, when the slot is above 11, and when the lane mask
enables no valid lane of the group (a lane l is valid in group g when
g x ``LANES`` + l < 36).

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [4:0]
     - block
     - 0
     - code block p of a PASS, code phases 64p to 64p + 63
   * - [11:8]
     - group
     - 0
     - Doppler group g of a PASS
   * - [21:16]
     - lane mask
     - all lanes
     - bit l enables lane l. Bits at ``LANES`` and above ignore writes and
       read 0.
   * - [27:24]
     - slot
     - 0
     - satellite slot s (0 to 11), the grid that PASS and JOB update

SHIFT_CFG, SAT_EN and SWEEP_COUNT (0x038 to 0x040)
--------------------------------------------------

Writes are refused while an operation runs. Any values are accepted.

.. list-table::
   :header-rows: 1
   :widths: 18 10 18 10 44

   * - Register
     - Bits
     - Field
     - Reset
     - Meaning
   * - ``SHIFT_CFG``
     - [4:0]
     - ``ENERGY_SHIFT``
     - 8
     - right shift of each dump energy
   * - ``SHIFT_CFG``
     - [11:8]
     - ``GRID_SHIFT``
     - 4
     - right shift of each scratch sum before the grid
   * - ``SAT_EN``
     - [11:0]
     - sat_en
     - 0xFFF
     - bit s enables satellite s in the sweep
   * - ``SWEEP_COUNT``
     - [7:0]
     - NA - 1
     - 0
     - inner hypothesis count minus one
   * - ``SWEEP_COUNT``
     - [15:8]
     - NB - 1
     - 0
     - middle hypothesis count minus one
   * - ``SWEEP_COUNT``
     - [23:16]
     - NC - 1
     - 0
     - outer hypothesis count minus one

Phase registers (0x100 to 0x1BC)
--------------------------------

Each satellite s has four registers at 0x100 + 16s: ``BASE_s``, ``STEP_A_s``,
``STEP_B_s`` and ``STEP_C_s``. Each holds a phase in half chips with 11
fractional bits in bits [21:0], resets to 0, and is used by SWEEP. Writes are
refused while an operation runs, and when bits [21:0] are 4,190,208
(2046.0 half chips) or more. A negative step is written as
4,190,208 minus its magnitude.

Indirect memory access (0x050 to 0x064)
---------------------------------------

You reach any macro while no operation runs through ``MEM_ADDR``, the write
data registers and ``MEM_CMD``. Writes to all of them are refused while an
operation runs.

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 56

   * - Register
     - Bits
     - Field
     - Meaning
   * - ``MEM_ADDR``
     - [8:0]
     - word
     - word address. It increments after each ``MEM_CMD`` access, wrapping
       from 511 to 0 within the same memory.
   * - ``MEM_ADDR``
     - [20:16]
     - memory
     - 0 to 3 capture (rows 512 x memory to 512 x memory + 511 of
       ``u_cap_mem``), 4 scratch, 5 to 16 grid 0 to 11. A write with 17 or
       more is refused.
   * - ``MEM_WDATA_LO``
     - [31:0]
     - data
     - bits [31:0] of the word to write
   * - ``MEM_WDATA_HI``
     - [31:0]
     - data
     - bits [63:32] of the word to write, not used for the scratch
   * - ``MEM_CMD``
     - [31:0]
     - command
     - 1 read, 2 write. Any other value is refused.
   * - ``MEM_RDATA_LO``
     - [31:0]
     - data
     - bits [31:0] of the last word read
   * - ``MEM_RDATA_HI``
     - [31:0]
     - data
     - bits [63:32] of the last word read, 0 for the scratch

The ``MEM_CMD`` transfer ends after the access has been performed. After a
read the word is already in ``MEM_RDATA_LO`` and ``MEM_RDATA_HI``, and a
write leaves them unchanged. Indirect writes to the capture memory do not
change STATUS burst loaded. To replay a burst that you have written
yourself, you capture a burst of the wanted length first and then overwrite
its words.

Peak list (0x200 to 0x3FC)
--------------------------

Entry i (0 to 7, 0 the largest total) occupies 64 bytes at 0x200 + 64i. The
list is cleared (all entries invalid, every field 0) by reset and at the start
of each sweep, and ABORT leaves it as it is.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Register
     - Bits
     - Meaning
   * - ``PEAK_i_TOTAL``
     - [31]
     - valid
   * - ``PEAK_i_TOTAL``
     - [13:0]
     - total of the hypothesis
   * - ``PEAK_i_INDEX``
     - [23:0]
     - hypothesis index {c, b, a}
   * - ``PEAK_i_PHASE_s``
     - [10:0]
     - integer code phase P_s of satellite s, 0 for a disabled satellite

During a sweep the registers show the list as it stands, entry by entry, so
you read a consistent list after sweep done.

Abort
=====

An ABORT executed while a capture, pass, job, clear or sweep runs stops it
within 16 cycles. By then ``fe_capture_en`` is low, every macro enable is low,
the busy bits are clear and IRQ abort done is set. The operation's own done
bit is not set. The contents of every memory that the operation was writing
are undefined, and the sticky saturation bits may have been set by the part
that ran. An aborted capture clears STATUS burst loaded and leaves
``CAPTURED_MS`` as it was. An aborted sweep leaves in the peak list the result
of the hypotheses that entered before the stop, which is the list of some
leading part of the hypothesis sequence. If the operation finishes in the
cycle in which the ABORT is executed, exactly one of its done bit and abort
done is set. If its done bit is set, the results are complete.

ABORT does not stop memory BIST.

Memory BIST
===========

``mbist_start`` is registered at the pin, and a rising edge of the registered
value is a request. The pin register resets to 0, so a pin held high while
``rst_n`` ends makes a request just after the reset.

A request is served only when no operation runs and no ``COMMAND`` or
``MEM_CMD`` write is executed, and no indirect access is in progress, in the
cycle in which the request arrives. BIST then starts. From the next cycle
``mbist_done`` is 0, STATUS BIST busy is set and STATUS burst loaded is
cleared, and every command but ABORT and every indirect access is refused
until BIST ends, about 82,000 cycles later. At the end ``mbist_done`` rises,
``mbist_fail`` and STATUS ``BIST_FAIL`` show whether any macro miscompared,
and IRQ BIST done is set.
BIST overwrites every macro.

Any other request is refused. Nothing starts, STATUS ``BIST_REFUSED`` is set,
and ``mbist_done`` and ``mbist_fail`` are both 1 from the next cycle, so a
tester that waits for done sees a failure. STATUS ``BIST_FAIL`` is unchanged
and no interrupt is raised. A request is never queued.

``mbist_done`` and ``mbist_fail`` reset to 0 and hold their values until the
next request.

Memory macro pins
=================

You never reach the 14 macros directly, but their pins follow fixed rules,
which the testbench checks at every macro in every simulation, on the RTL
and on the netlists. The macros are one ``RM_IHPSG13_1P_2048x64_c2_bm_bist``
for the burst, twelve ``RM_IHPSG13_1P_512x64_c2_bm_bist`` for the grids and
one ``RM_IHPSG13_1P_512x32_c2_bm_bist`` for the energy sums. The rules come
from the datasheets of these three macros and are narrowed where the design
uses less than the macro allows. ``MEM_ADDR`` keeps its 17 memory numbers:
memory 0 to 3 with word a reaches row 512 x memory + a of the capture macro,
so word w of a burst is row w. The
functional pins (``A_MEN``, ``A_WEN``, ``A_REN``, ``A_ADDR``, ``A_DIN``,
``A_BM``) act while ``A_BIST_EN`` is 0, and the BIST pins (``A_BIST_MEN``,
``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``,
``A_BIST_BM``) while it is 1. Each rule holds at every rising edge of the
macro clock from the fourth cycle after the first release of ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Rule
     - Source
   * - A read has the enable and read enable at 1 and the write enable at 0.
       A write has the enable and write enable at 1 and the read enable at 0.
     - datasheet
   * - The enable is 1 only together with exactly one of the write and read
       enables, so there is no enable without an access and no write-through.
     - design, the datasheet allows write-through
   * - The write and read enables are 0 while the enable is 0. While
       ``rst_n`` is low and for 3 cycles after it rises, a strobe may stand
       without its enable, because the wrappers hold the enables low ahead
       of the reset with a request still in flight.
     - design
   * - ``A_MEN``, ``A_WEN`` and ``A_REN`` are 0 while ``A_BIST_EN`` is 1.
     - datasheet, the macro ignores them
   * - ``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN`` are 0 while
       ``A_BIST_EN`` is 0.
     - datasheet, the macro ignores them
   * - ``A_MEN`` and ``A_BIST_MEN`` are 0 at the edge before and the edge
       after a change of ``A_BIST_EN``.
     - datasheet
   * - ``A_BM`` or ``A_BIST_BM`` is all ones at every write, and ``A_DLY``
       is 1 at every access.
     - design, full words only
   * - The enables and ``A_BIST_EN`` are never unknown, nor is the address of
       an access or the data of a write.
     - design, seen in four-state simulation only
   * - The 2048x64 capture macro takes at most one access, read or write, in
       any two consecutive cycles: ``A_MEN`` and ``A_BIST_MEN`` are both 0
       at the edge after an access. Its read data are taken at the second
       edge after the read.
     - design, the slow clock-to-output (8.9 to 9.3 ns) outlasts the
       6.9823 ns period and the datasheet gives a one-cycle access

The first three rules apply to the functional pins while ``A_BIST_EN`` is 0
and to the BIST pins while it is 1. The memory BIST tests every word of
every macro once in each March C- element, with both backgrounds, in about
82,000 ``clk`` cycles (0.57 ms at 143.22 MHz). The hold of the enables ahead of a reset
is described in *WARMINSTER-ACQ specification*, section Resets.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - a command other than ABORT while an operation runs
     - refused with ``apb_pslverr``, the running operation continues
   * - a configuration, phase or ``MEM_*`` write while an operation runs
     - refused with ``apb_pslverr``, the register keeps its value
   * - ``MEM_CMD`` while a unit uses the macro
     - refused with ``apb_pslverr``, because a unit uses a macro only
       inside an operation. ``MEM_ADDR`` does not increment.
   * - ``STATUS``, ``IRQ_STATUS`` or ``IRQ_ENABLE`` write while an operation
       runs
     - served with OKAY
   * - any read while an operation runs
     - served with OKAY. ``STATUS``, ``CAPTURE_CFG`` gain and the peak list
       may change between reads.
   * - PASS or JOB with burst loaded 0
     - refused with ``apb_pslverr``
   * - ABORT while idle or while only BIST runs
     - OKAY, no effect, no interrupt
   * - ABORT in the cycle in which the operation finishes
     - exactly one of the done bit and abort done is set
   * - event and write-1-to-clear of the same bit in one cycle
     - the bit stays set
   * - ``mbist_start`` request while an operation runs, BIST included
     - refused. The operation continues. ``mbist_done`` and ``mbist_fail``
       go to 1 and, during a BIST, show that BIST's result when it ends.
   * - ``mbist_start`` request in the execution cycle of a ``COMMAND`` or
       ``MEM_CMD`` write
     - the write is handled as if no request had come, and the request is
       refused, whatever the write's own outcome
   * - ``mbist_start`` request while an indirect access is in progress
     - refused, the access completes
   * - another write in the cycle in which BIST starts
     - takes effect. Writes executed after that cycle see BIST running.
   * - ``rst_n`` during BIST
     - BIST stops, ``mbist_done`` and ``mbist_fail`` go to 0, and the macro
       contents are undefined
   * - ``presetn`` during an operation or BIST
     - the operation continues and ends as usual

Resets
======

``rst_n`` and ``presetn`` are asynchronous inputs. Each must stay low for at
least 4 ``pclk`` periods (125 ns, 18 ``clk`` periods at 143.22 MHz) with
both clocks running. A shorter pulse has no defined effect. The derivation of this length
is in *WARMINSTER-ACQ specification*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Resets
     - Leaves
   * - ``rst_n``
     - every register of the ``clk`` domain, every operation and BIST,
       ``fe_capture_en`` (0), ``fe_agc_gain`` (32), ``mbist_done`` and
       ``mbist_fail`` (0)
     - memory contents, the ``pclk`` domain
   * - ``presetn``
     - the APB slave and both halves of the bridge, ``apb_pready``,
       ``apb_pslverr``, ``apb_prdata`` and ``irq`` (0)
     - every register, the running operation, the memories

``rst_n`` alone
---------------

The ``clk`` domain enters reset within 3 ``clk`` cycles of ``rst_n`` falling,
and ``pclk`` sees it as a flag 2 to 3 ``pclk`` cycles later. While the flag is
set, every transfer ends with ``apb_pready`` = 1, ``apb_pslverr`` = 1 and
``apb_prdata`` = 0. A new transfer ends with no wait state, except one that
follows a transfer set up before the flag, which waits for that transfer's
handshake to return to idle: 2 wait states when its setup phase directly
follows, and 1 after one idle cycle (in simulation). A transfer that is
waiting ends in the next cycle. A request that the register file has
not yet executed is dropped and never executed after the reset.

A transfer in progress when ``rst_n`` falls therefore ends either with OKAY
(when its response had already crossed) or with ``apb_pslverr``. Any register
effect is erased by the reset in both cases. An indirect write has either
written its whole word or none of it, and no other word of any macro is
changed. A running operation stops, its memory contents are undefined and no
done bit is set. ``irq`` falls within 4 ``pclk`` cycles of ``rst_n``
falling, because ``IRQ_STATUS`` is cleared.

After ``rst_n`` rises, the ``clk`` domain leaves reset within 3 ``clk`` cycles
and the flag clears within 3 ``pclk`` cycles. A transfer whose setup phase
falls in those first 3 ``pclk`` cycles, counted from the first ``pclk`` edge
after ``rst_n`` rises, ends either with ``apb_pslverr`` and no
effect, or with OKAY and its normal effect. From the fourth cycle every
transfer is served normally, with every register at its reset value. A
capture can be started at once, and PASS and JOB are refused until a capture
has completed.

``presetn`` alone
-----------------

The APB slave enters reset within 3 ``pclk`` cycles of ``presetn`` falling,
and ``apb_pready``, ``apb_pslverr``, ``apb_prdata`` and ``irq`` stay 0 until
it leaves. The ``clk`` half of the bridge resets as well. A request that the
register file has executed before the ``clk`` half of the bridge enters reset
has taken effect once, and any other is dropped, so a write in flight may or may not take effect but is never
repeated. The ``clk`` domain keeps running. An operation continues and sets
its done bit as usual, and the configuration stays. ``presetn`` resets the
APB master too, so ``apb_psel`` is low while ``presetn`` is low.

The slave leaves reset within 3 ``pclk`` cycles after ``presetn`` rises. A
transfer that starts in the first cycle after the release waits with
``apb_pready`` low until then and is served normally, with no error caused by
the reset. ``irq`` then shows the OR over the bits of ``IRQ_STATUS`` AND
``IRQ_ENABLE`` again within 4 ``pclk`` cycles.

Both resets
-----------

Both domains reset as above. After the releases a transfer waits until the
slave has left reset, and until the ``rst_n`` flag has cleared it may end
with ``apb_pslverr`` and no effect, as after ``rst_n`` alone.
