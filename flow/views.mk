# ----------------------------------------------------------------------
# views.mk  Hand-off views of the finished block
# ----------------------------------------------------------------------

VIEW_DIR     ?= $(FLOW_DIR)/views
HANDOFF_DIR  ?= build/handoff
VIEW_CORNERS := SS FF

FLOW_IN_VIEWS := $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef $(FLOW_SDC) flow/9_views.tcl flow/views.mk $(FLOW_COMMON)

$(VIEW_DIR)/views.hash: $(FLOW_DIR)/final.odb flow-always
	$(call flow_hash,$(FLOW_IN_VIEWS))

# Each corner is written in a session of its own.
$(VIEW_DIR)/$(TOP).lef: $(VIEW_DIR)/views.hash
	for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) $(FLOW_ENV) timeout $(FLOW_TIMEOUT) \
	        $(PNR) flow/9_views.tcl > $(VIEW_DIR)/views_$$corner.log 2>&1 \
	        || { tail -30 $(VIEW_DIR)/views_$$corner.log; rm -f $@; exit 1; }; \
	done

.PHONY: views handoff
views: $(VIEW_DIR)/$(TOP).lef

# GDS, abstract, timing views, scan-inserted netlist, parasitics and the
# constraints of both modes, under the block's name
handoff: views $(FLOW_DIR)/final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_DIR)/final.gds  $(HANDOFF_DIR)/$(TOP).gds
	cp $(FLOW_DIR)/final.v    $(HANDOFF_DIR)/$(TOP).v
	cp $(FLOW_DIR)/final.spef $(HANDOFF_DIR)/$(TOP).spef
	cp $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP)_ss.lib $(VIEW_DIR)/$(TOP)_ff.lib $(HANDOFF_DIR)/
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)
