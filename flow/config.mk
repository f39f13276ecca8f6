# DESIGN
export PROJECT_ROOT    := $(abspath $(dir $(DESIGN_CONFIG))/..)
export DESIGN_NAME      = palmchat_bf
export DESIGN_NICKNAME  = palmchat_bf
export PLATFORM         = ihp-sg13g2
export FLOW_VARIANT     = base
export NUM_CORES        = 12

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))

export SDC_FILE = $(PROJECT_ROOT)/constraints/palmchat_bf.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8510

# MACROS AND PADS
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS  = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)

# Both corners are loaded in every stage, so repair sees setup at slow and hold at fast. Wire parasitics
# are fitted to sign-off's extraction, at max RC for the slow corner and min RC for the fast one.
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/wire_rc.tcl

# SYNTHESIS
# Yosys's own generic ABC pass ran for over 25 minutes on the flat netlist without finishing, so it is
# skipped. The Liberty mapping that follows does the real mapping.
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_keep_pads.tcl

# ABC must never map logic onto the pads. The platform adds its own cells to the list.
export DONT_USE_CELLS = sg13g2_IOPad*

# FLOORPLAN
# Die and core are derived in the floorplan section of the specification.
export DIE_AREA    = 0 0 3172 3172
export CORE_AREA   = 372 370.44 2798.4 2797.2

export FOOTPRINT_TCL       = $(PROJECT_ROOT)/flow/pad_ring.tcl
export MAKE_TRACKS         = $(PROJECT_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL       = $(PROJECT_ROOT)/flow/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macro_place.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/pdn.tcl
export DONT_BUFFER_PORTS   = 1

# PLACEMENT
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1

# Slew and capacitance are repaired to 20% inside their limits after placement and after global route, so
# that nets which the router lengthens around the macros still meet them.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# CLOCK TREE
# The macros' clock pins are taken off clk_core before the tree and hung on an early branch after it.
# Timing repair runs in the hook, once the branch exists and the constraints have been read again.
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/clock_macros.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/clock_tree.tcl
export PROJECT_SDC            = $(PROJECT_ROOT)/constraints/palmchat_bf.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SNAPSHOTS          = 1
# Clusters of 8 keep Liberty's fanout limit. The tree builder's own wire repair is left out, since it
# legalises its buffers onto the macro edges, and flow/clock_tree.tcl buffers the long clock wires instead.
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 400
# Setup is repaired with 0.25 ns in hand at global route, since the closure chip's core logic read 0.21 ns
# worse extracted than at global route. flow/clock_tree.tcl repairs with 0.3 ns after the tree, since
# placement parasitics cannot see the routes around the macros. Hold keeps 0.1 ns at the fast corner.
# flow/test_hold.tcl keeps 0.3 ns on the rx registers in shift and capture at both corners, since routing
# took 0.33 ns of hold into the rx test clock on the closure chip.
export HOLD_SLACK_MARGIN      = 0.1
export TEST_MODE_HOLD_MARGIN  = 0.3
export SETUP_SLACK_MARGIN     = 0.25

# ROUTING
# TopMetal2 carries power only.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
# The clock tree's figures with global-route parasitics.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route_report.tcl

# DETAILED ROUTING
# Decap cells go in before the router (flow/decap.tcl), which then keeps Metal1 clear of them. Plain fill
# cells go in after the router and its antenna diodes, since decap placed after routing breaks M1.b.
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/decap.tcl
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2
export POST_FILLCELL_TCL    = $(PROJECT_ROOT)/flow/supply_pins.tcl

# FINISHING
export USE_FILL = 1
