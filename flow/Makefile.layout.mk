# ============================================================================
# Makefile.layout.mk
# Layout stages from the floorplan to detailed placement
# ============================================================================

.PHONY: floorplan place picture check-floorplan test-layout-checks test-layout-faults

LAYOUT      ?= $(BUILD)/layout
OPENROAD    ?= openroad
layout_step ?= $(error layout_step is not defined: tools/tools.mk gives the command that runs a layout script)

LAYOUT_SETTINGS = flow/settings.tcl flow/common.tcl
LAYOUT_SDCS     = $(FUNC_SDC) $(SHARED_SDC)
layout_db       = $(LAYOUT)/$(1)/$(TOP).odb

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# $(call layout_stage,STAGE,INPUTS): each stage reads the database of the one
# before it and writes its own database and DEF under $(LAYOUT)/STAGE.
define layout_stage
$(call layout_db,$(1)): $(2) flow/$(1).tcl $(LAYOUT_SETTINGS)
	@mkdir -p $(LAYOUT)/$(1)
	@echo "layout stage $(1)"
	@$$(call layout_step,flow/$(1).tcl,$(LAYOUT)/$(1)/$(1).log) > /dev/null \
	  || { tail -n 30 $(LAYOUT)/$(1)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,$(NETLIST)))
$(eval $(call layout_stage,macros,$(call layout_db,floorplan)))
$(eval $(call layout_stage,pdn,$(call layout_db,macros)))
$(eval $(call layout_stage,pins,$(call layout_db,pdn)))
$(eval $(call layout_stage,scan_swap,$(call layout_db,pins)))
$(eval $(call layout_stage,global_place,$(call layout_db,scan_swap) $(LAYOUT_SDCS)))
$(eval $(call layout_stage,scan_stitch,$(call layout_db,global_place)))
$(eval $(call layout_stage,place,$(call layout_db,scan_stitch) $(LAYOUT_SDCS) scripts/stage_slack.tcl))

floorplan: $(call layout_db,scan_swap)
place: $(call layout_db,place)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
picture: $(LAYOUT)/place/$(TOP).png

$(LAYOUT)/place/$(TOP).png: $(call layout_db,place) flow/picture.tcl
	PICTURE_STAGE=place QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -gui -log $(LAYOUT)/place/picture.log flow/picture.tcl > /dev/null \
	  || { tail -n 30 $(LAYOUT)/place/picture.log; exit 1; }
	@test -s $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-floorplan: $(call layout_db,place)
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(LAYOUT)/floorplan/$(TOP).def --placed $(LAYOUT)/place/$(TOP).def

test-layout-checks:
	$(PYTHON) -m unittest discover -s tests/flow -p 'test_*.py'

# The stage checks refuse faulty inputs, tried on the placed database
test-layout-faults: $(call layout_db,place)
	@mkdir -p $(LAYOUT)/faults
	@$(call layout_step,tests/flow/flow_faults.tcl,$(LAYOUT)/faults/faults.log) > /dev/null \
	  || { tail -n 30 $(LAYOUT)/faults/faults.log; exit 1; }
	@grep -E "^(PASS|FAIL)|passed" $(LAYOUT)/faults/faults.log
