include = ["signoff/warminster_acq.limits.toml", "signoff/warminster_acq.common.toml"]
design = "design.json"

# Ring trial of the metal-only ECO
# The table eco/trial_ring.csv joins every pin of every spare cell, each
# cluster's cells in a ring, on the final layout that make rebuilds.
[vars]
build = "build"

[files]
synth = "$build/synth/warminster_acq.v"
def = "$build/flow/results/ihp-sg13g2/warminster_acq/trial_ring/6_final.def"
gds = "$build/flow/results/ihp-sg13g2/warminster_acq/trial_ring/6_final.gds"

# Frozen base layers
# The ECO routes below TopVia1 only. Each spare flop takes its clock from a
# ring net, so every spare gate of its cluster enters the fan-in of a clock
# pin and the sign-off counts it as a clock tree cell. The spare cells are
# let off for that, and the trees of clk and pclk keep every cell and sink.
[frozen]
start = "$build/flow/results/ihp-sg13g2/warminster_acq/base/6_final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_*"]
reason = "the ring joins each spare flop's clock pin to the gates of its cluster, which the sign-off then counts as clock tree cells, while no cell or sink of the trees of clk and pclk changes"

# Trial targets
# No cell is added, removed, moved or resized, and only the table's nets
# are routed again: one ring net for each spare cell, the diode net that
# each output leaves and the tie nets that the inputs leave.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 2600
max = 2600
