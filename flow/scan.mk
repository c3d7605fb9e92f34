# ----------------------------------------------------------------------
# scan.mk  Scan stitching stage and the shift simulation
# ----------------------------------------------------------------------

SCAN_TEST_DIR ?= build/scan
SCAN_TIMEOUT  ?= 1800
SCAN_PATTERN  ?= 256
SCAN_CUT      ?=

# ======================================================================
# Stage inputs
# ======================================================================

FLOW_IN_SCAN := $(FLOW_DIR)/4_place.odb $(FLOW_SDC) flow/5_scan.tcl flow/scan.mk $(FLOW_COMMON)

$(FLOW_DIR)/5_scan.hash: $(FLOW_DIR)/4_place.odb flow-always
	$(call flow_hash,$(FLOW_IN_SCAN))

# ======================================================================
# Stage
# ======================================================================

$(FLOW_DIR)/5_scan.odb: $(FLOW_DIR)/5_scan.hash
	$(call flow_run,5_scan)
	grep -E "^scan (chain|wire)" $(FLOW_DIR)/5_scan.log

$(FLOW_DIR)/5_scan.def $(FLOW_DIR)/5_scan.v $(FLOW_DIR)/5_scan_chains.tsv: $(FLOW_DIR)/5_scan.odb

# ======================================================================
# Shift simulation
# ======================================================================

# Cell models are made from the slow-corner Liberty of every threshold
# that the layout may use, and the macros take the project's models.
SCAN_LIBERTY := $(filter-out %FAKE.lib,$(foreach vt,LVT RVT SLVT,\
                  $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*)))
SCAN_MODELS  := $(foreach macro,$(call design_key,macros),rtl/macros/$(macro).sv)

SCAN_IN_SHIFT := $(FLOW_DIR)/5_scan.v $(FLOW_DIR)/5_scan_chains.tsv tests/scan_shift.py \
                 $(SCAN_MODELS) flow/scan.mk

define scan_shift
	$(if $(SIM_RUN),,$(error SIM_RUN, the simulator's run command, is not set))
	timeout $(SCAN_TIMEOUT) tests/scan_shift.py --netlist $(FLOW_DIR)/5_scan.v \
	    --chains $(FLOW_DIR)/5_scan_chains.tsv --liberty "$(SCAN_LIBERTY)" \
	    --macro-models $(SCAN_MODELS) --simulator "$(SIM_RUN)" \
	    --pattern $(SCAN_PATTERN) --out $(SCAN_TEST_DIR)/$(1) $(2)
endef

$(SCAN_TEST_DIR)/shift.hash: $(FLOW_DIR)/5_scan.odb flow-always
	@mkdir -p $(@D)
	@{ echo '$(SIM_RUN) $(SCAN_PATTERN)'; sha256sum $(SCAN_IN_SHIFT); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The pass mark is written only when every chain shifts clean.
$(SCAN_TEST_DIR)/shift.pass: $(SCAN_TEST_DIR)/shift.hash
	rm -f $@
	$(call scan_shift,shift)
	cp $(SCAN_TEST_DIR)/shift/sim.log $@

# With SCAN_CUT=N, chain N is opened at its middle flop, and with
# SCAN_USE_SPARE=NAME that spare flop takes scan_en on its scan enable
# without joining a chain; either must fail.
.PHONY: scan scan-shift
scan: $(FLOW_DIR)/5_scan.odb

ifneq ($(SCAN_CUT),)
scan-shift: $(FLOW_DIR)/5_scan.odb
	$(call scan_shift,shift_cut,--cut $(SCAN_CUT))
else ifneq ($(SCAN_USE_SPARE),)
scan-shift: $(FLOW_DIR)/5_scan.odb
	$(call scan_shift,shift_spare,--use-spare $(SCAN_USE_SPARE))
else
scan-shift: $(SCAN_TEST_DIR)/shift.pass
endif

# ======================================================================
# Chain list traced from the layout
# ======================================================================

# A layout's chain list is traced from its netlist, from each scan_in
# through buffers, inverters and lockup latches to its scan_out, and must
# equal the stitching stage's list. With SCAN_TRACE_CUT=N the middle flop
# of chain N has its scan input tied to 0, and with SCAN_TRACE_SWAP=N two
# flops of chain N are swapped in the list that the trace is held to;
# either must fail.
SCAN_TRACE_CUT  ?=
SCAN_TRACE_SWAP ?=
SCAN_TRACE       = timeout $(SCAN_TIMEOUT) tests/scan_trace.py --lef $(GDS_LEFS)

.PHONY: scan-trace
scan-trace: $(FLOW_DIR)/final.odb $(FLOW_DIR)/5_scan_chains.tsv
	mkdir -p $(SCAN_TEST_DIR)/trace
	$(SCAN_TRACE) --netlist $(FLOW_DIR)/final.v --expect $(FLOW_DIR)/5_scan_chains.tsv \
	    --out $(SCAN_TEST_DIR)/trace/scan_chains.tsv \
	    $(if $(SCAN_TRACE_CUT),--cut $(SCAN_TRACE_CUT)) $(if $(SCAN_TRACE_SWAP),--swap $(SCAN_TRACE_SWAP))
