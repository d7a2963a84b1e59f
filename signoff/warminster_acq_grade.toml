include = ["signoff/warminster_acq.limits.toml", "signoff/warminster_acq.common.toml"]
name = "warminster_acq_grade"
design = "$build/grade/design.json"

# The testbench at the 130.944 MHz grade
# make function-grade writes the design's description with clk at
# 7.6368 ns into the build folder, and this configuration runs the bench,
# its coverage and the mutants on it, and judges nothing else.
[vars]
build = "build"
