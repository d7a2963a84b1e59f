Stuck-at patterns of layout L77
===============================

Run P2 is ``make patterns`` on the final netlist of layout L77, the layout
of release 4.0 (``6_final.v``, md5 0b79ba504637284313e5a4232742b8cf), with
the generator of release 3.1, seed 1, 8 threads and a conflict limit of
20,000 a search. It took 63 s. The release run F21 rebuilt L77 bit for bit
from a fresh clone and its ``make views`` wrote the same coverage report.

The test model read 88,720 gates in 36 levels, 17,270 chained flops in 16
chains of the same lengths as L67's, 471 clock gates and 17 synchronizer
flops, 11 of them known after a shift. From the coverage report::

    pin faults                758176
    collapsed faults (all)    550671
    DT                         410832  74.61%
    DI                         100203  18.20%
    UU                           7400  1.34%
    TI                          16233  2.95%
    BL                              0  0.00%
    RE                            649  0.12%
    AU                          15354  2.79%
    ND                              0  0.00%
    test coverage             97.08%  (DT + DI) / (all - UU - TI - BL - RE)
    fault coverage            92.80%  (DT + DI) / all
    ceiling under the protocol 97.08%  (all but AU reached)
    undecided                 0.00% of all
    behind the macros         14542 faults, 2.76 points
    gain if macro inputs were observed in test mode  11827 faults, 2.25 points
    inputs held at 0, outputs unobserved  97.02% test coverage
    patterns                  2085 (clk 2045, pclk 21, rst_n 12, presetn 7)
    tester cycles             2394745 + chain test 1146
    tester time at 25 MHz     95.836 ms

Every target of release 3.1 holds on the new netlist: test coverage 97.08%
against 95%, no undecided fault against at most 0.1%, and the ceiling
reached. The new layout has 6,402 more pin faults than L67, from the tree
and repair cells, and the classes move by under 0.1 point (RE 585 to 649,
AU 15,409 to 15,354).

Proof
-----

``make pattern-proof`` on L77 with these files and ``SIM_THREADS`` = 4
passed every part:

=========================  ================================================  ======
Part                       Result                                            Wall
=========================  ================================================  ======
serial simulation          chain test and 19 patterns, 339,361 bits, no      19 s
                           mismatch
one-cycle load             2,085 patterns, 35,209,718 bits, no mismatch      19 s
fault copies               56 drawn copies fail, 45 at their listed pattern  64 s
                           and 11 before it
redundant faults           12 drawn RE faults proved equal to the netlist,   52 s
                           one DT fault different
=========================  ================================================  ======

The copies that fail before their listed pattern fail at the chain test or
at an earlier capture, as on L67 (8 of 56 there): the generator's fault
model leaves out what a stuck reset or output changes in the capture, so
its first pattern is late, never early.
