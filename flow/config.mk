export DESIGN_NAME     = c2d
export DESIGN_NICKNAME = c2d
export PLATFORM        = sky130hd

BLOCK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS := $(BLOCK_ROOT)/flow

# DESIGN
export SYNTH_NETLIST_FILES ?= $(BLOCK_ROOT)/build/synth/c2d.v
export SDC_FILE            ?= $(BLOCK_ROOT)/constraints/c2d.sdc

# MACRO VIEWS
# The LEF copies carry antenna gate area on the SRAM inputs, which the kit's
# views lack, so that the router protects those nets.
SRAM_LEF_DIR ?= $(BLOCK_ROOT)/build/flow/views
SRAM_LIB_DIR ?= $(BLOCK_ROOT)/build/synth/lib
SRAM_GDS_DIR  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds
SRAM_MACROS   = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_LEF_DIR)/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAM_MACROS),$(SRAM_GDS_DIR)/$(m).gds)
SRAM_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(m)_TT_1p8V_25C.lib)

# CORNERS
# The SRAMs have a typical view only, so both corners use it.
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3
export IO_PLACER_H           = met3
export IO_PLACER_V           = met2

# FLOORPLAN
# The outline was frozen with the RTL: the core is the 3:2 rectangle that
# gives the synthesized netlist 45% starting utilization, on whole sites and
# rows, and the die is 5 um larger on each side. A later netlist keeps it, so
# the macros and pins stay where they are.
export DIE_AREA  = 0 0 3133.915 2092.715
export CORE_AREA = 5.06 5.44 3128.46 2086.24
export PRE_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/revision_ties.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl

export MACRO_PLACE_HALO    = 6 6
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/reserved_tracks.tcl

# PLACE
export PLACE_DENSITY               = 0.55
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_TCL        = $(FLOW_SCRIPTS)/padding.tcl
export POST_GLOBAL_PLACE_TCL       = $(FLOW_SCRIPTS)/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL        = $(FLOW_SCRIPTS)/padding.tcl

# CLOCK TREE
# The builder makes the tree of the registers and clock gates, with leaf
# clusters of up to 40 sinks within 150 um. The SRAM clock pins are taken off
# clk before it runs and get runs of their own through the channels after it
# (clock_macros.tcl, from the post-tree hook). CTS_TOOL_ARGS carries options
# of the router's own, set in the tools include.
#
# Given no list, the builder keeps to the buf_1 family at 11.111 ns, so
# that every path from the port to a register is built alike, and reports
# that this adds 35% to the tree's latency. That tree put 3.90 ns of
# insertion and 0.69 ns of skew at ss. The list names every buffer and
# inverter size, as the builder chose from at 13.333 ns.
export CTS_BUF_LIST = $(foreach size,1 2 4 6 8 12 16,sky130_fd_sc_hd__inv_$(size)) \
	$(foreach size,1 2 4 8 16,sky130_fd_sc_hd__clkinv_$(size)) \
	$(foreach size,1 2 4 6 8 12 16,sky130_fd_sc_hd__buf_$(size)) \
	$(foreach size,1 2 4 8 16,sky130_fd_sc_hd__clkbuf_$(size))
export CTS_ARGS = -sink_clustering_size 40 -sink_clustering_max_diameter 150 \
	-buf_list {$(CTS_BUF_LIST)} $(CTS_TOOL_ARGS)
export HOLD_SLACK_MARGIN      = 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC        = $(BLOCK_ROOT)/constraints/c2d.sdc
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_repair.tcl

# GLOBAL ROUTE
# The flow's own antenna repair after global routing has no margin, so the
# hook does it instead.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/antennas.tcl
export SKIP_ANTENNA_REPAIR   = 1

# DETAILED ROUTE
# Diodes that the antenna repair adds after routing must keep the padding too.
export PRE_DETAIL_ROUTE_TCL         = $(FLOW_SCRIPTS)/detail_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FILL
export PRE_FILLCELL_TCL = $(FLOW_SCRIPTS)/padding.tcl

# ECO
# The repair after routing times each corner on its own extraction, with the
# kit's max rules at the slow corner, nom at the typical and min at the fast
# one. The typical corner is reported, not repaired. The margins cover the
# stage's own extraction, which read endpoints of the routed block up to
# 26 ps (setup, slow) and 35 ps (hold, fast) better than sign-off does.
RC_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
export TYPICAL_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS)
export ECO_RC_RULES = slow $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre \
	typical $(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre \
	fast $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre
export ECO_CUT_LEF      = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN  = 0.05

# FINAL REPORT
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report.tcl
