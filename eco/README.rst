==================================
WARMINSTER-ACQ metal-only ECO flow
==================================

A metal-only ECO changes the logic of a routed ``warminster_acq`` on its
spare cells, with the base layers left as they are. Every cluster
``spare_NNN`` of the final layout holds ten gates and a scan flop with their
inputs tied low and each output on an antenna diode, so a fix moves pins of
these cells and of existing cells onto other nets and routes only the nets
that it changes. No cell is added,
removed, resized or moved.

Running the ECO
===============

Write the change as a gate table (`Gate table`_) and run::

    make eco-layout ECO_TABLE=eco/TABLE.csv ECO_VARIANT=NAME

The stage starts from the final DEF of the layout
(``build/flow/results/ihp-sg13g2/warminster_acq/base/6_final.def``), which
make brings up to date first, and takes under a minute for a small fix:

#. ``flow/eco_route.tcl`` reads the DEF, moves the pins of the table and
   stops if a changed net has more than eight loads, the kit's fanout limit.
   It then holds every other net as special wiring and routes the changed
   nets alone.
#. ``scripts/eco_splice.py`` puts the wiring of the changed nets into the
   final DEF and stops if anything else differs from it.
#. ``flow/eco_load.tcl`` writes the spliced layout as the database that the
   flow's final report and GDS merge start from.

The results are in the flow variant ``NAME`` (``eco`` if none is given) of
the build folder, with ``metal_lengths.csv`` (routed length of each changed
net by layer) and ``metal_route_drc.rpt`` among its reports. The stage is
redone when the final DEF, the table or one of its scripts changes. To take
a final layout that was copied into the build folder as it stands, add
``ECO_BASE_DONE=`` so that make does not rebuild it.

Gate table
==========

The table is a CSV file with a header row. Each further row moves one pin.

==========  ===================================================================
Column      Content
==========  ===================================================================
instance    instance name as in the DEF, such as ``spare_043_nor2``
pin         pin name of the cell, such as ``A1`` or ``Y``
leaves      net that the pin is on now, which must match the DEF, such as
            ``spare_NNN_low_K`` for a spare's input
joins       net that the pin moves to; a name that the DEF lacks makes a new net
reason      what the connection is for
==========  ===================================================================

The first four columns are read, and a row without a reason stops the stage.
Lines that begin with ``#`` are comments, in which a generated table names
its generator and the layout that it was generated from. ``gates.csv`` is
the hand-written table of release 1.2, which applies to layout L27 only.
A spare's input leaves its cluster's tie net (``spare_NNN_low_K``). An input
of a spare gate that the fix does not need can stay on its tie net, which
turns an AOI21 into a NAND2 or an XNOR2 into an inverter. A spare's output
leaves its diode net (``spare_NNN_CELL_out``), and the diode's pin ``A``
takes a row of its own that moves it onto the same net, so that the diode
protects the new wire.

Choosing the cells
==================

Take spares from the cluster nearest the nets that the fix joins, and join
each new load to a net with seven loads or fewer. Every output pin is
reachable while the other wiring is held, because routing laid the diode's
wire out of it (the ring trial below). A spare flop joins
a clock-tree leaf net, whose added sink shows in the sign-off check
``frozen`` as a change of the clock tree. List that flop under ``except``
in the ECO's sign-off configuration.

Trials
======

Two trial tables exercise the stage on the final layout of a release. Each
has its own flow variant (``trial_ring``, ``trial_stitch``) and sign-off
configuration (``signoff/warminster_acq_trial_ring.toml``,
``signoff/warminster_acq_trial_stitch.toml``), and neither belongs to ``make
signoff`` or ``make ci``.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Trial
     - Table
     - What it shows
   * - ring
     - ``trial_ring.csv`` from ``make trial-ring-table``
       (``scripts/eco_ring_table.py``): in each cluster the cells stand in a
       ring, and each cell's output drives every input of the next cell,
       the flop included.
     - Every pin of every spare cell can be reached by the router while the
       other wiring is held.
   * - stitch
     - ``trial_stitch.csv`` from ``make trial-stitch-table``
       (``scripts/eco_stitch_table.py``): one spare scan flop goes into a
       clk chain between two adjacent chain flops.
     - A spare scan flop can join a chain, and the chain then shifts at its
       new length.

The stitched flop takes its scan input from the earlier flop's output and
drives the later flop's scan input, which leaves the earlier flop's net.
Its scan enable joins a scan enable net, its clock the clock-tree leaf of
the earlier chain flop, and its reset a net of the core reset tree,
the tree that starts from the synchronizer ``u_clk_reset``. Each of these
nets must have 7 loads or fewer before the join, since the fanout limit is
8. The script takes the spare cluster, chain flops and nets with the least
distance to the flop, with the chain flops within 150 um of it.

Run a trial with::

    make trial-signoff TRIAL=ring
    make trial-signoff TRIAL=stitch

``make trial-layout`` builds the variant, and ``make trial-frozen`` runs the
sign-off command's ``frozen`` and ``goals`` checks with ``bench`` and
``placement``, which measure the locked goals. The trial's goals are no
added, removed, resized or moved cell, and exactly the table's nets routed
again. Before the run, make checks that the configuration's bound on
rerouted nets equals the table's net count and that its ``except`` list
names exactly the flops that the table puts on a clock-tree leaf. For the
stitch trial, ``make trial-timing`` runs the sign-off command's timing checks
in every mode, shift mode included, and ``make trial-scan-shift`` writes the
chain order file of the stitched layout (``scripts/eco_chain_order.py``)
and flushes every chain of its netlist.

A table must be generated again, and the configuration's net count and
``except`` list set from it, whenever the final layout changes.
