include = ["signoff/warminster_acq.limits.toml", "signoff/warminster_acq.common.toml"]
design = "build/eco/source/design.json"

[vars]
build = "build"

[files]
synth = "$build/eco/synth/warminster_acq.v"
def = "$build/flow/results/ihp-sg13g2/warminster_acq/eco/6_final.def"
gds = "$build/flow/results/ihp-sg13g2/warminster_acq/eco/6_final.gds"
