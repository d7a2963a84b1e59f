include = ["signoff/warminster_acq.limits.toml", "signoff/warminster_acq.common.toml"]
design = "design.json"

# The build folder can be another one, so a trial layout can be judged
# beside the main one (-D build=FOLDER).
[vars]
build = "build"

[files]
synth = "$build/synth/warminster_acq.v"
def = "$build/flow/results/ihp-sg13g2/warminster_acq/base/6_final.def"
gds = "$build/flow/results/ihp-sg13g2/warminster_acq/base/6_final.gds"

# Hand-off views of the base layout
# Release 1.2 hands off the ECO's views, so the base layout's are held to
# the kept copy of release 1.1's, which make views rebuilds.
[[rebuilt]]
committed = "views/release-1.1/warminster_acq.lef"
built = "$build/views/warminster_acq.lef"

[[rebuilt]]
committed = "views/release-1.1/warminster_acq_*.lib"
built = "$build/views/warminster_acq_*.lib"

[[rebuilt]]
committed = "views/release-1.1/warminster_acq_*_insertion.txt"
built = "$build/views/warminster_acq_*_insertion.txt"

[[rebuilt]]
committed = "views/release-1.1/warminster_acq_*.sdc"
built = "$build/views/warminster_acq_*.sdc"
