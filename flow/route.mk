# ----------------------------------------------------------------------
# route.mk  Clock tree, routing, final views, GDS and picture
# ----------------------------------------------------------------------

ROUTE_THREADS ?= 8
GDS_PYTHON    ?= $(or $(PYTHON_EXE),python3)
GDS_TIMEOUT   ?= 1800

# The tree is built on the stitched scan chains wherever the scan stage
# is part of the build.
ifneq ($(wildcard flow/scan.mk),)
CTS_INPUT ?= 5_scan
else
CTS_INPUT ?= 4_place
endif

export CTS_INPUT ROUTE_THREADS

# ======================================================================
# Stage inputs
# ======================================================================

FLOW_IN_CTS    := $(FLOW_DIR)/$(CTS_INPUT).odb $(FLOW_SDC) flow/6_cts.tcl flow/route.mk $(FLOW_COMMON) \
                  $(ROUTER_HOOKS)
FLOW_IN_ROUTE  := $(FLOW_DIR)/6_cts.odb $(FLOW_SDC) flow/7_route.tcl flow/route.mk $(FLOW_COMMON) \
                  $(ROUTER_HOOKS)
FLOW_IN_FINISH := $(FLOW_DIR)/7_route.odb $(FLOW_SDC) flow/8_finish.tcl flow/route.mk $(FLOW_COMMON) \
                  $(ROUTER_HOOKS)
FLOW_IN_GDS    := $(FLOW_DIR)/final.def flow/gds_merge.py flow/route.mk
FLOW_IN_LAYOUT := $(FLOW_DIR)/final.def flow/image.tcl $(FLOW_COMMON)

$(FLOW_DIR)/6_cts.hash: $(FLOW_DIR)/$(CTS_INPUT).odb flow-always
	$(call flow_hash,$(FLOW_IN_CTS))
$(FLOW_DIR)/7_route.hash: $(FLOW_DIR)/6_cts.odb flow-always
	$(call flow_hash,$(FLOW_IN_ROUTE))
$(FLOW_DIR)/8_finish.hash: $(FLOW_DIR)/7_route.odb flow-always
	$(call flow_hash,$(FLOW_IN_FINISH))
$(FLOW_DIR)/final.gds.hash: $(FLOW_DIR)/final.odb flow-always
	$(call flow_hash,$(FLOW_IN_GDS))
$(FLOW_DIR)/layout.png.hash: $(FLOW_DIR)/final.odb flow-always
	$(call flow_hash,$(FLOW_IN_LAYOUT))

# ======================================================================
# Stages
# ======================================================================

$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/6_cts.hash
	$(call flow_run,6_cts)
	grep -E -e "^(coarse gate|SLVT share|threshold mix|before repair|after repair)|^(clk|hclk|path delay) " \
	    $(ROUTER_TREE_MESSAGES:%=-e %) $(FLOW_DIR)/6_cts.log

$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/7_route.hash
	$(call flow_run,7_route)
	grep -E -e "^(global route|after repair|detailed route|hold repaired|router violations|antenna violations)|^Total .*%|^(clk|hclk|path delay) " \
	    $(ROUTER_ROUTE_MESSAGES:%=-e %) $(FLOW_DIR)/7_route.log

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/8_finish.hash
	$(call flow_run,8_finish)
	grep -E "^(fill cells|router violations|routed|tns|wns|worst slack|Design area)|^(clk|hclk|path delay) " $(FLOW_DIR)/8_finish.log

$(FLOW_DIR)/6_cts.def: $(FLOW_DIR)/6_cts.odb
$(FLOW_DIR)/7_route.def: $(FLOW_DIR)/7_route.odb
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final_pg.v $(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb

# ======================================================================
# GDS
# ======================================================================

# Standard cells take the kit's layouts. A macro with no layout in the
# kit stays an empty cell, which sign-off reads as a black box.
GDS_VTS     := L R SL
GDS_MACROS  := $(call design_key,macros)
GDS_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,$(GDS_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach macro,$(GDS_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS   := $(foreach vt,$(GDS_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
               $(wildcard $(foreach macro,$(GDS_MACROS),$(PLATFORM_DIR)/gds/$(macro).gds))
GDS_EMPTY   := $(foreach macro,$(GDS_MACROS),$(if $(wildcard $(PLATFORM_DIR)/gds/$(macro).gds),,$(macro)))

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.gds.hash
	timeout $(GDS_TIMEOUT) $(GDS_PYTHON) flow/gds_merge.py --def $(FLOW_DIR)/final.def \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	    --empty $(GDS_EMPTY) --top $(TOP) --out $@ \
	    > $(FLOW_DIR)/gds_merge.log 2>&1 || (tail -30 $(FLOW_DIR)/gds_merge.log; rm -f $@; exit 1)
	grep "^gds_merge" $(FLOW_DIR)/gds_merge.log

# ======================================================================
# Picture
# ======================================================================

$(FLOW_DIR)/layout.png: $(FLOW_DIR)/layout.png.hash
	$(if $(OPENROAD),,$(error OPENROAD, the command that runs an OpenROAD script, is not set))
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_DIR)/final.def IMAGE_FILE=$@ \
	    timeout $(FLOW_TIMEOUT) $(OPENROAD) flow/image.tcl > $(FLOW_DIR)/layout_image.log 2>&1 \
	    || (tail -30 $(FLOW_DIR)/layout_image.log; exit 1)

.PHONY: cts route finish gds layout.png
cts: $(FLOW_DIR)/6_cts.odb
route: $(FLOW_DIR)/7_route.odb
finish: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
layout.png: $(FLOW_DIR)/layout.png
