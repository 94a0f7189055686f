# ----------------------------------------------------------------------------
# config.mk  rx_group top flow settings
# ----------------------------------------------------------------------------

export PROJECT_DIR     := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR        := $(PROJECT_DIR)/flow
RTL_DIR                ?= $(PROJECT_DIR)/rtl
PARTITION_DIR          ?= $(WORK_HOME)/results/asap7/rx_phy/$(FLOW_VARIANT)

export DESIGN_NAME      = rx_group
export DESIGN_NICKNAME  = rx_group
export PLATFORM         = asap7

export VERILOG_FILES    = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE         = $(FLOW_DIR)/rx_group/flow.sdc
export FLOW_SDC_FILE    = $(SDC_FILE)

# ============================================================================
# Libraries and corners
# ============================================================================

# The partition enters as its abstract: LEF and one Liberty view a corner.
# Synthesis takes its ports from the RTL as a black box, because a Liberty
# cell has no parameters to match the RTL instance.
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export SYNTH_BLACKBOXES = rx_phy
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PARTITION_DIR)/rx_phy.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PARTITION_DIR)/rx_phy_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PARTITION_DIR)/rx_phy_fast.lib

# The typical corner serves only the top's hand-off timing view
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PARTITION_DIR)/rx_phy_typical.lib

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

# Four partitions in a row on the south edge and the top band above them
# (floorplan.py outline), with the core a row pair inside the die
export DIE_AREA           = 0 0 749.52 168.48
export CORE_AREA          = 0 0.54 749.52 167.94
export FLOORPLAN_LEVEL    = rx_group
export FOOTPRINT_TCL      = $(FLOW_DIR)/scripts/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/macro_keepouts.tcl
export PDN_TCL            = $(FLOW_DIR)/scripts/grid.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/scripts/supply_pins.tcl
export SUPPLY_PIN_LAYER   = M9
export MACRO_ROWS_HALO_X  = 1.0
export MACRO_ROWS_HALO_Y  = 1.0
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10

# ============================================================================
# Placement
# ============================================================================

export SCAN_CHAIN_CLOCKS              = fabric_clk 2 core_clk 14
export SCAN_CHAIN_LIMIT               = 350
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/scripts/place_prepare.tcl
export POST_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/scripts/supply_connect.tcl
export POST_DETAIL_PLACE_TCL          = $(FLOW_DIR)/scripts/post_detail_place.tcl
export PLACE_DENSITY                  = 0.55
export MIN_ROUTING_LAYER              = M2
export MAX_ROUTING_LAYER              = M7

# Placement-based timing with the routed wires' capacitance (wire_rc.tcl)
export LAYER_PARASITICS_FILE          = $(FLOW_DIR)/scripts/wire_rc.tcl

# ============================================================================
# Clock tree
# ============================================================================

# BUFx12 on the M5 wire estimate, as in the partition: with the platform's
# clock wire estimate and buffers the top's registers spread over 188 ps
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl
export POST_CTS_REPAIR_DESIGN = 1
export PARTITION_CLOCK_DELAY_TCL = $(FLOW_DIR)/scripts/partition_clock_delay.tcl

# ============================================================================
# Routing, GDS and final report
# ============================================================================

# Repair on the routed database is a stage of its own (make
# flow-rx_group-eco). Run 16's incremental reroute after it stopped with
# DRT-1231 on an untouched pin, so every signal wire is routed again from
# the kept global routes.
export ECO_REROUTE     = all

# A repair with every wire routed again costs a second detailed route
# (107 minutes in run 47), so the stage after the route only extracts and
# reports, and the swap stage mends what the route left, moving no wire
export ECO_REPAIR      = 0

# The partition's own layout joins the merge, the memory model has none
export ADDITIONAL_GDS  = $(PARTITION_DIR)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# The platform gives M8 and M9 no resistance, which stops the drop analysis
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/upper_layer_rc.tcl

# Threshold-voltage swaps after the post-route repair (vt_swap_stage.tcl):
# setup paths to +3 ps; a 5 ps hold margin is kept for flat timing, where hold
# across the partition pins read a few ps worse than at either level alone
export VT_SWAP_SETUP_TARGET    = 3
export VT_SWAP_HOLD_MARGIN     = 5
