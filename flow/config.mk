# warminster_acq layout settings

FLOW_SCRIPTS := $(abspath $(dir $(DESIGN_CONFIG)))
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MEMORIES := RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# Design
export DESIGN_NAME = warminster_acq
export DESIGN_NICKNAME = warminster_acq
export PLATFORM = ihp-sg13g2

# Netlist and constraints
# The netlist comes from the project's own synthesis step, so the flow only
# copies it. The constraints are the functional set with the test pins left
# free, so that shift paths also get hold repair.
export SYNTH_NETLIST_FILES ?= $(abspath build/synth/warminster_acq.v)
export SDC_FILE = $(FLOW_SCRIPTS)/flow.sdc

# Macro views
# The memories' GDS is one library that make merges from the kit's two
# before the final stage, with each cell that both hold taken once. Read as
# two files, every shared cell got its shapes twice, because the flow's GDS
# merge adds a cell that it reads again to the one that it has.
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(SRAM_VIEWS)/lef/$(memory).lef)
export ADDITIONAL_GDS = $(WORK_HOME)/sram/sram_macros.gds
export ADDITIONAL_TYP_LIBS = $(foreach memory,$(MEMORIES),$(SRAM_VIEWS)/lib/$(memory)_typ_1p20V_25C.lib)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach memory,$(MEMORIES),$(SRAM_VIEWS)/lib/$(memory)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach memory,$(MEMORIES),$(SRAM_VIEWS)/lib/$(memory)_fast_1p32V_m55C.lib)

# Typical corner, for the hand-off views only
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# Floorplan
# The outline of release 3.0 was sized by flow/floorplan.tcl for 70%
# utilization of its netlist, spare cells included, and is fixed here: a core
# of 2972.64 x 1969.38 um inside five rows (18.9 um) all round. The step
# stops above 72%, since placement adds about 4.5 points of repair, clock and
# hold cells and the placed design must stay within the placement check's 77%.
export DIE_AREA = 0 0 3010.44 2007.18
export CORE_AREA = 18.9 18.9 2991.54 1988.28
export FLOORPLAN_TARGET_UTILIZATION = 0.70
export FLOORPLAN_MAX_UTILIZATION = 0.72
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/pins.tcl

# Soft halos
# The macro placement step puts a 40 um soft blockage round every memory, so
# that global placement leaves the memory edges to the memories' own nets.
export MACRO_PLACE_HALO = 40 40
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/supply_pins.tcl

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
# Timing-driven placement is off because the scan stitch after the first
# placement changes the netlist that its buffering was based on.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/preplace.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/spares.tcl

# Spare cells
# Each cluster holds the gates that the netlist uses most for logic, a
# multiplexer, a buffer and the design's scan flop for a missed state bit,
# with tie cells on the inputs and an antenna diode on each output. The
# floorplan counts their area.
export SPARE_CLUSTERS = 100
export SPARE_CELLS = inv sg13g2_inv_2 nand2_a sg13g2_nand2_1 nand2_b sg13g2_nand2_1 nor2 sg13g2_nor2_1 \
  aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1 aoi22 sg13g2_a22oi_1 mux2 sg13g2_mux2_1 xnor2 sg13g2_xnor2_1 \
  buf sg13g2_buf_4 flop sg13g2_sdfrbpq_1
export SPARE_TIE = sg13g2_tielo
export SPARE_DIODE = sg13g2_antennanp

export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/placed.tcl

# Clock tree
# Timing repair after the tree runs in flow/post_cts.tcl, once the port
# budgets have been read again against the built tree.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl

# Clock cells
# The cells are named, because the tree builder otherwise picks them by a
# measure of the whole netlist. The spare gates and flops took that past its
# limit, and it then kept to the buffers alone: the tree of L27 came out
# 0.5 ns later than that of L21.
export CTS_BUF_LIST = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 \
  sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16

# Tree arguments
# The stock arguments are spelled out so that the layout tool's own options
# (CTS_TOOL_ARGS, from the tools' make include) can follow them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -buf_list {$(CTS_BUF_LIST)} $(CTS_TOOL_ARGS)

# Hold margin
# Repair works on global-route wires. At a margin of 0.1 ns the routed memory
# inputs kept only 0.033 to 0.056 ns at the fast corner; 0.15 left 0.089.
export HOLD_SLACK_MARGIN = 0.15

# Wire parasitics
# The estimates are scaled for each corner as sign-off extracts it.
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# Repair margins
# The margins cover the difference between the estimated wires that repair
# works from and the routed ones. With no margin and nominal wires, sign-off
# found five pins over the Liberty slew limit and memory inputs up to
# 0.164 ns late that the flow had passed.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.2

# Hold ECO
# Memory and register inputs under 0.12 ns of hold on the routed design get
# a delay cell, as long as their setup slack stays above 0.5 ns. The margin
# covers the 8 ps by which the flow's routed hold read better than
# sign-off's in 2.0. At 0.12 ns the routed hold of L65 ended at 0.095 ns, on
# the grids whose clock lead routing had shortened, so 3.0 repairs to
# 0.145 ns.
export ECO_HOLD_MARGIN = 0.145
export ECO_SETUP_FLOOR = 0.5

# Setup ECO
# Paths under this slack on the routed design are repaired before the delay
# cells go in. The block keeps 0.30 ns at the slow corner, and sign-off read
# L18 5 ps better than the flow.
export ECO_SETUP_MARGIN = 0.35

# Fill
# Decap cells are left out because they break Metal1 spacing (M1.b).
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
