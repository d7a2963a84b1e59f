Layouts 72 to 78
================

Release 4.0 lays out 3.1's RTL again with ``clk`` at 6.9823 ns, on 3.0's
outline, pins, supply taps and floorplan. Every run is the full flow at
8 threads from synthesis at the new period, except L74, L75 and L78, which
ran at 4 threads from L72's placement with one option of the tree builder
changed. The timing record of L67 (*Timing of layout L67 at 143.22 MHz*)
had found only the single-cycle memory reads short, by the clock lead, so
the runs change the tree and nothing else.

Runs
----

=====  =========================================================  ==========  ==========  ========  ==================
Run    Change                                                     Setup WNS   Hold WNS    Overflow  Insertion, mean
                                                                  (slow)      (fast)                and latest
=====  =========================================================  ==========  ==========  ========  ==================
L72    3.1's scripts at the new period                            -0.278 ns   +0.138 ns   55        not read
L73    lead window 0.64 to 0.80 ns, on the read registers alone   +0.004 ns   +0.137 ns   46        2.200, 2.399 ns
L74    L73, tree built without the data paths (``-no_timing``)    -0.567 ns   +0.113 ns   not read  2.483, 2.656 ns
L75    L73, skew bound of 0.3 ns (``-max_skew``)                  +0.004 ns   +0.137 ns   46        2.200, 2.399 ns
L76    memories tapped higher in their branches, no read-         +0.035 ns   +0.136 ns   48        2.182, 2.364 ns
       register delay buffers, tree window 0.64 to 0.76 ns
L77    L76 with the tree window 0.68 to 0.84 ns                   +0.154 ns   +0.137 ns   46        2.187, 2.384 ns
L78    L77, non-default rule on every tree level                  +0.196 ns   +0.145 ns   90        2.180, 2.375 ns
       (``-apply_ndr full``)
=====  =========================================================  ==========  ==========  ========  ==================

Slack is the flow's, on wires extracted and scaled as sign-off reads them.
The insertion is the register clock arrival at the slow corner without
derate, as the hand-off views give it (L67: 2.067 and 2.226 ns). Router
DRC was 0 in every run that reached detailed routing. L77 is the layout of
release 4.0.

Clock lead
----------

In L72 the tree balanced the grid macros to 0.32 to 0.41 ns ahead of the
mean of their read and write registers, as 3.x's window asked, and 434
read endpoints failed by up to 0.278 ns. L73 measures the lead on the read
registers alone and moves the window to 0.64 to 0.80 ns. The tree left
the grids at 0.56 to 0.76 ns, so the delay buffers were needed nowhere but
four grids stayed short, and routing lowered the leads by up to 0.08 ns:
0.517 to 0.785 ns routed, setup +0.004 ns.

Since a memory's clock can only be delayed by a buffer, L76 moves a memory
that the tree leaves short up its own branch instead, one buffer (or two
inverters) at a time, and drops the delay buffers that 3.x put on each read
gate. Those had moved the read registers 0.10 to 0.14 ns later and made
them the latest registers of the block. Eleven memories moved one or two
levels, to 0.65 to 0.80 ns at the tree, and the latest register fell by
35 ps. Routing took ``u_grid_mem_6`` to 0.589 ns, under the window, and
setup to +0.035 ns. A run with the window at 0.68 to 0.78 ns was stopped
after the tree: a delay buffer moves a lead by 0.10 to 0.17 ns, more than
that window, and took four memories below it. L77 therefore adds a buffer
only above 0.84 ns, and ends with routed leads of 0.668 to 0.791 ns and
setup +0.154 ns. Its memory report::

    memory                   cycles clock_ns  slew_ns  load_ff access_ns  reads_ns  lead_ns
    u_cap_mem.u_macro             2    1.687    0.048     5.50     9.481     2.406    0.719
    u_grid_mem_0.u_macro          1    1.681    0.170     4.71     6.801     2.406    0.725
    u_grid_mem_6.u_macro          1    1.609    0.105     4.70     6.788     2.303    0.694
    u_grid_mem_9.u_macro          1    1.645    0.109     6.72     6.796     2.436    0.791
    u_scratch_mem.u_macro         1    1.600    0.107     4.51     6.752     2.360    0.760

A memory tapped high in its branch sees up to 0.172 ns of clock slew,
against 0.04 to 0.08 ns in L67, which adds up to 35 ps to its access. The
specification's bound of 0.192 ns keeps the derated access under 6.82 ns.

L77 by class (``make timing-classes CLASS_SLACK=1.0``, func, slow corner,
the flow's extraction), against the timing record of L67:

===================================  ===========  ===========  =========
Class                                L77 worst    L67 worst    Depth
===================================  ===========  ===========  =========
single-cycle memory reads            +0.154 ns    -0.252 ns    0
register to register, ``u_regs``     +0.329 ns    -0.041 ns    10-18
west ports                           +0.386 ns    +0.433 ns    1-4
memory inputs                        +0.440 ns    +0.361 ns    8-10
register to register, detector       +0.649 ns    +0.151 ns    12-33
register to register, grid update    +0.652 ns    +0.187 ns    18-20
clock-gate enables                   +0.715 ns    +0.625 ns    6-15
BIST collars                         over 1 ns    +0.734 ns    n/a
===================================  ===========  ===========  =========

The paths into the memories keep 0.44 ns at the slow corner with the leads
of 0.67 to 0.79 ns, the least on the capture memory's indirect write data,
and their hold at the fast corner is the layout's least, +0.137 ns (a BIST
collar's write enable into ``u_grid_mem_0``, sign-off run F20).

Insertion
---------

Every layout of 4.0 is 0.11 to 0.16 ns later than L67 at the registers,
against the aim of keeping 3.0's 2.07 ns mean and 2.23 ns latest. The
synthesized netlist differs from 3.0's by 46 cells, but the placement moved
enough that the tree builder's latest branch came out 0.10 ns longer at
the tree (2.42 against 2.32 ns), and it balances every register to that
branch: the second-level gates across the die receive the clock at 1.6 to
2.0 ns, 0.11 ns later on average than in L67. A tree built without the
data paths (L74) was 0.3 ns later still, a skew bound (L75) built the same
tree as L73, and a non-default rule on every tree level (L78), meant to
cut the wire delay of the long branches from the centre, gained 7 ps and
doubled the overflow. Removing the read registers' delay buffers (L76)
gave 35 ps at the latest register. The aim is missed by 0.12 ns mean and
0.16 ns latest and stays listed.

Overflow
--------

The global router leaves 46 tracks over its reserved capacity in L77, on
42 edges at the mouths of the grid channels as in L67 (50), against the
specification's bar of 7. The floorplan is 3.0's, since the timing record
called for no change to it, and the ten arrangements of 3.0 (*Layouts 47
to 68*) found none under 49 tracks. Detailed routing ends with no
violation.

What was not run
----------------

L74's overflow and L72's insertion were not read before their builds were
reused. No run tried a floorplan change.
