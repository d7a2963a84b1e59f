# Bad layout settings for the placement check

export DESIGN_NAME = warminster_acq
export PLATFORM = ihp-sg13g2
export CORNERS = slow
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export GPL_TIMING_DRIVEN = 1
export REMOVE_ABC_BUFFERS = 1
export SKIP_CTS_REPAIR_TIMING = 1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4
