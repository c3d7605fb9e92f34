# ----------------------------------------------------------------------
# checks.mk  Targets of the project's own measurement scripts
# ----------------------------------------------------------------------


CHECK_DIR       ?= build/checks
POWER_DIR       ?= build/power
POWER_NETLIST   ?= $(SYNTH_NETLIST)
POWER_REGISTERS ?= $(SYNTH_DIR)/$(TOP).registers.tsv
POWER_SPEF      ?=
POWER_DEF       ?=
SLVT_NETLIST    ?= $(SYNTH_NETLIST)
UTIL_DEF        ?= $(FLOW_DIR)/4_place.def
CHECK_TIMEOUT   ?= 3600

WORKLOADS   := workload quarter idle
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
SIM_SOURCES := $(wildcard rtl/macros/*.sv) $(RTL_FILES) $(BENCH_FILES)

.PHONY: checks activity power sram-enables xcheck slvt-share utilization clock-tree

checks: sram-enables xcheck slvt-share utilization power clock-tree

# ======================================================================
# Workload activity
# ======================================================================

$(POWER_DIR)/%.vcd: $(SIM_SOURCES) tests/cases/activity_harness.sv tests/activity.sh
	tests/activity.sh $* $(POWER_DIR)

$(POWER_DIR)/%.act: $(POWER_DIR)/%.vcd $(POWER_NETLIST) $(POWER_REGISTERS) tests/register_activity.py
	python3 tests/register_activity.py --vcd $< --registers $(POWER_REGISTERS) \
	    --netlist $(POWER_NETLIST) --out $@

activity: $(WORKLOADS:%=$(POWER_DIR)/%.vcd)

.SECONDARY: $(WORKLOADS:%=$(POWER_DIR)/%.vcd) $(WORKLOADS:%=$(POWER_DIR)/%.act)

# ======================================================================
# Power and SRAM enables
# ======================================================================

# Runs outside CI: the timer takes several minutes a workload.
power: $(WORKLOADS:%=$(POWER_DIR)/%.act)
	set -o pipefail; \
	POWER_NETLIST=$(POWER_NETLIST) POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_SDC=constraints/func.sdc \
	POWER_FULL=$(POWER_DIR)/workload.act POWER_QUARTER=$(POWER_DIR)/quarter.act \
	POWER_IDLE=$(POWER_DIR)/idle.act POWER_OUT=$(POWER_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	timeout $(CHECK_TIMEOUT) $(OPENROAD) tests/power.tcl 2>&1 \
	    | grep -v "^\[INFO" | tee $(POWER_DIR)/power.txt

# Cell power of the final layout by unit and kind, outside CI: six timer
# sessions side by side, about 8 minutes.
.PHONY: power-breakdown
power-breakdown: $(WORKLOADS:%=$(POWER_DIR)/%.act) $(FLOW_DIR)/final.odb
	OPENROAD="$(OPENROAD)" POWER_DIR=$(POWER_DIR) tests/power_breakdown.sh $(FLOW_DIR)/final.v \
	    $(FLOW_DIR)/final.def $(FLOW_DIR)/final.spef $(CHECK_DIR)/power_breakdown
	cat $(CHECK_DIR)/power_breakdown/breakdown.txt

sram-enables: $(WORKLOADS:%=$(POWER_DIR)/%.vcd)
	mkdir -p $(CHECK_DIR)
	set -o pipefail; \
	python3 tests/sram_enables.py --full $(POWER_DIR)/workload.vcd \
	    --quarter $(POWER_DIR)/quarter.vcd --idle $(POWER_DIR)/idle.vcd \
	    --table $(CHECK_DIR)/sram_enables.tsv | tee $(CHECK_DIR)/sram_enables.txt

# ======================================================================
# Workload over seeds (review case DR-29)
# ======================================================================

# The workload run with seeds 1 to 960, outside CI (about three minutes on
# four cores after a five-minute build). It fails while any seed drops a
# ready in its window, which the README lists as a known miss.
SEED_FIRST ?= 1
SEED_LAST  ?= 960
SEED_JOBS  ?= 4

.PHONY: seed-sweep
seed-sweep:
	tests/seed_sweep.sh $(SEED_FIRST) $(SEED_LAST) $(CHECK_DIR)/seeds $(SEED_JOBS)

# ======================================================================
# Four-state reset check
# ======================================================================

# SIM_RUN is the simulator's compile-and-run command, from the tool settings.
xcheck:
	SIM_RUN="$(SIM_RUN)" tests/xcheck.sh idle $(CHECK_DIR)

# ======================================================================
# Netlist and layout targets
# ======================================================================

slvt-share:
	mkdir -p $(CHECK_DIR)
	set -o pipefail; \
	python3 tests/slvt_share.py $(SLVT_NETLIST) | tee $(CHECK_DIR)/slvt_share.txt

utilization:
	mkdir -p $(CHECK_DIR)
	set -o pipefail; \
	UTIL_DEF=$(UTIL_DEF) PLATFORM_DIR=$(PLATFORM_DIR) timeout 600 $(OPENROAD) tests/utilization.tcl 2>&1 \
	    | grep -v "^\[INFO" | tee $(CHECK_DIR)/utilization.txt

# ======================================================================
# Clock tree
# ======================================================================

# Insertion delay, skew and slew at the registers of the routed layout,
# typical corner, with its parasitics.
CLOCK_LAYOUT ?= $(FLOW_DIR)/final

clock-tree: $(CLOCK_LAYOUT).odb
	mkdir -p $(CHECK_DIR)
	set -o pipefail; \
	CLOCK_DEF=$(CLOCK_LAYOUT).def CLOCK_SPEF=$(CLOCK_LAYOUT).spef CLOCK_SDC=constraints/func.sdc \
	CLOCK_OUT=$(CHECK_DIR)/clock_tree.tsv PLATFORM_DIR=$(PLATFORM_DIR) \
	timeout $(CHECK_TIMEOUT) $(OPENROAD) tests/clock_tree.tcl 2>&1 \
	    | grep -v "^\[INFO" | tee $(CHECK_DIR)/clock_tree.txt

# ======================================================================
# Pin positions against an earlier layout
# ======================================================================

# PIN_OLD names the final DEF of the earlier release, built from its commit.
PIN_NEW ?= $(FLOW_DIR)/final.def

.PHONY: pin-compare
pin-compare: $(PIN_NEW)
	@test -n "$(PIN_OLD)" || { echo "FAIL pin-compare: set PIN_OLD to the earlier layout's final DEF"; exit 1; }
	mkdir -p $(CHECK_DIR)
	set -o pipefail; tests/pin_compare.py $(PIN_OLD) $(PIN_NEW) | tee $(CHECK_DIR)/pin_compare.txt
