include = ["signoff/warminster_acq.limits.toml", "signoff/warminster_acq.common.toml"]
design = "design.json"

# Stitch trial of the metal-only ECO
# The table eco/trial_stitch.csv puts one spare scan flop into a clk chain
# on the final layout that make rebuilds.
[vars]
build = "build"

[files]
synth = "$build/synth/warminster_acq.v"
def = "$build/flow/results/ihp-sg13g2/warminster_acq/trial_stitch/6_final.def"
gds = "$build/flow/results/ihp-sg13g2/warminster_acq/trial_stitch/6_final.gds"

# Frozen base layers
# The ECO routes below TopVia1 only. The stitched flop joins the clock leaf
# of the chain flop before it, so the tree gains that one sink.
[frozen]
start = "$build/flow/results/ihp-sg13g2/warminster_acq/base/6_final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_086_flop"]
reason = "spare_086_flop is stitched into chain 9 between flops 121 and 122 and joins clknet_leaf_2__001065_, the leaf of flop 121"

# Trial targets
# No cell is added, removed, moved or resized, and only the table's 7 nets
# are routed again: the earlier flop's output, the new net into the later
# flop, the flop's tie net, the diode net that its output leaves, the scan
# enable, the clock leaf and the reset.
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
min = 7
max = 7
