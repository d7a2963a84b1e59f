Layout 1: first routed layout
=============================

The first netlist with three lanes (RTL b039779, 81,948 cells) went through
floorplan, scan swap, placement, scan stitch, clock tree and detailed
routing. Placement met setup at the slow corner with +0.317 ns in func and
mbist, after one setup repair before legalization. Its worst endpoints
before that repair were:

=============  ==============================================  ==================================
Slack          Endpoint                                        Cause
=============  ==============================================  ==================================
-4.77 ns       ``u_regs.rdata[*]``                             register read multiplexer
-1 to -2 ns    ``u_regs.gen_sat[*].gen_kind[*].u_cg_phase``    write decode into gate enables
=============  ==============================================  ==================================

After detailed routing, with no repair after the router, setup missed by
0.38 ns on the same path::

    Startpoint: u_apb.reg_addr[3]$_DFF_PP0_
    Endpoint: u_regs.rdata[11]$_DFF_PP0_
    ...  sg13g2_nor3_1 ... 1.33   8.49
         sg13g2_a21oi_2 ... 0.99  9.48
    wns max -0.38

The path runs from the bridge's held address through the decode, the
readback of the 48 detector phase registers (which stand beside the phase
generators in the grid channels) and the rest of the read multiplexer into
the answer register, in one cycle across the die.

Fix
---

The register file got a decode cycle (ab1d90d). It registers the value
checks and both halves of the read multiplexer, so the answer register sees
a 2:1 select, and the gate enables of the phase registers come from
registered checks. Every register access takes one more clk cycle, which
the bridge's wait states absorb.

=======================  ==========  ==========
Routed setup WNS (slow)  before      after (L2)
=======================  ==========  ==========
func                     -0.38 ns    +0.096 ns
=======================  ==========  ==========

Not checked in this run: hold after routing, and sign-off timing.
