# ----------------------------------------------------------------------
# views.mk  Hand-off views of the finished block
# ----------------------------------------------------------------------

VIEW_DIR     ?= $(FLOW_DIR)/views
HANDOFF_DIR  ?= build/handoff
VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift

# The views run beside the power runs, one thread a session, so that
# the hand-off keeps to about three cores.
VIEW_THREADS ?= 1

FLOW_IN_VIEWS := $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef $(VIEW_MODES:%=constraints/%.sdc) \
                 flow/9_constraints.tcl flow/9_views.tcl flow/9_abstract.tcl flow/views.mk \
                 $(FLOW_COMMON)

$(VIEW_DIR)/views.hash: $(FLOW_DIR)/final.odb flow-always
	$(call flow_hash,$(FLOW_IN_VIEWS))

# One session of the router: script, settings, log
define view_run
	$(2) VIEW_DIR=$(VIEW_DIR) $(FLOW_ENV) NUM_CORES=$(VIEW_THREADS) timeout $(FLOW_TIMEOUT) $(PNR) flow/$(1).tcl \
	    > $(VIEW_DIR)/$(3).log 2>&1 || (tail -30 $(VIEW_DIR)/$(3).log; rm -f $@; exit 1)
endef

# ======================================================================
# Views
# ======================================================================

# Standalone constraints of a mode, and its port delays as numbers at
# each corner, which the timing views are written from
$(VIEW_DIR)/$(TOP)_%.sdc $(VIEW_DIR)/view_%_ss.sdc $(VIEW_DIR)/view_%_tt.sdc $(VIEW_DIR)/view_%_ff.sdc: \
        $(VIEW_DIR)/views.hash
	$(call view_run,9_constraints,VIEW_MODE=$*,constraints_$*)
	grep -E "^(written|clk|hclk)" $(VIEW_DIR)/constraints_$*.log

# Timing view of a corner in a session of its own, with the flat
# block's port slack that the view is checked against
$(VIEW_DIR)/$(TOP)_%.lib $(VIEW_DIR)/ports_%.tsv: $(VIEW_DIR)/view_func_%.sdc
	$(call view_run,9_views,VIEW_CORNER=$*,views_$*)

$(VIEW_DIR)/$(TOP).lef: $(VIEW_DIR)/views.hash
	$(call view_run,9_abstract,,abstract)
	grep -E "pins added" $(VIEW_DIR)/abstract.log

# ======================================================================
# Port timing of the views
# ======================================================================

# Each view is linked as a cell under a wrapper and timed on its
# corner's constraints, and its port slack must match the flat block's.
VIEW_CHECK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(VIEW_DIR)/$(TOP).lef

# view_check: view, corner, report
VIEW_CHECK_ENV = CHECK_LEFS="$(VIEW_CHECK_LEFS)" CHECK_DIR=$(VIEW_DIR)/check
view_check = CHECK_LIB=$(1) CHECK_TABLE=$(VIEW_DIR)/ports_$(2).tsv CHECK_SDC=$(VIEW_DIR)/view_func_$(2).sdc CHECK_REPORT=$(3) $(VIEW_CHECK_ENV) timeout 600 $(PNR) tests/view_ports.tcl > $(VIEW_DIR)/check_$(2).log 2>&1

VIEW_CHECK_IN := $(VIEW_CORNERS:%=$(VIEW_DIR)/$(TOP)_%.lib) $(VIEW_CORNERS:%=$(VIEW_DIR)/ports_%.tsv) \
                 $(VIEW_CORNERS:%=$(VIEW_DIR)/view_func_%.sdc) $(VIEW_DIR)/$(TOP).lef

.SECONDARY: $(VIEW_CHECK_IN)

# The result is kept only when every corner passes.
$(VIEW_DIR)/port_check.txt: $(VIEW_CHECK_IN) tests/view_ports.tcl
	rm -f $@ $@.new
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	    echo "Corner $$corner" >> $@.new; \
	    $(call view_check,$(VIEW_DIR)/$(TOP)_$$corner.lib,$$corner,$@.new) || status=1; \
	    echo >> $@.new; \
	done; \
	cat $@.new; \
	[ $$status = 0 ] && mv $@.new $@

# One view against one corner's flat timing, for a view made elsewhere
VIEW_CHECK_CORNER ?= ss
VIEW_CHECK_LIB    ?= $(VIEW_DIR)/$(TOP)_$(VIEW_CHECK_CORNER).lib

.PHONY: view-check
view-check: $(VIEW_DIR)/ports_$(VIEW_CHECK_CORNER).tsv $(VIEW_DIR)/view_func_$(VIEW_CHECK_CORNER).sdc \
        $(VIEW_DIR)/$(TOP).lef
	rm -f $(VIEW_DIR)/view_check.txt
	$(call view_check,$(VIEW_CHECK_LIB),$(VIEW_CHECK_CORNER),$(VIEW_DIR)/view_check.txt) \
	    || { cat $(VIEW_DIR)/view_check.txt; exit 1; }
	cat $(VIEW_DIR)/view_check.txt

# ======================================================================
# Hand-off
# ======================================================================

VIEW_FILES := $(VIEW_DIR)/$(TOP).lef $(VIEW_CORNERS:%=$(VIEW_DIR)/$(TOP)_%.lib) \
              $(VIEW_MODES:%=$(VIEW_DIR)/$(TOP)_%.sdc) $(VIEW_DIR)/port_check.txt

# Power and SRAM enables are those of the project's own checks on the
# routed netlist with its parasitics, as make signoff runs them, kept
# with the activity they came from. They are taken again only when the
# layout, the RTL, the bench or the checks change. A miss that
# signoff/pending lists still hands its figures off, but nothing other
# than a power ratio may fail.
HANDOFF_POWER    := POWER_NETLIST=$(FLOW_DIR)/final.v POWER_SPEF=$(FLOW_DIR)/final.spef \
                    POWER_DEF=$(FLOW_DIR)/final.def
HANDOFF_POWER_IN  = $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef $(FLOW_DIR)/final.def $(SIM_SOURCES) \
                    tests/cases/activity_harness.sv tests/activity.sh tests/register_activity.py \
                    tests/power.tcl tests/sram_enables.py tests/checks.mk

$(VIEW_DIR)/power.hash: $(FLOW_DIR)/final.odb flow-always
	$(call flow_hash,$(HANDOFF_POWER_IN))

$(VIEW_DIR)/power/power.txt: $(VIEW_DIR)/power.hash
	rm -rf $(VIEW_DIR)/power $(VIEW_DIR)/power.new
	$(MAKE) power $(HANDOFF_POWER) $(HANDOFF_OLD:%=-o %) || tests/listed_miss.sh power_ratio
	$(MAKE) sram-enables $(HANDOFF_OLD:%=-o %)
	@for workload in full quarter idle; do \
	    grep -q "^$$workload " $(POWER_DIR)/power.txt \
	        || { echo "FAIL handoff: no $$workload power in $(POWER_DIR)/power.txt"; exit 1; }; \
	done
	@! grep "POWER FAIL" $(POWER_DIR)/power.txt | grep -v -E "^POWER FAIL: (quarter|idle) at " \
	    || { echo "FAIL handoff: power failed other than on a ratio"; exit 1; }
	mkdir -p $(VIEW_DIR)/power.new
	cp $(POWER_DIR)/power_full.rpt $(POWER_DIR)/power_quarter.rpt $(POWER_DIR)/power_idle.rpt \
	    $(WORKLOADS:%=$(POWER_DIR)/%.act) $(CHECK_DIR)/sram_enables.txt $(CHECK_DIR)/sram_enables.tsv \
	    $(VIEW_DIR)/power.new/
	for workload in $(WORKLOADS); do \
	    cp $(POWER_DIR)/$$workload.log $(VIEW_DIR)/power.new/$$workload.bench.log; \
	    gzip -c $(POWER_DIR)/$$workload.vcd > $(VIEW_DIR)/power.new/$$workload.vcd.gz; \
	done
	cp $(POWER_DIR)/power.txt $(VIEW_DIR)/power.new/
	mv $(VIEW_DIR)/power.new $(VIEW_DIR)/power

.PHONY: views handoff handoff-parts
views: $(VIEW_FILES)

# The power runs take most of the time, so they go beside the views.
handoff-parts: $(VIEW_FILES) $(VIEW_DIR)/power/power.txt $(FLOW_DIR)/final.gds

# HANDOFF_OLD names layout files that the parts must take as they stand,
# for a hand-off from a layout that another stage wrote.
HANDOFF_OLD ?=

handoff:
	$(MAKE) -j 2 handoff-parts $(HANDOFF_OLD:%=-o %)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_DIR)/final.gds          $(HANDOFF_DIR)/$(TOP).gds
	cp $(FLOW_DIR)/final.v            $(HANDOFF_DIR)/$(TOP).v
	cp $(FLOW_DIR)/5_scan_chains.tsv  $(HANDOFF_DIR)/$(TOP)_chains.tsv
	cp $(FLOW_DIR)/final.spef         $(HANDOFF_DIR)/$(TOP).spef
	cp $(VIEW_FILES)                  $(HANDOFF_DIR)/
	cp -r $(VIEW_DIR)/power           $(HANDOFF_DIR)/power
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	ls -lR $(HANDOFF_DIR)
