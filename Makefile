# ----------------------------------------------------------------------------
# Makefile  Teramo-PCS build, test and sign-off targets
# ----------------------------------------------------------------------------

SHELL      := /bin/bash
export TMPDIR := /tmp
BUILD      := build
PYTHON     ?= python3

include flow/flow.mk

.PHONY: all bench unit model pymodel murphi checks early ci signoff signoff-rx_phy signoff-rx_group clean

all: ci

# ============================================================================
# Testbench and models
# ============================================================================

bench:
	tb/run_bench.sh $(BUILD)/bench

pymodel:
	$(PYTHON) -m unittest model.test_rxpcs

# Murphi models run outside CI: they need the rumur package
murphi:
	$(MAKE) -C model/murphi all
	$(MAKE) -C model/murphi mutant

model: pymodel murphi

# ============================================================================
# Sign-off command, by level
# ============================================================================

signoff-%-bench:
	signoff run signoff/$*.toml --only lock,design,bench --out $(BUILD)/signoff/$*.bench

signoff-%-early:
	signoff run signoff/$*.toml --early $(EARLY_$*) --out $(BUILD)/signoff/$*.early

EARLY_rx_phy   = $(call FLOW_RESULTS,rx_phy)/3_3_place_gp.odb
EARLY_rx_group = $(call FLOW_RESULTS,rx_group)/1_2_yosys.v

# ============================================================================
# Own checks
# ============================================================================

checks: flow-rx_phy-place
	openroad -python -no_splash -exit scripts/check_floorplan.py --level rx_phy \
	  --config flow/rx_phy/config.mk --limits signoff/rx_phy.limits.toml \
	  $(call FLOW_RESULTS,rx_phy)/3_place.odb

# On the routed databases of both levels. Each check runs on, and the target
# fails at the end if any of them failed. The levels may come from variants
# of their own (PHY_VARIANT, GROUP_VARIANT).
PHY_VARIANT   ?= $(FLOW_VARIANT)
GROUP_VARIANT ?= $(FLOW_VARIANT)
PHY_VIEWS      = $(FLOW_WORK)/results/asap7/rx_phy/$(PHY_VARIANT)
GROUP_VIEWS    = $(FLOW_WORK)/results/asap7/rx_group/$(GROUP_VARIANT)
PHY_FINAL      = $(PHY_VIEWS)/6_final.odb
GROUP_FINAL    = $(GROUP_VIEWS)/6_final.odb
CHECKS      = $(BUILD)/checks

.PHONY: own-checks scan-shift x-check level-latency own-checks-bad-inputs

scan-shift:
	$(PYTHON) scripts/scan_shift_sim.py --level rx_phy --config flow/rx_phy/config.mk \
	  --build $(CHECKS)/scan $(PHY_FINAL)
	$(PYTHON) scripts/scan_shift_sim.py --level rx_group --config flow/rx_group/config.mk \
	  --build $(CHECKS)/scan --partition $(PHY_FINAL) $(GROUP_FINAL)

x-check:
	$(PYTHON) scripts/x_check.py --level rx_phy --build $(CHECKS)/xcheck $(PHY_FINAL)
	$(PYTHON) scripts/x_check.py --level rx_group --build $(CHECKS)/xcheck \
	  --partition $(PHY_FINAL) $(GROUP_FINAL)

# Each level's latency at the partitions' blk_* ports
level-latency:
	scripts/level_latency.sh $(BUILD)/level_latency

# Layout targets, clock trees, flat timing, memory enables and power ratios.
# Flat timing reads the netlists and parasitics that signoff writes.
PHY_SIGNOFF   ?= $(BUILD)/signoff/rx_phy
GROUP_SIGNOFF ?= $(BUILD)/signoff/rx_group
PHY_SYNTH      = $(PHY_VIEWS)/1_synth.odb
GROUP_SYNTH    = $(GROUP_VIEWS)/1_synth.odb

.PHONY: layout-targets clock-trees flat-timing macro-enables power-ratios

layout-targets:
	openroad -python -no_splash -exit scripts/check_layout_targets.py --level rx_phy \
	  --synth $(PHY_SYNTH) $(PHY_FINAL)
	openroad -python -no_splash -exit scripts/check_layout_targets.py --level rx_group \
	  --synth $(GROUP_SYNTH) --partition $(PHY_FINAL) $(GROUP_FINAL)

clock-trees:
	for corner in slow fast; do \
	  spef=$$(echo $$corner | sed 's/slow/SS/;s/fast/FF/'); \
	  CORNER=$$corner DB=$(PHY_FINAL) SPEF=$(PHY_SIGNOFF)/parasitics/$$spef.spef SDC=flow/rx_phy/func.sdc \
	    openroad -no_splash -threads 4 -exit scripts/clock_tree_report.tcl || exit 1; \
	  CORNER=$$corner DB=$(GROUP_FINAL) SPEF=$(GROUP_SIGNOFF)/parasitics/$$spef.spef \
	    LIBS=$(PHY_VIEWS)/rx_phy_$$corner.lib SDC=flow/rx_group/func.sdc \
	    openroad -no_splash -threads 4 -exit scripts/clock_tree_report.tcl || exit 1; \
	done

flat-timing:
	for corner in slow fast; do \
	  spef=$$(echo $$corner | sed 's/slow/SS/;s/fast/FF/'); \
	  CORNER=$$corner TOP_NETLIST=$(GROUP_SIGNOFF)/layout/final.v TOP_SPEF=$(GROUP_SIGNOFF)/parasitics/$$spef.spef \
	    PHY_NETLIST=$(PHY_SIGNOFF)/layout/final.v PHY_SPEF=$(PHY_SIGNOFF)/parasitics/$$spef.spef \
	    REPORT_DIR=$(CHECKS)/flat_$$corner sta -no_splash -threads 4 -exit scripts/flat_timing.tcl || exit 1; \
	done

macro-enables:
	$(PYTHON) scripts/macro_enables.py --build $(CHECKS)/power

power-ratios:
	$(PYTHON) scripts/power_ratios.py --top-netlist $(GROUP_SIGNOFF)/layout/final.v \
	  --phy-netlist $(PHY_SIGNOFF)/layout/final.v --top-spef $(GROUP_SIGNOFF)/parasitics/TT.spef \
	  --phy-spef $(PHY_SIGNOFF)/parasitics/TT.spef --build $(CHECKS)/power

# Bump feed points of the top's drop analysis, from the straps of its grid
.PHONY: bump-sources

bump-sources:
	openroad -python -no_splash -exit scripts/bump_sources.py $(GROUP_FINAL) signoff/rx_group.sources.toml

OWN_LAYOUT_CHECKS = layout-targets clock-trees flat-timing macro-enables power-ratios

own-checks:
	status=0; \
	for check in scan-shift x-check level-latency $(OWN_LAYOUT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "OWN CHECK FAIL: $$check"; status=1; }; \
	done; \
	exit $$status

# Each own check must reject its bad input in tests/cases
own-checks-bad-inputs:
	scripts/bad_inputs.sh $(CHECKS)/bad

# ============================================================================
# Hand-off views of both levels
# ============================================================================

HANDOFF = $(BUILD)/handoff

# Each level from its own variant, the top on the partition's views
PHY_FLOW   = $(MAKE) --no-print-directory FLOW_VARIANT=$(PHY_VARIANT)
GROUP_FLOW = $(MAKE) --no-print-directory FLOW_VARIANT=$(GROUP_VARIANT) PARTITION_DIR=$(abspath $(PHY_VIEWS))

.PHONY: handoff flow-levels

flow-levels:
	$(PHY_FLOW) flow-rx_phy-abstract
	$(GROUP_FLOW) flow-rx_group-abstract

handoff: flow-levels
	mkdir -p $(HANDOFF)/rx_phy $(HANDOFF)/rx_group
	cp $(PHY_VIEWS)/6_final.gds $(PHY_VIEWS)/6_final.v $(PHY_VIEWS)/6_final.spef $(PHY_VIEWS)/rx_phy.lef \
	  $(PHY_VIEWS)/rx_phy_slow.lib $(PHY_VIEWS)/rx_phy_fast.lib $(PHY_VIEWS)/rx_phy_typical.lib \
	  flow/rx_phy/func.sdc flow/rx_phy/shift.sdc flow/rx_phy/mbist.sdc $(HANDOFF)/rx_phy/
	cp $(GROUP_VIEWS)/6_final.gds $(GROUP_VIEWS)/6_final.v $(GROUP_VIEWS)/6_final.spef $(GROUP_VIEWS)/rx_group.lef \
	  $(GROUP_VIEWS)/rx_group_slow.lib $(GROUP_VIEWS)/rx_group_fast.lib $(GROUP_VIEWS)/rx_group_typical.lib \
	  flow/rx_group/func.sdc flow/rx_group/shift.sdc flow/rx_group/mbist.sdc $(HANDOFF)/rx_group/

# ============================================================================
# Continuous integration and full sign-off
# ============================================================================

ci:
	.ci/run

# Each level from its routed database: the partition first, then the top on
# the partition's views. Both levels run whatever the partition's verdict, and
# the target then fails unless each verdict is SIGNOFF PASS, or SIGNOFF OPEN
# with rows of that level in signoff/pending.
.PHONY: signoff-verdicts

signoff-rx_phy: flow-levels
	mkdir -p $(dir $(PHY_SIGNOFF)) $(dir $(GROUP_SIGNOFF))
	signoff run signoff/rx_phy.toml -D variant=$(PHY_VARIANT) --out $(PHY_SIGNOFF) \
	  > $(PHY_SIGNOFF).log 2>&1 || true
	tail -1 $(PHY_SIGNOFF).log

signoff-rx_group: signoff-rx_phy
	signoff run signoff/rx_group.toml -D variant=$(GROUP_VARIANT) -D partition=$(PHY_VARIANT) \
	  --out $(GROUP_SIGNOFF) > $(GROUP_SIGNOFF).log 2>&1 || true
	tail -1 $(GROUP_SIGNOFF).log

signoff-verdicts:
	$(PYTHON) scripts/signoff_verdicts.py signoff/pending rx_phy=$(PHY_SIGNOFF).log \
	  rx_group=$(GROUP_SIGNOFF).log

signoff: signoff-rx_group
	status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory signoff-verdicts || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
