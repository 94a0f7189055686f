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

# ============================================================================
# Continuous integration and full sign-off
# ============================================================================

ci:
	.ci/run

signoff-rx_phy:
	signoff run signoff/rx_phy.toml --out $(BUILD)/signoff/rx_phy

signoff-rx_group: signoff-rx_phy
	signoff run signoff/rx_group.toml --out $(BUILD)/signoff/rx_group

signoff: signoff-rx_group

clean:
	rm -rf $(BUILD)/*
