# ----------------------------------------------------------------------
# tools.mk  Tool commands, options and the synthesis rule
# ----------------------------------------------------------------------

# ======================================================================
# Commands
# ======================================================================

SYNTH    ?= gatesyn
PNR      ?= laypnr -no_splash -exit
SIM      ?= poppy
EQCHECK  ?= eqcheck

# A testbench run, compiled and run at once. {files} is a file that lists
# the sources, one a line, and {top} the top module. Sources without a
# timescale of their own take 1ns/1ps.
SIM_RUN  ?= $(SIM) sim --threads 4 --timescale 1ns/1ps -f {files} --top {top}

# Time-outs in seconds
SYNTH_TIMEOUT   ?= 3600
EQCHECK_TIMEOUT ?= 5400

# ======================================================================
# Layout stages
# ======================================================================

# The router's own options and checks, which the stages source
ROUTER_HOOKS ?= tools/pnr_hooks.tcl
export ROUTER_HOOKS

# Router messages that the make output keeps: latency and skew of each
# tree, wire length and the overflow of each global route pass
ROUTER_TREE_MESSAGES  ?= CTS-0901
ROUTER_ROUTE_MESSAGES ?= GRT-0018 GRT-9038

# ======================================================================
# Kit and design
# ======================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_HOME ?= /opt/signoff
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

TOP   := courser_rtx
BANKS ?= 4

design_key = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['$(1)']))")
RTL_FILES    := $(call design_key,files)
RTL_INCLUDES := $(call design_key,inc)

# Slow corner. LVT comes first: it sets the units and gives flops and
# clock buffers. The macros' views are in ns and pF, so they come last.
vt_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz
MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib \
              $(LIB_DIR)/fakeregfile_64x64.lib \
              $(LIB_DIR)/fakeram7_256x256.lib
LIBERTY    := $(call vt_libs,LVT) $(call vt_libs,SLVT) $(MACRO_LIBS)

# ======================================================================
# Synthesis
# ======================================================================

SYNTH_DIR        ?= build/synth
SYNTH_THREADS    ?= 8
SYNTH_EFFORT     ?= medium
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_NETLIST    := $(SYNTH_DIR)/$(TOP).v

export PLATFORM_DIR LIBERTY

$(SYNTH_NETLIST): $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk design.json
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=constraints/func.sdc \
	SYNTH_SDC_DIR=$(SIGNOFF_HOME) SYNTH_PARAMETERS="BANKS=$(BANKS)" \
	SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	timeout $(SYNTH_TIMEOUT) $(SYNTH) tools/synth.tcl $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/cell_counts.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# ======================================================================
# Equivalence
# ======================================================================

EQ_DIR            ?= build/eq
EQ_THREADS        ?= 4
EQ_WALL_S         ?= 3600
LAYOUT_NETLIST    ?= build/flow/5_scan.v
SYNTH_HINTS       := $(SYNTH_DIR)/hints

EQ_ENV = EQ_TOP=$(TOP) EQ_PARAMETERS="BANKS=$(BANKS)" EQ_INCLUDES="$(RTL_INCLUDES)" \
         EQ_THREADS=$(EQ_THREADS) EQ_WALL_S=$(EQ_WALL_S)

# The synthesized netlist against the RTL
.PHONY: equivalence-synth
equivalence-synth: $(SYNTH_NETLIST)
	$(EQ_ENV) timeout $(EQCHECK_TIMEOUT) tools/eqcheck.sh \
	    $(SYNTH_NETLIST) $(SYNTH_HINTS) $(EQ_DIR)/synth $(RTL_FILES)

# The last layout netlist against the RTL, with scan held off. The hints
# only fit the synthesis run that the layout was built from, so the
# netlist's hash must stand in the floorplan stage's record.
.PHONY: equivalence-layout
equivalence-layout:
	@grep -q "^$$(sha256sum < $(SYNTH_NETLIST) | cut -d' ' -f1) " $(FLOW_DIR)/2_floorplan.hash \
	    || (echo "equivalence-layout: $(LAYOUT_NETLIST) was not built from $(SYNTH_NETLIST)"; exit 1)
	$(EQ_ENV) timeout $(EQCHECK_TIMEOUT) tools/eqcheck.sh --scan \
	    $(LAYOUT_NETLIST) $(SYNTH_HINTS) $(EQ_DIR)/layout $(RTL_FILES)

# The register-paired check of two gate netlists that finds the ECO
# patch's differences; {golden}, {candidate} and {run} are filled in.
ECO_CHECK_COMMAND ?= tools/eqnets.sh {golden} {candidate} {run}

# The ECO netlist against the patched RTL, with the hints of
# the patched synthesis, whose registers the ECO netlist keeps. The ECO
# rules come later in the Makefile, so the callers build the layout first.
.PHONY: equivalence-eco
equivalence-eco:
	$(EQ_ENV) timeout $(EQCHECK_TIMEOUT) tools/eqcheck.sh --scan \
	    $(ECO_FLOW_DIR)/final.v $(ECO_SYNTH_DIR)/hints $(EQ_DIR)/eco $(ECO_RTL)

# ======================================================================
# Tool check
# ======================================================================

# Each of the four tools must be on the path and print its version.
.PHONY: tools-check
tools-check:
	@status=0; \
	for tool in $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(EQCHECK)); do \
	    if version=$$(timeout 60 $$tool --version < /dev/null 2>&1) && [ -n "$$version" ]; then \
	        echo "$$version" | head -1; \
	    else \
	        echo "FAIL tools-check: $$tool is missing or does not run"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status
