# ----------------------------------------------------------------------------
# flow.mk  OpenROAD-flow-scripts targets for both levels
# ----------------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
FLOW_PROJECT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK     ?= $(FLOW_PROJECT)/build/flow
FLOW_VARIANT  ?= base
FLOW_CORES    ?= 8
FLOW_RESULTS   = $(FLOW_WORK)/results/asap7/$(1)/$(FLOW_VARIANT)

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS with '=', so
# only the command line can add to it.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

flow_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_PROJECT)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS)

# ============================================================================
# Stages, for LEVEL rx_phy or rx_group
# ============================================================================

# Every stage saves its database, and make restarts from the first stage
# whose inputs changed. A changed hook script is no input of make's: restart
# with flow-LEVEL-orfs ORFS_TARGET=clean_floorplan (or clean_place).

.PHONY: flow-%-synth flow-%-floorplan flow-%-gp flow-%-place flow-%-cts flow-%-route flow-%-final
.PHONY: flow-%-report flow-%-outline flow-%-picture flow-%-check

flow-%-synth:
	$(call flow_orfs,$*) synth

flow-%-floorplan:
	$(call flow_orfs,$*) floorplan

flow-%-gp:
	$(call flow_orfs,$*) 3_3_place_gp

flow-%-place:
	$(call flow_orfs,$*) place

flow-%-cts:
	$(call flow_orfs,$*) cts

flow-%-route:
	$(call flow_orfs,$*) route

# Routed database, post-route repair and threshold-voltage swaps, GDS,
# extracted parasitics and the final reports. The repair and the swaps run
# once on each new routed database: their stamp
# holds the checksum of the database that it wrote, so that a database
# routed again, whatever its date, is repaired again. A dry run (make -n)
# neither repairs nor stamps.
FLOW_DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))

flow-%-final:
	$(call flow_orfs,$*) 5_2_route
	results=$(call FLOW_RESULTS,$*); \
	if [ -n "$(FLOW_DRY_RUN)" ]; then \
	  echo "post-route repair of $$results/5_2_route.odb when its checksum differs from 5_2_eco.stamp"; \
	elif [ "$$(cat $$results/5_2_eco.stamp 2>/dev/null)" != "$$(md5sum < $$results/5_2_route.odb)" ]; then \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-$*-eco && \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-$*-vt-stage && \
	  md5sum < $$results/5_2_route.odb > $$results/5_2_eco.stamp; \
	fi
	$(call flow_orfs,$*) finish

flow-%-report: flow-%-place
	$(call flow_orfs,$*) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report

# Post-route repair as a stage of its own, on the routed database; the
# stages from 5_3_fillcell on then continue from it (flow-LEVEL-final)
.PHONY: flow-%-eco

flow-%-eco:
	$(call flow_orfs,$*) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/scripts/eco_stage.tcl \
	  RUN_LOG_NAME_STEM=5_2_eco

# Threshold-voltage swaps along the worst setup and hold paths of the
# repaired routed database (vt_swap_stage.tcl); no wire moves.
# flow-LEVEL-vt-swap runs them on a database that flow-LEVEL-final has
# already repaired and stamps the result, so that final goes on to fill.
.PHONY: flow-%-vt-stage flow-%-vt-swap

# A variant's clock-tree swaps, named by its own tree, are in
# flow/LEVEL/vt_clock_NAME.tcl where that file exists, NAME the variant
# unless VT_CLOCK_NAME names another of the same tree.
VT_CLOCK_NAME ?= $(FLOW_VARIANT)
vt_clock_tcl = $(wildcard $(FLOW_PROJECT)/flow/$(1)/vt_clock_$(VT_CLOCK_NAME).tcl)

flow-%-vt-stage:
	$(call flow_orfs,$*) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/scripts/vt_swap_stage.tcl \
	  RUN_LOG_NAME_STEM=5_2_vt_swap VT_SWAP_CLOCK_TCL=$(call vt_clock_tcl,$*)

flow-%-vt-swap: flow-%-vt-stage
	md5sum < $(call FLOW_RESULTS,$*)/5_2_route.odb > $(call FLOW_RESULTS,$*)/5_2_eco.stamp

# Clock-tree edits alone on a routed database (flow/LEVEL/eco_clock_NAME.tcl,
# NAME the variant unless ECO_CLOCK_NAME is given, whose names are those of
# the database that it edits), with the nets of
# the moved cells and their neighbours routed again. flow-LEVEL-final then
# repairs on parasitics extracted from the edited tree.
.PHONY: flow-%-eco-clock
ECO_CLOCK_NAME ?= $(FLOW_VARIANT)

flow-%-eco-clock:
	$(call flow_orfs,$*) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/scripts/eco_stage.tcl \
	  RUN_LOG_NAME_STEM=5_2_eco_clock ECO_REPAIR=0 ECO_REROUTE=changed \
	  ECO_CLOCK_TCL=$(FLOW_PROJECT)/flow/$*/eco_clock_$(ECO_CLOCK_NAME).tcl

# Placement edits of other cells alone, likewise (flow/LEVEL/eco_edit_NAME.tcl)
.PHONY: flow-%-eco-edit
ECO_EDIT_NAME ?= $(FLOW_VARIANT)

flow-%-eco-edit:
	$(call flow_orfs,$*) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/scripts/eco_stage.tcl \
	  RUN_LOG_NAME_STEM=5_2_eco_edit ECO_REPAIR=0 ECO_REROUTE=changed \
	  ECO_EDIT_TCL=$(FLOW_PROJECT)/flow/$*/eco_edit_$(ECO_EDIT_NAME).tcl

# Layout picture of a saved stage
PICTURE_STAGE ?= 3_place

flow-%-picture:
	PICTURE_DB=$(call FLOW_RESULTS,$*)/$(PICTURE_STAGE).odb \
	PICTURE_PNG=$(FLOW_WORK)/reports/asap7/$*/$(FLOW_VARIANT)/$(PICTURE_STAGE).png \
	  openroad -no_splash -exit $(FLOW_PROJECT)/flow/scripts/picture.tcl

# The placed level against its floorplan and scan targets
flow-%-check:
	openroad -python -no_splash -exit $(FLOW_PROJECT)/scripts/check_floorplan.py \
	  --level $* --config $(FLOW_PROJECT)/flow/$*/config.mk \
	  --limits $(FLOW_PROJECT)/signoff/$*.limits.toml $(call FLOW_RESULTS,$*)/3_place.odb

# Outline from the first synthesis, for the level's DIE_AREA and CORE_AREA
flow-%-outline:
	openroad -python -no_splash -exit $(FLOW_PROJECT)/flow/floorplan/floorplan.py outline $* \
	  $(call FLOW_RESULTS,$*)/1_synth.odb

# ============================================================================
# Hardened views: the partition's for the top, the top's for hand-off
# ============================================================================

.PHONY: flow-%-abstract

# One session a corner: with several corners loaded, every view gets the slow
# clock-to-output
flow-%-abstract: flow-%-final
	$(call flow_orfs,$*) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/scripts/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_slow ABSTRACT_CORNER=slow
	$(call flow_orfs,$*) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/scripts/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_fast ABSTRACT_CORNER=fast
	$(call flow_orfs,$*) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/scripts/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_typical ABSTRACT_CORNER=typical

# ============================================================================
# Continuous integration
# ============================================================================

# rx_phy through global placement, held to its constraints, macros, supplies
# and floorplan targets. The placement is neither timing nor routability
# driven here, which takes the stage from about 8 minutes to about 2, and
# none of these checks depends on it.
CI_VARIANT ?= ci
CI_ARGS     = FLOW_VARIANT=$(CI_VARIANT) FLOW_ARGS="GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 $(FLOW_ARGS)"

.PHONY: flow-ci

flow-ci:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-rx_phy-gp $(CI_ARGS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-rx_phy-orfs $(CI_ARGS) \
	  ORFS_TARGET="run RUN_SCRIPT=$(FLOW_PROJECT)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=3_ci_checks"
	openroad -python -no_splash -exit $(FLOW_PROJECT)/scripts/check_floorplan.py \
	  --level rx_phy --config $(FLOW_PROJECT)/flow/rx_phy/config.mk \
	  --limits $(FLOW_PROJECT)/signoff/rx_phy.limits.toml --global-placement \
	  $(FLOW_WORK)/results/asap7/rx_phy/$(CI_VARIANT)/3_3_place_gp.odb

# ============================================================================
# Any other ORFS target, for a restart from one stage (ORFS_TARGET=clean_place)
# ============================================================================

.PHONY: flow-%-orfs

flow-%-orfs:
	$(call flow_orfs,$*) $(ORFS_TARGET)

# ============================================================================
# Partition views from global placement, for the top's synthesis in CI
# ============================================================================

.PHONY: flow-rx_phy-abstract-gp

flow-rx_phy-abstract-gp:
	$(call flow_orfs,rx_phy) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/scripts/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_gp_slow ABSTRACT_CORNER=slow ABSTRACT_SOURCE=3_3_place_gp
	$(call flow_orfs,rx_phy) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/scripts/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_gp_fast ABSTRACT_CORNER=fast ABSTRACT_SOURCE=3_3_place_gp
	$(call flow_orfs,rx_phy) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/scripts/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_gp_typical ABSTRACT_CORNER=typical ABSTRACT_SOURCE=3_3_place_gp
