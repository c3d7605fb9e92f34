# ----------------------------------------------------------------------
# flow.mk  Layout stages from the netlist to detailed placement
# ----------------------------------------------------------------------

FLOW_DIR      ?= build/flow
FLOW_NETLIST  ?= build/synth/courser_rtx.v
FLOW_SDC      ?= constraints/func.sdc
FLOW_THREADS  ?= 4
FLOW_TIMEOUT  ?= 3600

FLOW_ENV = RESULTS_DIR=$(FLOW_DIR) SYNTH_NETLIST=$(FLOW_NETLIST) \
           SDC_FILE=$(FLOW_SDC) NUM_CORES=$(FLOW_THREADS)

# ======================================================================
# Stage inputs
# ======================================================================

# A stage is redone when the content of its inputs changes, not their
# dates. Each stage keeps a hash of its inputs and of the command that
# runs it, and the file is rewritten only when that hash changes.
FLOW_COMMON       := flow/settings.tcl flow/flow.mk
FLOW_IN_FLOORPLAN := $(FLOW_NETLIST) flow/2_floorplan.tcl $(FLOW_COMMON)
FLOW_IN_PDN       := $(FLOW_DIR)/2_floorplan.odb flow/3_pdn.tcl $(FLOW_COMMON)
FLOW_IN_PLACE     := $(FLOW_DIR)/3_pdn.odb $(FLOW_SDC) flow/4_place.tcl flow/spares.tcl $(FLOW_COMMON)
FLOW_IN_IR        := $(FLOW_DIR)/4_place.odb $(FLOW_DIR)/bumps.csv flow/ir_place.tcl $(FLOW_COMMON)
FLOW_IN_IMAGE     := $(FLOW_DIR)/4_place.def flow/image.tcl $(FLOW_COMMON)

define flow_hash
	@mkdir -p $(@D)
	@{ echo '$(PNR) $(OPENROAD) $(FLOW_ENV)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define flow_run
	$(FLOW_ENV) timeout $(FLOW_TIMEOUT) $(PNR) flow/$(1).tcl \
	    > $(FLOW_DIR)/$(1).log 2>&1 || (tail -30 $(FLOW_DIR)/$(1).log; rm -f $@; exit 1)
endef

.PHONY: flow-always
flow-always:

$(FLOW_DIR)/2_floorplan.hash: $(FLOW_NETLIST) flow-always
	$(call flow_hash,$(FLOW_IN_FLOORPLAN))
$(FLOW_DIR)/3_pdn.hash: $(FLOW_DIR)/2_floorplan.odb flow-always
	$(call flow_hash,$(FLOW_IN_PDN))
$(FLOW_DIR)/4_place.hash: $(FLOW_DIR)/3_pdn.odb flow-always
	$(call flow_hash,$(FLOW_IN_PLACE))
$(FLOW_DIR)/ir_place.hash: $(FLOW_DIR)/4_place.odb flow-always
	$(call flow_hash,$(FLOW_IN_IR))
$(FLOW_DIR)/place.png.hash: $(FLOW_DIR)/4_place.odb flow-always
	$(call flow_hash,$(FLOW_IN_IMAGE))

# ======================================================================
# Stages
# ======================================================================

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.hash
	$(call flow_run,2_floorplan)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/3_pdn.hash
	$(call flow_run,3_pdn)

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_place.hash
	$(call flow_run,4_place)
	grep -E "^(scan swap|worst slack|tns|wns|Design area|threshold mix)" $(FLOW_DIR)/4_place.log

$(FLOW_DIR)/ir_place.rpt: $(FLOW_DIR)/ir_place.hash
	$(call flow_run,ir_place)
	cat $@

# The router draws no pictures, so OpenROAD draws from the DEF.
$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.png.hash
	$(if $(OPENROAD),,$(error OPENROAD, the command that runs an OpenROAD script, is not set))
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_DIR)/4_place.def IMAGE_FILE=$@ \
	    timeout $(FLOW_TIMEOUT) $(OPENROAD) flow/image.tcl > $(FLOW_DIR)/place_image.log 2>&1 \
	    || (tail -30 $(FLOW_DIR)/place_image.log; exit 1)

$(FLOW_DIR)/2_floorplan.def: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/3_pdn.def $(FLOW_DIR)/bumps.csv $(FLOW_DIR)/bumps.toml: $(FLOW_DIR)/3_pdn.odb
$(FLOW_DIR)/4_place.def: $(FLOW_DIR)/4_place.odb

.PHONY: floorplan pdn place ir-place floorplan-check
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb $(FLOW_DIR)/place.png
ir-place: $(FLOW_DIR)/ir_place.rpt

# ======================================================================
# Floorplan and pin rules on the placed design
# ======================================================================

# The check reads the stage's database, which holds the spare cells'
# dont_touch marks. CHECK_STAGE=final holds the finished layout to it.
CHECK_STAGE ?= 4_place

floorplan-check: $(FLOW_DIR)/$(CHECK_STAGE).odb
	CHECK_ODB=$(FLOW_DIR)/$(CHECK_STAGE).odb RESULTS_DIR=$(FLOW_DIR) timeout 900 $(PNR) tests/floorplan_check.tcl
