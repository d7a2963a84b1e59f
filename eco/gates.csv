instance,pin,leaves,joins,reason
spare_043_flop,CLK,spare_043_low_1,clknet_leaf_122_clk,clock of irq_status[7] from a leaf that clocks irq_status[0] and irq_status[2]
spare_043_flop,RESET_B,spare_043_low_1,net38903,core reset from the buffer that resets irq_status[6]
spare_043_flop,D,spare_043_low_1,eco_irq_status_7_next,next state of irq_status[7]
spare_043_flop,Q,,eco_irq_status_7,irq_status[7]
spare_043_nand2_a,A,spare_043_low_1,_064749_,IRQ_STATUS write strobe of bits 0 to 6
spare_043_nand2_a,B,spare_043_low_2,net15498,wdata[7]
spare_043_nand2_a,Y,,eco_irq_status_7_clear_n,low when a write of 1 clears irq_status[7]
spare_043_nand2_b,A,spare_043_low_2,eco_irq_status_7,irq_status[7]
spare_043_nand2_b,B,spare_043_low_2,eco_irq_status_7_clear_n,clear of irq_status[7]
spare_043_nand2_b,Y,,eco_irq_status_7_keep_n,low when irq_status[7] is set and not cleared
spare_043_nor2,A,spare_043_low_2,u_energy.scratch_sat,clamp pulse that sets STATUS SCRATCH_SAT
spare_043_nor2,B,spare_043_low_2,u_gridupd.grid_sat,clamp pulse that sets STATUS GRID_SAT
spare_043_nor2,Y,,eco_clamp_n,low in a cycle with a clamp pulse
spare_043_oai21,A1,spare_043_low_2,eco_clamp_n,clamp pulse; with A2 left tied low the cell is a NAND2
spare_043_oai21,B1,spare_043_low_2,eco_irq_status_7_keep_n,held value of irq_status[7]
spare_043_oai21,Y,,eco_irq_status_7_next,next state of irq_status[7]: a clamp pulse wins over a clear
spare_043_aoi22,A1,spare_043_low_0,net38755,IRQ_STATUS read select of the read multiplexer
spare_043_aoi22,A2,spare_043_low_0,eco_irq_status_7,irq_status[7]
spare_043_aoi22,B1,spare_043_low_0,eco_irq_enable_read,IRQ_ENABLE read select
spare_043_aoi22,B2,spare_043_low_0,eco_irq_enable_7,irq_enable[7]
spare_043_aoi22,Y,,eco_read_7_term_n,low when bit 7 of IRQ_STATUS or IRQ_ENABLE is read as 1
spare_043_aoi21,A1,spare_043_low_0,_064163_,read term of DOPPLER_BASE and DOPPLER_STEP bit 7
spare_043_aoi21,A2,spare_043_low_0,eco_read_7_term_n,new read term; with B1 left tied low the cell is a NAND2
spare_043_aoi21,Y,,eco_read_7_terms,the two read terms
spare_043_inv,A,spare_043_low_1,eco_read_7_terms,the two read terms
spare_043_inv,Y,,eco_read_7_terms_n,low when either term reads 1
_131202_,A,_064163_,eco_read_7_terms_n,bit 7 of the read multiplexer takes the new term on its input with 1.7 ns more slack than the others
spare_062_flop,CLK,spare_062_low_1,clknet_leaf_123_clk,clock of irq_enable[7] from the leaf that clocks irq_status[3] to irq_status[6]
spare_062_flop,RESET_B,spare_062_low_1,net38903,core reset from the buffer that resets irq_status[6]
spare_062_flop,D,spare_062_low_1,eco_irq_enable_7_next,next state of irq_enable[7]
spare_062_flop,Q,,eco_irq_enable_7,irq_enable[7]
spare_043_mux2,A0,spare_043_low_1,eco_irq_enable_7,held value of irq_enable[7]
spare_043_mux2,A1,spare_043_low_1,net15498,wdata[7]
spare_043_mux2,S,spare_043_low_1,_062114_,IRQ_ENABLE write strobe of bits 0 to 6
spare_043_mux2,X,,eco_irq_enable_7_next,next state of irq_enable[7]
spare_062_nor2,A,spare_062_low_2,_005488_,first input of the IRQ_ENABLE read select
spare_062_nor2,B,spare_062_low_2,_061973_,second input of the IRQ_ENABLE read select
spare_062_nor2,Y,,eco_irq_enable_read,copy of the IRQ_ENABLE read select; the original drives eight loads
spare_062_xnor2,A,spare_062_low_3,_009834_,interrupt term of bit 6; with B left tied low the cell is an inverter
spare_062_xnor2,Y,,eco_irq_pair_6,bit 6 of IRQ_STATUS and IRQ_ENABLE both set
spare_062_aoi21,A1,spare_062_low_0,eco_irq_status_7,irq_status[7]
spare_062_aoi21,A2,spare_062_low_0,eco_irq_enable_7,irq_enable[7]
spare_062_aoi21,B1,spare_062_low_0,eco_irq_pair_6,bit 6 pair
spare_062_aoi21,Y,,eco_irq_terms_6_7_n,low when bit 6 or bit 7 requests the interrupt
_091736_,D,_009834_,eco_irq_terms_6_7_n,irq_pending takes bits 6 and 7 on the input that bit 6 had
