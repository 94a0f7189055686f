# ----------------------------------------------------------------------------
# config.mk  rx_phy partition flow settings
# ----------------------------------------------------------------------------

export PROJECT_DIR     := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR        := $(PROJECT_DIR)/flow
RTL_DIR                ?= $(PROJECT_DIR)/rtl

export DESIGN_NAME      = rx_phy
export DESIGN_NICKNAME  = rx_phy
export PLATFORM         = asap7

export VERILOG_FILES    = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE         = $(FLOW_DIR)/rx_phy/flow.sdc
export FLOW_SDC_FILE    = $(SDC_FILE)

# ============================================================================
# Libraries and corners
# ============================================================================

# LVT first: it gives the registers and the clock buffers
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The typical corner serves only the partition's timing view for the top
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND        = slang
export SYNTH_SCRIPT              = $(FLOW_DIR)/scripts/synth.tcl
export SYNTH_ARGS                = -noabc
export ADDER_MAP_FILE            =
export ABC_CLOCK_PERIOD_IN_PS    = 941
export CLOCK_GATE_MIN_REGISTERS  = 4
export SYNTH_MEMORY_MAX_BITS     = 4096

# ============================================================================
# Floorplan
# ============================================================================

# Outline from the first synthesis at 52% utilization and 3:2 (floorplan.py outline),
# with the core a row pair inside the die so that the outer rails keep their vias
export DIE_AREA          = 0 0 178.2 118.8
export CORE_AREA         = 0 0.54 178.2 118.26
export FLOORPLAN_LEVEL   = rx_phy
export FOOTPRINT_TCL     = $(FLOW_DIR)/scripts/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/macro_keepouts.tcl
export PDN_TCL           = $(FLOW_DIR)/scripts/grid.tcl
export POST_PDN_TCL      = $(FLOW_DIR)/scripts/supply_pins.tcl
export SUPPLY_PIN_LAYER  = M6
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export SETUP_SLACK_MARGIN = 0

# Hold inside the partition reads a few ps worse in flat timing than alone
export HOLD_SLACK_MARGIN  = 10

# ============================================================================
# Placement
# ============================================================================

export SCAN_CHAIN_CLOCKS              = core_clk 33
export SCAN_CHAIN_LIMIT               = 350
export INPUT_REGISTER_PORTS           = pma_data* pma_valid*
export INPUT_REGISTER_DISTANCE        = 10
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/scripts/place_prepare.tcl
export POST_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/scripts/supply_connect.tcl
export POST_DETAIL_PLACE_TCL          = $(FLOW_DIR)/scripts/post_detail_place.tcl
export PLACE_DENSITY                  = 0.62
export MIN_ROUTING_LAYER              = M2
export MAX_ROUTING_LAYER              = M5

# Placement-based timing with the routed wires' capacitance (wire_rc.tcl)
export LAYER_PARASITICS_FILE          = $(FLOW_DIR)/scripts/wire_rc.tcl

# ============================================================================
# Clock tree
# ============================================================================

# BUFx12 on the M5 wire estimate: the platform's default clock wire of
# 51 ohm/um and BUFx24 leaves gave 140 ps of spread at the registers
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl

# ============================================================================
# Routing and GDS
# ============================================================================

# Routed nets of run 12 were far longer than the placement estimate, so
# they are repaired on global-route parasitics. Repair on the routed
# database is a stage of its own (make flow-rx_phy-eco).
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/scripts/pre_global_route.tcl

export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/scripts/post_global_route.tcl

# Hold is repaired after the global route too: run 21's repair of hold on
# the routed database took 1,028 buffers and a detailed route of its own
export GRT_HOLD_REPAIR         = 1

# The repair's new cells took run 21's incremental detailed route to an
# untouched pin without access (DRT-1231), so a repair routes every signal
# wire again from the kept global routes
export ECO_REROUTE             = all

# The partition's detailed route takes over two hours here, and a repair
# with every wire routed again would take as long, so the stage after the
# route only extracts and reports, and the swap stage below mends what the
# route left, moving no wire. Run 55's global-route repair ended at -6.0 ps.
export ECO_REPAIR              = 0

# Threshold-voltage swaps after the post-route repair (vt_swap_stage.tcl):
# setup paths to +3 ps, keeping 3 ps of hold: the pma_* inputs' window
# between the fast corner's hold and the slow corner's setup is narrow
export VT_SWAP_SETUP_TARGET    = 3
export VT_SWAP_HOLD_MARGIN     = 3

# The post-route repair's incremental global route keeps the clock nets
# between branch points on M4 and M5 (post_route_eco.tcl)
export ECO_CLOCK_LAYERS        = M4-M5

# The project's macro model has no layout
export GDS_ALLOW_EMPTY = fake.*
