# ----------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of courser_rtx
# ----------------------------------------------------------------------

SHELL := /bin/bash

.DEFAULT_GOAL := all

# OpenROAD itself, for pictures and the project's checks
OPENROAD ?= openroad -no_init -no_splash -exit

# Checks read the layout's netlist
SLVT_NETLIST ?= build/flow/5_scan.v

include tools/tools.mk
include flow/flow.mk
include flow/scan.mk
include model/Makefile.inc
include flow/route.mk
include flow/views.mk
include tests/checks.mk

SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/courser_rtx.toml
SIGNOFF_OUT    ?= build/signoff
CI_EQ_WALL_S   ?= 600

# ======================================================================
# Main targets
# ======================================================================

.PHONY: all ci bench early

all: place

# Testbench on the RTL, through the sign-off command
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Constraints and taps on the placed, scan-stitched design
early: $(FLOW_DIR)/5_scan.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_scan.def --out $(SIGNOFF_OUT)/early

# The stitched netlist against the RTL
eqcheck-layout: $(FLOW_DIR)/5_scan.odb

# A miss of one of the project's own checks fails CI unless signoff/pending
# lists it under the check's name.
.PHONY: eqcheck-ci
eqcheck-ci: $(FLOW_DIR)/5_scan.odb
	$(MAKE) eqcheck-layout EQ_WALL_S=$(CI_EQ_WALL_S) || tests/listed_miss.sh eqcheck_layout

# What every landing must pass
ci: bench place scan floorplan-check scan-shift xcheck early eqcheck-ci
	$(MAKE) slvt-share

# ======================================================================
# Whole sign-off
# ======================================================================

# The layout to GDS and its hand-off views, the sign-off command on it, and
# the project's own checks on the final netlist. Every part runs, and the
# target fails if any of them failed.
SIGNOFF_CHECKS := scan-shift xcheck sram-enables slvt-share utilization power eqcheck-layout

.PHONY: signoff
signoff:
	$(MAKE) gds handoff
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) $$check SLVT_NETLIST=$(FLOW_DIR)/final.v UTIL_DEF=$(FLOW_DIR)/final.def \
	        POWER_NETLIST=$(FLOW_DIR)/final.v POWER_SPEF=$(FLOW_DIR)/final.spef \
	        POWER_DEF=$(FLOW_DIR)/final.def || { echo "FAILED $$check"; status=1; }; \
	done; \
	exit $$status

# ======================================================================
# Documentation figure
# ======================================================================

# The placed layout, drawn at a scale that shows the standard cells and
# then scaled down and reduced to 32 colours for the README.
.PHONY: figures
figures: $(FLOW_DIR)/place.png
	convert $< -resize 1800x -colors 32 -strip doc/figures/place.png
