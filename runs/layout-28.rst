Layout 28: the clamp interrupt as a metal-only ECO
==================================================

L28 is layout L27, the layout of release 1.1, with ``IRQ_STATUS`` and
``IRQ_ENABLE`` bit 7 added in metal. The base RTL, testbench, model and flow
are unchanged, so make rebuilds L27 bit for bit. The RTL change is
``eco/rtl.patch``, and ``eco/gates.csv`` maps it onto 13 spare cells of the
clusters ``spare_043`` and ``spare_062``. ``make eco-layout`` builds L28 from
the final DEF of L27 in 52 s on 8 threads.

Choice of the gates
-------------------

The read path of the register file needed a routed setup repair in L19, so
the slack of the two endpoints that bit 7 joins was measured on L27 first,
with sign-off's parasitics of run F10, in a session of each corner.

==========================================  ==========  ==========
Endpoint on L27                             Setup slow  Hold fast
==========================================  ==========  ==========
``read_q[7]``, read multiplexer of bit 7    +0.799 ns   +0.709 ns
``irq_pending``                             +5.685 ns   +0.915 ns
==========================================  ==========  ==========

The worst path to ``read_q[7]`` runs from ``u_apb.reg_addr[2]`` through the
``SWEEP_COUNT`` decode to input B of the NAND4 ``_131202_``. Through its
inputs A, C and D the slack is 2.508, 2.443 and 1.982 ns. Bit 7's read term
is therefore ANDed into input A by a spare AOI21 (B1 left tied low, so a
NAND2) and the cluster's inverter, and the NAND4's output net stays as it
was. The pending NAND4 ``_091736_`` takes, on the input that held bit 6's
pair, an AOI21 of bit 7's pair and bit 6's pair. The ``IRQ_ENABLE`` read
select ``_061974_`` already drives 8 loads, so a spare NOR2 makes a copy of
it from its two inputs. The write strobes of bits 0 to 6 (7 loads each) and
the leaf of ``wdata[7]`` nearest the clusters (5 loads) take the new loads.

The clusters nearest the interrupt registers are ``spare_043`` (1946,
994 um) and ``spare_062`` (1956, 1160 um), 18 to 176 um from the existing
nets that they join (``eco/spares.csv``). Among the clock leaves within
200 um of them, only leaves 120 to 124 of the register file lie within
20 ps of the status bits' arrival at both corners (``irq_pending``'s leaf
125 is 40 ps earlier), and the flops join the nearest two that clock status
bits: ``clknet_leaf_122_clk`` (5 loads) and ``clknet_leaf_123_clk`` (6
loads). Their resets join ``net38903``, the
buffer of the core reset that resets ``irq_status[6]`` (4 loads).

Before routing, the table was applied to a copy of L27's netlist and proved
equal to the patched RTL (24 s). It has been proved again on every L28
netlist since (``make eco-equivalence``).

Route
-----

The first route stopped at the router's pin access::

    [ERROR DRT-0073] No access point for spare_062_mux2/X (sg13g2_mux2_1). 2 pins
    have none (sg13g2_inv_2/Y N: 1, sg13g2_mux2_1/X FS: 1).

The held wires of other nets cover those outputs, which were open in L27.
The table then took the multiplexer of ``spare_043`` and, as the inverter,
the XNOR2 of ``spare_062`` with input B left tied low. The second route
wrote the special wiring with an error on a 5 nm patch of a held net
(ODB-0465), so the script now takes the special shapes off again before it
writes the routed nets. The third is L28::

    eco_route: 33 nets change, 13 of them new
    eco_route: 108708 nets held as 1840042 special shapes
    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 4739 um.
    [INFO ANT-0002] Found 0 net violations.

The global route of the 33 nets ends with one track over the reserve on
Metal3, against the held wiring, and detailed routing is clean. The base
layout's own global route is L27's (7 tracks). The splice found nothing but
the 33 nets changed against L27, and the final DEF differs from L27's in
those 33 nets alone.

Results
-------

=============================================  ============  ============
Figure                                         L27           L28
=============================================  ============  ============
Setup WNS, slow (flow, worst mode)             +0.353 ns     +0.347 ns
Hold WNS, fast (flow, worst mode)              +0.120 ns     +0.120 ns
Memory clock leads, slow                       0.277 to      0.279 to
                                               0.389 ns      0.391 ns
Router DRC                                     0             0
Rerouted nets, wire on them                    n/a           33, 4,739 um
Cells added, removed, resized, moved           n/a           0, 0, 0, 0
Full-lane pass, standard cells                 63.24 mW      63.26 mW
Idle, partial pass (of the full pass)          6.8%, 43.4%   6.9%, 43.4%
Sweep, standard cells                          35.17 mW      35.19 mW
=============================================  ============  ============

The worst setup endpoint of both is ``u_regs.rdata[12]``, 6 ps later in
L28 because its clock shares the branch of the two joined leaves. The
leaves were routed again whole with their new sink, about 120 um longer,
and their registers arrive 34 and 49 ps later at the slow corner and 12 and
17 ps later at the fast corner (``eco/clock.csv``). Each new flop lies
within 4 ps of the status bits on its own leaf, while ``irq_status[1]`` on
leaf 121 is now 34 to 48 ps earlier and ``irq_pending`` on leaf 125, 40 ps
ahead of the status bits in L27, 75 to 88 ps. The design review lists this
as row E1. Every path keeps its margin.

The power windows (``make power-windows VARIANT=eco``) ran on L28's netlist
with the patched bench's workload, whose windows have the same bounds as in
L27. Every window lies within 0.7% of L27's. The placement check on the
final DEF passes with the two ECO flops listed in ``eco/plain_flops.csv``,
and fails on the case that lists only one of them.
