instance,reason
spare_043_flop,irq_status[7]; a spare flop has no scan input, so the bit is outside the chains
spare_062_flop,irq_enable[7]; a spare flop has no scan input, so the bit is outside the chains
