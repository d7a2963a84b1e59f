Layouts 7 to 12: readback, wire model, memory channels and clocks
=================================================================

Sign-off run F3 on the layout of run L6 missed setup at the slow corner by
0.572 ns, where the flow had read 0.071 ns::

    fail setup/func/slow_1p08V_125C: -0.5717 ns (at least 0),
      u_apb.reg_addr[3]$_DFF_PP0_/Q to u_regs.phase_q[9]$_DFF_PP0_/D; 10 of 37814 endpoints miss

The path decodes the held request address, runs it to the 48 detector
phase registers, which the placer spreads over 1.35 mm beside their phase
generators, and brings the selected register back through a 48-way AND-OR
to the register file. Three things were wrong at once.

Causes
------

Readback path
  The decode and the return trip shared one cycle. The request address now
  sets one select flag per phase register in the cycle the request arrives
  (48 flops on a gate of their own). Each flag is placed beside its register,
  and the AND-OR of the selected register alone crosses the die in the next
  cycle. The answer still leaves in the same cycle as before.

Wire model
  The flow timed nominal wires, and the platform gives the cuts a tenth of
  the technology LEF's resistance (2 ohm for Via1 to Via4 against 20).
  Sign-off uses the LEF's cut resistances and times the slow corner with
  1.12 times the extracted capacitance and the fast corner with 0.88 times.
  On the same nets the sign-off extraction held 1.5 to 6 times the flow's
  resistance. ``flow/layer_rc.tcl`` now scales the estimates' capacitance by
  corner and takes the LEF's cut resistances, and the routed timing extracts
  with the same cuts and scales the capacitance of its SPEF by corner. Read
  again on the layout of L6, the flow's routed slow corner gave -0.694 ns on
  the path that sign-off gave -0.572 ns, so the flow now errs on the safe
  side by about 0.1 ns on a path across the die, where it had erred by 0.5 ns
  the other way.

Memory channels
  The global router's overflow (56,584 tracks with the readback fix, 1,257
  edges short) lay in the vertical channels between the pin edges of each
  memory pair and at their mouths in the middle band. Each channel carries
  the interface of two memories, and the reserve on Metal2 leaves the router
  35% of its tracks there. Widening the capture channel from 60 to 120 um
  and the grid channels from 100 to 140 um took the overflow to 2,128 tracks
  with no edge short, for 0.28 mm2 of rows taken from the array. Placed
  utilization stays at 64.0%.

The plan also puts each memory's clock pin 0.2 to 0.4 ns ahead of its own
registers. The tree left leads of 0.24 to 0.53 ns. After the tree,
``flow/memory_clock.tcl`` now buffers the clock pin of any memory more than
0.3 ns ahead, since repair and routing add up to 0.07 ns later, and the
route check reads the lead of every memory at the slow corner.

Runs
----

L7 to L11 ran on working trees between commits 1234d4c and 5df0c4b, which
took their results; L12 is the layout of commit 5df0c4b, rebuilt from a clean
checkout with 8 threads, and repeats L11 (4 threads) to the last digit.

=====  ==============================================  =========  ========  ==========  ===========
Run    Change                                          Setup      Hold      Overflow    Leads
=====  ==============================================  =========  ========  ==========  ===========
L6     (sign-off F3: -0.572 ns)                        -0.071 ns  +0.046    62,196      0.24-0.53
L7     select flags, first wire model (1.11 on R, C)   +0.421 ns  +0.015    56,584      0.31-0.45
L8     L7 with a smaller Metal2 and Metal3 reserve     +0.294 ns  +0.045    39,868      n/a
L9     L7 with channels of 80 and 140 um               +0.523 ns  +0.061    16,586      n/a
L10    channels of 140 and 160 um, final wire model    +0.318 ns  +0.054    2,780       0.24-0.36
L11    channels of 120 and 140 um, final wire model    +0.334 ns  +0.045    2,128       0.29-0.39
L12    L11 as committed (5df0c4b)                      +0.334 ns  +0.045    2,128       0.29-0.39
=====  ==============================================  =========  ========  ==========  ===========

Setup is at the slow corner and hold at the fast corner, both in the worst
mode on the flow's extraction of the routed design. L8's smaller reserve
lowered the overflow count without changing the design, and was dropped,
since the detailed router was clean either way. The lead is the range over
the 17 memories at the slow corner.

Sign-off on L12
---------------

The sign-off command's timing checks on L12 (``--only
parasitics,corners,slack,electrical,clocks``) passed every item. Only the
two pending rows of the L6 misses failed, because nothing failed under them
any more, and they are removed::

    PASS  clocks       24 of 24 items passed, 517 s
    figures: period_ns=7.6368 setup_slack_ns=0.33387 hold_slack_ns=0.043921

=========================  ============  ===========
Figure                     Flow (L12)    Sign-off
=========================  ============  ===========
Setup WNS, slow            +0.334 ns     +0.334 ns
Hold WNS, fast             +0.045 ns     +0.044 ns
Slew and capacitance       n/a           no pin over
=========================  ============  ===========

What remains to watch is hold at the fast corner, 44 ps from the BIST
collar's address register to ``u_grid_mem_5`` (``A_BIST_ADDR[7]``). Delaying
the memory clocks to bring their lead into range takes hold margin from
every path into the memories, and repair holds it at about 0.05 ns. The whole
sign-off run on L12 is run F4 (``signoff-4.rst``).
