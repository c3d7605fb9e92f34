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
# Documentation figure
# ======================================================================

# The placed layout, drawn at a scale that shows the standard cells and
# then scaled down and reduced to 32 colours for the README.
.PHONY: figures
figures: $(FLOW_DIR)/place.png
	convert $< -resize 1800x -colors 32 -strip doc/figures/place.png
