# ----------------------------------------------------------------------
# eco.mk  Functional ECO on the routed layout, from a source patch
# ----------------------------------------------------------------------

# A functional change to a released layout is written as a patch of the
# sources (ECO_PATCH) with a sign-off configuration of its own
# (ECO_CONFIG), which holds the frozen rules against the base layout.
# Neither is in the tree until a change is under way.
ECO_DIR    ?= build/eco
ECO_SRC    := $(ECO_DIR)/src
ECO_PATCH  ?= eco/release-1.4.patch
ECO_CONFIG ?= signoff/courser_rtx_1_4.toml

define eco_needs
	@test -n "$(ECO_PATCH)" -a -f "$(ECO_PATCH)" || { echo "ECO: set ECO_PATCH to a source patch (eco/README.rst)"; exit 1; }
endef

# Everything that the patch may touch is copied, so that the patched tree
# builds and simulates on its own. The ECO's sign-off reads the patched
# design description, with its paths into the copy.
ECO_BASE := design.json $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv tb/*.rst model/*.m model/*.sv \
            model/*.rst model/Makefile.inc)

# ======================================================================
# Patched sources
# ======================================================================

$(ECO_SRC)/applied: $(ECO_PATCH) $(ECO_BASE) eco/eco.mk
	$(call eco_needs)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_BASE) $(ECO_SRC)
	patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	python3 -c "import json, sys; \
	    design = json.load(open('$(ECO_SRC)/design.json')); \
	    prefix = lambda files: ['$(ECO_SRC)/' + name for name in files]; \
	    design['files'] = prefix(design['files']); \
	    design['bench']['files'] = prefix(design['bench']['files']); \
	    design['model'] = '$(ECO_SRC)/' + design['model']; \
	    json.dump(design, open('$(ECO_DIR)/design.json', 'w'), indent=2)"
	sha256sum $(ECO_PATCH) > $@

.PHONY: eco-src eco-patch
eco-src: $(ECO_SRC)/applied

# The patch is kept by hand in a working copy of the patched tree
# (ECO_WORK) and written back here, one file at a time in a fixed order.
ECO_WORK ?= $(ECO_SRC)
eco-patch:
	$(call eco_needs)
	@test -d $(ECO_WORK) || { echo "eco-patch: $(ECO_WORK) is missing"; exit 1; }
	@for file in $(ECO_BASE); do \
	    diff -u --label a/$$file --label b/$$file $$file $(ECO_WORK)/$$file; \
	    test $$? -le 1 || exit 2; \
	done > $(ECO_PATCH).new; \
	mv $(ECO_PATCH).new $(ECO_PATCH)
	@grep -c "^+++ " $(ECO_PATCH) | sed 's/$$/ files in the patch/'

# ======================================================================
# Models of the patched sources
# ======================================================================

.PHONY: eco-model
eco-model: $(ECO_SRC)/applied
	$(MAKE) -f $(ECO_SRC)/model/Makefile.inc model MODEL_SRC=$(ECO_SRC)/model MODEL_BUILD=$(ECO_DIR)/model

# ======================================================================
# Synthesis of the patched sources
# ======================================================================

# The project's synthesis, run on the patched sources
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH     := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RTL       := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# The synthesis rule itself is the tool layer's, run again with the
# patched files, so this rule stands only in the outer make.
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH): $(ECO_SRC)/applied constraints/func.sdc tools/synth.tcl tools/tools.mk
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL)"
endif

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)

# ======================================================================
# ECO on the routed block
# ======================================================================

ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_BASE_ODB := $(FLOW_DIR)/final.odb
ECO_ENV       = $(FLOW_ENV) ECO_FLOW_DIR=$(ECO_FLOW_DIR) ECO_BASE=$(ECO_BASE_ODB) \
                ECO_PATCH=$(ECO_FLOW_DIR)/patch.txt

# Every threshold that the layout may hold, for pin directions and cell
# functions
ECO_LIBERTY := $(filter-out %FAKE.lib,$(foreach vt,LVT RVT SLVT,\
                 $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*))) \
               $(foreach macro,$(call design_key,macros),$(LIB_DIR)/$(macro).lib)

define eco_run
	$(ECO_ENV) timeout $(FLOW_TIMEOUT) $(PNR) flow/$(1).tcl \
	    > $(ECO_FLOW_DIR)/$(1).log 2>&1 || (tail -30 $(ECO_FLOW_DIR)/$(1).log; rm -f $@; exit 1)
endef

ECO_IN_PATCH := $(SYNTH_NETLIST) $(ECO_SYNTH) $(FLOW_DIR)/final.v flow/eco_patch.py tools/eqnets.sh
ECO_IN_PLACE := $(ECO_FLOW_DIR)/patch.txt $(ECO_BASE_ODB) flow/10_eco_place.tcl $(FLOW_COMMON) \
                $(ROUTER_HOOKS)
ECO_IN_ROUTE := $(ECO_FLOW_DIR)/10_eco_place.odb $(FLOW_SDC) flow/11_eco_route.tcl $(FLOW_COMMON) \
                $(ROUTER_HOOKS)
ECO_IN_SPARES := $(ECO_FLOW_DIR)/patch.txt $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v flow/eco_spares.py \
                 flow/eco_patch.py
ECO_IN_MAP    := $(ECO_FLOW_DIR)/spare_patch.txt $(ECO_BASE_ODB) flow/10_eco_spares.tcl $(FLOW_COMMON) \
                 $(ROUTER_HOOKS)
ECO_IN_METAL  := $(ECO_FLOW_DIR)/10_eco_spares.odb $(FLOW_SDC) flow/11_eco_metal.tcl $(FLOW_COMMON) \
                 $(ROUTER_HOOKS)

# The patch stage's hash holds its options, not the whole of this file.
$(ECO_FLOW_DIR)/patch.hash: $(ECO_SYNTH) $(FLOW_DIR)/final.odb flow-always
	@mkdir -p $(@D)
	@{ echo "$(ECO_PATCH_OPTIONS) $(ECO_CHECK_COMMAND) $(EQ_THREADS)"; sha256sum $(ECO_IN_PATCH); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_FLOW_DIR)/10_eco_place.hash: $(ECO_FLOW_DIR)/patch.txt flow-always
	$(call flow_hash,$(ECO_IN_PLACE))
$(ECO_FLOW_DIR)/11_eco_route.hash: $(ECO_FLOW_DIR)/10_eco_place.odb flow-always
	$(call flow_hash,$(ECO_IN_ROUTE))
$(ECO_FLOW_DIR)/spare_patch.hash: $(ECO_FLOW_DIR)/patch.txt flow-always
	@mkdir -p $(@D)
	@{ echo 'eco_spares'; sha256sum $(ECO_IN_SPARES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_FLOW_DIR)/10_eco_spares.hash: $(ECO_FLOW_DIR)/spare_patch.txt flow-always
	$(call flow_hash,$(ECO_IN_MAP))
$(ECO_FLOW_DIR)/11_eco_metal.hash: $(ECO_FLOW_DIR)/10_eco_spares.odb flow-always
	$(call flow_hash,$(ECO_IN_METAL))

# The patch: the changed logic, from the two syntheses and the layout.
# Each round's patched netlist goes to the register-paired equivalence
# check against the patched synthesis, whose differences come back as
# patterns, until the two are equal.
ECO_ROUNDS   ?= 16
ECO_PATTERNS ?= 65536

# A point of change may take one gate on its old net in place of a copy of
# the new cone, with up to this many literals, since spare islands hold a
# few cells of each kind and a copied cone soon runs past the near ones.
ECO_RESUBSTITUTE ?= 10

ECO_PATCH_OPTIONS = --ignore 'scan_out*' --hold scan_en scan_mode --rounds $(ECO_ROUNDS) \
                    --patterns $(ECO_PATTERNS) --resubstitute $(ECO_RESUBSTITUTE)

$(ECO_FLOW_DIR)/patch.txt: $(ECO_FLOW_DIR)/patch.hash
	rm -rf $(ECO_FLOW_DIR)/equivalence
	EQ_THREADS=$(EQ_THREADS) timeout $(FLOW_TIMEOUT) python3 flow/eco_patch.py \
	    --old $(SYNTH_NETLIST) --new $(ECO_SYNTH) --layout $(FLOW_DIR)/final.v \
	    --liberty $(ECO_LIBERTY) $(ECO_PATCH_OPTIONS) \
	    --check "$(ECO_CHECK_COMMAND)" --check-dir $(ECO_FLOW_DIR)/equivalence \
	    --netlist $(ECO_FLOW_DIR)/patched.v --out $@.new --report $(ECO_FLOW_DIR)/patch_report.txt \
	    > $(ECO_FLOW_DIR)/patch.log 2>&1 || (tail -30 $(ECO_FLOW_DIR)/patch.log; rm -f $@.new; exit 1)
	grep -E "^(endpoints|points of change|cells added|round .*equivalent)" $(ECO_FLOW_DIR)/patch_report.txt
	mv $@.new $@

# The patch tool on the base layout with no change, the synthesis against
# itself, must read the layout with its spare cells, match every endpoint
# and find the layout equal, which it reports as nothing to patch. CI runs
# it, so that the tool keeps reading the current layout.
ECO_NULL_DIR := $(ECO_DIR)/null

.PHONY: eco-null
eco-null: $(FLOW_DIR)/final.odb
	rm -rf $(ECO_NULL_DIR)
	mkdir -p $(ECO_NULL_DIR)
	EQ_THREADS=$(EQ_THREADS) timeout $(FLOW_TIMEOUT) python3 flow/eco_patch.py \
	    --old $(SYNTH_NETLIST) --new $(SYNTH_NETLIST) --layout $(FLOW_DIR)/final.v \
	    --liberty $(ECO_LIBERTY) --ignore 'scan_out*' --hold scan_en scan_mode --rounds $(ECO_ROUNDS) \
	    --patterns $(ECO_PATTERNS) \
	    --check "$(ECO_CHECK_COMMAND)" --check-dir $(ECO_NULL_DIR)/equivalence \
	    --netlist $(ECO_NULL_DIR)/patched.v --out $(ECO_NULL_DIR)/patch.txt --report $(ECO_NULL_DIR)/patch_report.txt \
	    > $(ECO_NULL_DIR)/patch.log 2>&1; \
	tail -3 $(ECO_NULL_DIR)/patch.log; \
	grep -q "the layout netlist already equals the new one" $(ECO_NULL_DIR)/patch.log \
	    || { echo "FAIL eco-null: the patch tool did not find the unchanged layout equal"; exit 1; }
	@echo "ECO NULL PASS"

# Release 1.3 and later carry spare islands, so a change is made in metal
# by default (ECO_KIND=metal): the patch is mapped onto unused spares and
# only the changed nets are routed again. ECO_KIND=cells places the patch
# as new cells and repairs it, which changes the base layers.
ECO_KIND ?= metal

$(ECO_FLOW_DIR)/10_eco_place.odb: $(ECO_FLOW_DIR)/10_eco_place.hash
	$(call eco_run,10_eco_place)
	grep -E "^eco (cells|nets)" $(ECO_FLOW_DIR)/10_eco_place.log

# The patch rewritten into the island mix and mapped onto spares
$(ECO_FLOW_DIR)/spare_patch.txt: $(ECO_FLOW_DIR)/spare_patch.hash
	timeout $(FLOW_TIMEOUT) python3 flow/eco_spares.py --patch $(ECO_FLOW_DIR)/patch.txt \
	    --def $(FLOW_DIR)/final.def --layout $(FLOW_DIR)/final.v --liberty $(ECO_LIBERTY) \
	    --out $@.new --report $(ECO_FLOW_DIR)/spare_report.txt \
	    > $(ECO_FLOW_DIR)/spare_patch.log 2>&1 || (tail -30 $(ECO_FLOW_DIR)/spare_patch.log; rm -f $@.new; exit 1)
	cat $(ECO_FLOW_DIR)/spare_patch.log
	mv $@.new $@

$(ECO_FLOW_DIR)/10_eco_spares.odb: $(ECO_FLOW_DIR)/10_eco_spares.hash
	$(ECO_ENV) ECO_SPARE_PATCH=$(ECO_FLOW_DIR)/spare_patch.txt timeout $(FLOW_TIMEOUT) $(PNR) flow/10_eco_spares.tcl \
	    > $(ECO_FLOW_DIR)/10_eco_spares.log 2>&1 || (tail -30 $(ECO_FLOW_DIR)/10_eco_spares.log; rm -f $@; exit 1)
	grep -E "^eco (spares|cells|nets)" $(ECO_FLOW_DIR)/10_eco_spares.log

ifeq ($(ECO_KIND),metal)
$(ECO_FLOW_DIR)/final.odb: $(ECO_FLOW_DIR)/11_eco_metal.hash
	$(call eco_run,11_eco_metal)
	grep -E "^(eco|router violations|routed|tns|wns|worst slack|Design area)|^(clk|hclk|path delay) " \
	    $(ECO_FLOW_DIR)/11_eco_metal.log
else
$(ECO_FLOW_DIR)/final.odb: $(ECO_FLOW_DIR)/11_eco_route.hash
	$(call eco_run,11_eco_route)
	grep -E "^(eco|fill cells|router violations|routed|tns|wns|worst slack|Design area)|^(clk|hclk|path delay) " \
	    $(ECO_FLOW_DIR)/11_eco_route.log
endif

$(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.v $(ECO_FLOW_DIR)/final_pg.v $(ECO_FLOW_DIR)/final.spef: \
        $(ECO_FLOW_DIR)/final.odb

.PHONY: eco-patch-netlist eco-spares eco-place eco-route
eco-patch-netlist: $(ECO_FLOW_DIR)/patch.txt
eco-spares: $(ECO_FLOW_DIR)/10_eco_spares.odb
eco-place: $(ECO_FLOW_DIR)/10_eco_place.odb
eco-route: $(ECO_FLOW_DIR)/final.odb

$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/final.odb flow/gds_merge.py
	timeout $(GDS_TIMEOUT) $(GDS_PYTHON) flow/gds_merge.py --def $(ECO_FLOW_DIR)/final.def \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	    --empty $(GDS_EMPTY) --top $(TOP) --out $@ \
	    > $(ECO_FLOW_DIR)/gds_merge.log 2>&1 || (tail -30 $(ECO_FLOW_DIR)/gds_merge.log; rm -f $@; exit 1)
	grep "^gds_merge" $(ECO_FLOW_DIR)/gds_merge.log

.PHONY: eco-gds
eco-gds: $(ECO_FLOW_DIR)/final.gds

# ======================================================================
# Checks of the ECO
# ======================================================================

define eco_config
	@test -n "$(ECO_CONFIG)" -a -f "$(ECO_CONFIG)" || { echo "ECO: set ECO_CONFIG to the change's sign-off configuration"; exit 1; }
endef

.PHONY: eco-bench eco-early eco-route-check equivalence-eco equivalence-eco-ci

# The patched testbench and reference model on the patched RTL
eco-bench: $(ECO_SRC)/applied
	$(call eco_config)
	$(SIGNOFF) run $(ECO_CONFIG) -j $(BENCH_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/eco_bench

# Constraints and taps on the patched placement
eco-early: $(ECO_FLOW_DIR)/10_eco_place.odb
	$(call eco_config)
	$(SIGNOFF) run $(ECO_CONFIG) --early $(ECO_FLOW_DIR)/10_eco_place.def --out $(SIGNOFF_OUT)/eco_early

eco-route-check: $(ECO_FLOW_DIR)/final.odb
	tests/route_check.sh $(ECO_FLOW_DIR)/$(if $(filter metal,$(ECO_KIND)),11_eco_metal,11_eco_route).log \
	    signoff/pending eco_

equivalence-eco-ci: $(ECO_FLOW_DIR)/final.odb
	$(MAKE) equivalence-eco EQ_WALL_S=$(CI_EQ_WALL_S) || tests/listed_miss.sh equivalence_eco

# ======================================================================
# The project's own checks on the ECO layout
# ======================================================================

ECO_BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DIR)/design.json'))['bench']['files']))")

# The base release's checks, run again with the ECO layout, the patched
# sources and their own result folders. RTL_FILES stays as it is, since
# with the patched files the base synthesis would be redone from them.
# The scan shift reads the chain list traced from the ECO layout.
ECO_CHECK_VARS = CHECK_DIR=$(ECO_DIR)/checks POWER_DIR=$(ECO_DIR)/power SCAN_TEST_DIR=$(ECO_DIR)/scan \
                 EQ_DIR=$(ECO_DIR)/eq DESIGN_JSON=$(ECO_DIR)/design.json \
                 SLVT_NETLIST=$(ECO_FLOW_DIR)/final.v UTIL_DEF=$(ECO_FLOW_DIR)/final.def \
                 CLOCK_LAYOUT=$(ECO_FLOW_DIR)/final \
                 POWER_NETLIST=$(ECO_FLOW_DIR)/final.v POWER_SPEF=$(ECO_FLOW_DIR)/final.spef \
                 POWER_DEF=$(ECO_FLOW_DIR)/final.def POWER_REGISTERS=$(ECO_SYNTH_DIR)/$(TOP).registers.tsv \
                 SIM_SOURCES="$(wildcard rtl/macros/*.sv) $(ECO_RTL) $(ECO_BENCH_FILES)"

ECO_CHECKS := eco-scan-shift eco-floorplan-check eco-layers xcheck slvt-share utilization equivalence-eco clock-tree

# The island rules on the ECO layout hold for the spares that the change
# left unused.
.PHONY: eco-scan-shift eco-floorplan-check eco-checks
eco-floorplan-check: $(ECO_FLOW_DIR)/final.odb
	SPARES_USED=$(ECO_FLOW_DIR)/spare_patch.txt \
	    $(MAKE) floorplan-check FLOW_DIR=$(ECO_FLOW_DIR) CHECK_STAGE=final -o $(ECO_FLOW_DIR)/final.odb

eco-scan-shift: $(ECO_FLOW_DIR)/scan_chains.tsv
	$(if $(SIM_RUN),,$(error SIM_RUN, the simulator's run command, is not set))
	timeout $(SCAN_TIMEOUT) tests/scan_shift.py --netlist $(ECO_FLOW_DIR)/final.v \
	    --chains $(ECO_FLOW_DIR)/scan_chains.tsv --liberty "$(SCAN_LIBERTY)" \
	    --macro-models $(SCAN_MODELS) --simulator "$(SIM_RUN)" \
	    --pattern $(SCAN_PATTERN) --out $(ECO_DIR)/scan/shift

# Every check runs, and the target fails if any of them failed.
eco-checks: $(ECO_FLOW_DIR)/final.odb $(ECO_SRC)/applied
	status=0; \
	for check in $(ECO_CHECKS); do \
	    $(MAKE) $$check $(ECO_CHECK_VARS) -o $(ECO_FLOW_DIR)/final.odb || { echo "FAILED eco $$check"; status=1; }; \
	done; \
	exit $$status

# The workload over seeds on the patched RTL and bench
.PHONY: eco-seed-sweep
eco-seed-sweep: $(ECO_SRC)/applied
	DESIGN_JSON=$(ECO_DIR)/design.json tests/seed_sweep.sh $(SEED_FIRST) $(SEED_LAST) $(ECO_DIR)/seeds $(SEED_JOBS)

# Hand-off views, power and GDS from the ECO database. Make passes no -o
# to the hand-off's own sub-make, so HANDOFF_OLD carries it there, and no
# stage of the base release is rebuilt in the ECO folder.
ECO_HANDOFF_DIR ?= build/handoff_eco

.PHONY: eco-handoff
eco-handoff: $(ECO_FLOW_DIR)/final.gds $(ECO_FLOW_DIR)/scan_chains.tsv $(ECO_SRC)/applied
	cp $(ECO_FLOW_DIR)/scan_chains.tsv $(ECO_FLOW_DIR)/5_scan_chains.tsv
	$(MAKE) handoff FLOW_DIR=$(ECO_FLOW_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) $(ECO_CHECK_VARS) \
	    HANDOFF_OLD="$(ECO_FLOW_DIR)/final.odb $(ECO_FLOW_DIR)/final.gds" \
	    -o $(ECO_FLOW_DIR)/final.odb -o $(ECO_FLOW_DIR)/final.gds

# The routed ECO layout, drawn as make figures draws the base layout, and
# its spare islands with the spares that the change uses marked
.PHONY: eco-figure eco-spare-figure
eco-spare-figure: $(ECO_FLOW_DIR)/final.odb flow/spare_image.py
	python3 flow/spare_image.py --def $(ECO_FLOW_DIR)/final.def --used $(ECO_FLOW_DIR)/spare_patch.txt \
	    --out doc/figures/spares_eco.png --lef $(filter %.lef,$(GDS_LEFS))

eco-figure: $(ECO_FLOW_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO_FLOW_DIR)/final.def IMAGE_FILE=$(ECO_FLOW_DIR)/layout.png \
	    timeout $(FLOW_TIMEOUT) $(OPENROAD) flow/image.tcl > $(ECO_FLOW_DIR)/layout_image.log 2>&1 \
	    || (tail -30 $(ECO_FLOW_DIR)/layout_image.log; exit 1)
	convert $(ECO_FLOW_DIR)/layout.png -resize 1800x -colors 32 -strip doc/figures/layout_eco.png

# Slack through every input that the patch moved and every spare that it
# uses, on the base layout and on the ECO layout: setup and hold at SS and
# hold at FF, one corner a session. A spare's pins are unconnected in the
# base layout, so they read untimed there.
ECO_SLACK_DIR := $(ECO_FLOW_DIR)/slack

.PHONY: eco-slack
eco-slack: $(ECO_FLOW_DIR)/final.odb
	mkdir -p $(ECO_SLACK_DIR)
	{ sed -n 's/^rewire {\([^}]*\)} \([A-Z0-9]*\) .*/\1\/\2/p' $(ECO_FLOW_DIR)/spare_patch.txt; \
	  sed -n 's/^connect {\([^}]*\)} Y .*/\1\/Y/p' $(ECO_FLOW_DIR)/spare_patch.txt; } > $(ECO_SLACK_DIR)/pins.txt
	for layout in base eco; do \
	    if [ $$layout = base ]; then dir=$(FLOW_DIR); else dir=$(ECO_FLOW_DIR); fi; \
	    for corner in SS FF; do \
	        SLACK_ODB=$$dir/final.odb SLACK_SPEF=$$dir/final.spef SLACK_PINS=$(ECO_SLACK_DIR)/pins.txt \
	        SLACK_CORNER=$$corner SLACK_OUT=$(ECO_SLACK_DIR)/$${layout}_$$corner.tsv $(FLOW_ENV) \
	            timeout $(FLOW_TIMEOUT) $(PNR) flow/eco_slack.tcl > $(ECO_SLACK_DIR)/$${layout}_$$corner.log 2>&1 \
	            || { tail -20 $(ECO_SLACK_DIR)/$${layout}_$$corner.log; exit 1; }; \
	    done; \
	done
	paste $(ECO_SLACK_DIR)/base_SS.tsv $(ECO_SLACK_DIR)/eco_SS.tsv $(ECO_SLACK_DIR)/base_FF.tsv $(ECO_SLACK_DIR)/eco_FF.tsv | \
	    awk -F'\t' 'BEGIN { OFS = "\t"; print "pin", "setup_SS_base", "setup_SS_eco", "hold_SS_base", "hold_SS_eco", \
	                                        "hold_FF_base", "hold_FF_eco", "endpoint_eco" } \
	        NR > 1 { if ($$1 != $$5 || $$1 != $$9 || $$1 != $$13) { print "row mismatch " $$1 > "/dev/stderr"; exit 1 } \
	                 print $$1, $$2, $$6, $$3, $$7, $$11, $$15, $$8 }' \
	    > $(ECO_SLACK_DIR)/slack.tsv
	sort -t$$'\t' -k3,3g $(ECO_SLACK_DIR)/slack.tsv | head -20

# ======================================================================
# Scan chains and layers of a metal-only change
# ======================================================================

# A layout's chain list is traced from its netlist, from each scan_in
# through buffers, inverters and lockup latches to its scan_out. On the
# base layout it must equal the stitching stage's list. With
# SCAN_TRACE_CUT=N the middle flop of chain N has its scan input tied to
# 0, and with SCAN_TRACE_SWAP=N two flops of chain N are swapped in the
# list that the trace is held to; either must fail. A change that splices
# a spare flop into a chain makes it one flop longer and flips its
# polarity, so the ECO's scan shift and hand-off take the ECO's own list.
SCAN_TRACE_CUT  ?=
SCAN_TRACE_SWAP ?=
SCAN_TRACE       = timeout $(SCAN_TIMEOUT) tests/scan_trace.py --lef $(GDS_LEFS)

.PHONY: scan-trace eco-scan-chains
scan-trace: $(FLOW_DIR)/final.odb $(FLOW_DIR)/5_scan_chains.tsv
	mkdir -p $(SCAN_TEST_DIR)/trace
	$(SCAN_TRACE) --netlist $(FLOW_DIR)/final.v --expect $(FLOW_DIR)/5_scan_chains.tsv \
	    --out $(SCAN_TEST_DIR)/trace/scan_chains.tsv \
	    $(if $(SCAN_TRACE_CUT),--cut $(SCAN_TRACE_CUT)) $(if $(SCAN_TRACE_SWAP),--swap $(SCAN_TRACE_SWAP))

$(ECO_FLOW_DIR)/scan_chains.tsv: $(ECO_FLOW_DIR)/final.odb tests/scan_trace.py
	$(SCAN_TRACE) --netlist $(ECO_FLOW_DIR)/final.v --out $@

eco-scan-chains: $(ECO_FLOW_DIR)/scan_chains.tsv

# The ECO's GDS is compared with the base GDS layer by layer, and its
# cells as instances. With --base-layers a changed cell, or a change on a
# layer other than the routing metal and vias of the technology LEF,
# fails, as no metal-only change may make one. The base GDS against
# itself passes; GDS_LAYERS_MOVE=wire moves one wire of the second copy,
# which is reported and passes, and GDS_LAYERS_MOVE=cell moves one cell,
# which must fail.
GDS_LAYERS = timeout $(GDS_TIMEOUT) $(GDS_PYTHON) flow/gds_layers.py \
             --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --tech-lef $(firstword $(GDS_LEFS))
GDS_LAYERS_MOVE ?=

.PHONY: eco-layers gds-layers
$(ECO_FLOW_DIR)/layers.txt: $(ECO_FLOW_DIR)/final.gds $(FLOW_DIR)/final.gds flow/gds_layers.py
	set -o pipefail; \
	$(GDS_LAYERS) $(FLOW_DIR)/final.gds $< --base-layers | tee $@.new
	mv $@.new $@

eco-layers: $(ECO_FLOW_DIR)/layers.txt

gds-layers: $(FLOW_DIR)/final.gds
	$(GDS_LAYERS) $< $< --base-layers $(if $(GDS_LAYERS_MOVE),--move $(GDS_LAYERS_MOVE))
