Stuck-at patterns of layout L67
===============================

Run P1 is ``make patterns`` at commit 7e9d944 on the final netlist of
layout L67 (``6_final.v``, md5 b92a51a54ca8496caf5e42e54fca8010), seed 1,
8 threads, a conflict limit of 20,000 a search. It took 93 s. Every later
``make patterns`` on L67 with the generator of that commit, the one in
``make views`` of the sign-off runs included, wrote the same pattern file.

The test model read 87,253 gates in 45 levels, 17,270 chained flops in 16
chains, 471 clock gates and 17 synchronizer flops, 11 of them known after a
shift. From the coverage report::

    collapsed faults (all)    547353
    DT                         407720  74.49%
    DI                          99981  18.27%
    UU                           7400  1.35%
    TI                          16258  2.97%
    BL                              0  0.00%
    RE                            585  0.11%
    AU                          15409  2.82%
    ND                              0  0.00%
    test coverage             97.05%  (DT + DI) / (all - UU - TI - BL - RE)
    fault coverage            92.76%  (DT + DI) / all
    ceiling under the protocol 97.05%  (all but AU reached)
    behind the macros         14551 faults, 2.78 points
    gain if macro inputs were observed in test mode  11840 faults, 2.26 points
    inputs held at 0, outputs unobserved  96.99% test coverage
    patterns                  2080 (clk 2044, pclk 18, rst_n 10, presetn 8)
    tester time at 25 MHz     95.606 ms

Search and redundancy
---------------------

The first search run left 15 faults undecided at the conflict limit, 11 of
them on the reset synchronizers, because a fault there reaches every reset pin and so
every flop's next state, although ``test_mode`` blocks it at the bypass.
The search now drops the part of a fault's cone where the protocol's
constant values block the effect before it builds the problem, and no fault
is left undecided.

In the first runs the redundancy search cut the design at every flop, latch
and clock gate pin. A clock gate's test enable stuck at 1 was then
observable at the pin and counted AU, although no sequence of inputs can
show it where the gated flops' data equals their state whenever the gate is
closed. The redundancy search now models the gates as enables and observes
each flop's next state, which is how the specification defines RE. RE rose
from 71 to 585 faults and AU of cause "several" fell from 579 to 66.

Compaction
----------

The search merges its test cubes into open patterns. Four settings of the
merge window and of the point where random patterns stop were tried on L67,
all at the same classes.

======================================  =========  ==============  ===========
Setting                                 Patterns   Random kept     Tester time
======================================  =========  ==============  ===========
512 faults, 64 open, stop below 200     2,755      1,769           126.6 ms
2,048 faults, 128 open, stop below 200  2,331      1,769           n/a
2,048 faults, 128 open, below 1,000     2,274      1,027           n/a
4,096 faults, 256 open, below 4,000     2,196      411             n/a
8,192 faults, 512 open, below 1,000     2,080      1,027           95.6 ms
======================================  =========  ==============  ===========

The last row is the generator's setting. A wider window merges more cubes
into each pattern, and stopping the random patterns earlier leaves faults to
the search, whose patterns merge better, until the search itself grows
(4,096 faults took 63 s of search against 41 s).
