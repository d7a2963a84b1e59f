==================================
WARMINSTER-ACQ metal-only ECO flow
==================================

A metal-only ECO changes the logic of a routed ``warminster_acq`` on its
spare cells, with the base layers left as they are. Every cluster
``spare_NNN`` of the final layout holds eleven gates and a flop with their
inputs tied low, so a fix moves pins of these cells and of existing cells
onto other nets and routes only the nets that it changes. No cell is added,
removed, resized or moved.

Running the ECO
===============

Write the change as a gate table (`Gate table`_) and run::

    make eco-layout

The stage starts from the final DEF of the layout
(``build/flow/results/ihp-sg13g2/warminster_acq/base/6_final.def``) and
takes under a minute at the size of the block:

#. ``flow/eco_route.tcl`` reads the DEF, moves the pins of the table and
   stops if a changed net has more than eight loads, the kit's fanout limit.
   It then holds every other net as special wiring and routes the changed
   nets alone.
#. ``scripts/eco_splice.py`` puts the wiring of the changed nets into the
   final DEF and stops if anything else differs from it.
#. ``flow/eco_load.tcl`` writes the spliced layout as the database that the
   flow's final report and GDS merge start from.

The results are in the flow variant ``eco`` of the build folder, with
``metal_lengths.csv`` (routed length of each changed net by layer) and
``metal_route_drc.rpt`` among its reports.

Gate table
==========

The table is a CSV file with a header row. Each further row moves one pin.

==========  ===================================================================
Column      Content
==========  ===================================================================
instance    instance name as in the DEF, such as ``spare_043_nor2``
pin         pin name of the cell, such as ``A1`` or ``Y``
leaves      net that the pin is on now, which must match the DEF; empty for an
            unconnected pin such as a spare's output
joins       net that the pin moves to; a name that the DEF lacks makes a new net
reason      what the connection is for
==========  ===================================================================

The first four columns are read, and a row without a reason stops the stage.
A spare's input leaves its cluster's tie net (``spare_NNN_low_K``). An input
of a spare gate that the fix does not need can stay on its tie net, which
turns an AOI21 into a NAND2 or an XNOR2 into an inverter.

Choosing the cells
==================

Take spares from the cluster nearest the nets that the fix joins, and join
each new load to a net with seven loads or fewer. A spare whose output
pin is covered by the wiring of other nets cannot be reached while that
wiring is held, and the router then stops with DRT-0073. A spare flop joins
a clock-tree leaf net, whose added sink shows in the sign-off check
``frozen`` as a change of the clock tree. List that flop under ``except``
in the ECO's sign-off configuration.
