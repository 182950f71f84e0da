# ============================================================================
# Makefile.layout.mk
# Layout stages from the floorplan to the hand-off views
# ============================================================================

.PHONY: floorplan place cts route final gds views handoff picture \
        check-floorplan test-layout-checks test-layout-faults

LAYOUT      ?= $(BUILD)/layout
HANDOFF     ?= $(BUILD)/handoff
OPENROAD    ?= openroad
layout_step ?= $(error layout_step is not defined: tools/tools.mk gives the command that runs a layout script)

LAYOUT_SETTINGS = flow/settings.tcl flow/common.tcl $(LAYOUT_TRIAL)
LAYOUT_SDCS     = $(FUNC_SDC) $(SHIFT_SDC) $(SHARED_SDC) /opt/signoff/sdc.tcl
layout_db       = $(LAYOUT)/$(1)/$(TOP).odb
layout_stamp    = $(LAYOUT)/$(1)/inputs.sha256

# A stage reruns when the content of its inputs changes: the database of the
# stage before it, its script, the settings, the platform and the layout
# tool's version. The thread count is left out, because runs at 4 and 8
# threads wrote the same databases.
LAYOUT_STAGE_SETTINGS = $(TOP) $(PLATFORM_DIR) $(LAYOUT_VERSION)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# $(call layout_stage,STAGE,INPUTS): each stage reads the database of the one
# before it and writes its own database and DEF under $(LAYOUT)/STAGE.
define layout_stage
$(call layout_stamp,$(1)): FORCE $(2)
	$$(call content_stamp,$$@,$(2) flow/$(1).tcl $(LAYOUT_SETTINGS),$(LAYOUT_STAGE_SETTINGS))

$(call layout_db,$(1)): $(call layout_stamp,$(1))
	@mkdir -p $(LAYOUT)/$(1)
	@echo "layout stage $(1)"
	@start=$$$$(date +%s); \
	  $$(call layout_step,flow/$(1).tcl,$(LAYOUT)/$(1)/$(1).log) > /dev/null \
	  || { tail -n 30 $(LAYOUT)/$(1)/$(1).log; exit 1; }; \
	  echo "layout stage $(1) took $$$$(( $$$$(date +%s) - start )) s" | tee $(LAYOUT)/$(1)/runtime.txt
endef

$(eval $(call layout_stage,floorplan,$(NETLIST)))
$(eval $(call layout_stage,macros,$(call layout_db,floorplan)))
$(eval $(call layout_stage,pdn,$(call layout_db,macros)))
$(eval $(call layout_stage,pins,$(call layout_db,pdn)))
$(eval $(call layout_stage,scan_swap,$(call layout_db,pins)))
$(eval $(call layout_stage,global_place,$(call layout_db,scan_swap) $(LAYOUT_SDCS)))
$(eval $(call layout_stage,scan_stitch,$(call layout_db,global_place)))
$(eval $(call layout_stage,place,$(call layout_db,scan_stitch) $(LAYOUT_SDCS) scripts/stage_slack.tcl))
$(eval $(call layout_stage,cts,$(call layout_db,place) $(LAYOUT_SDCS)))
$(eval $(call layout_stage,global_route,$(call layout_db,cts) $(LAYOUT_SDCS)))
$(eval $(call layout_stage,route,$(call layout_db,global_route) $(LAYOUT_SDCS)))
$(eval $(call layout_stage,final,$(call layout_db,route) $(LAYOUT_SDCS) scripts/stage_slack.tcl))

floorplan: $(call layout_db,scan_swap)
place: $(call layout_db,place)
cts: $(call layout_db,cts)
route: $(call layout_db,route)
final: $(call layout_db,final)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# Streamed by KLayout from the final DEF, with the platform's layer map and
# the layouts of the cells
FINAL_DEF = $(LAYOUT)/final/$(TOP).def
FINAL_GDS = $(LAYOUT)/final/$(TOP).gds
GDS_INPUTS = $(FINAL_DEF) flow/stream_gds.py flow/settings.tcl \
             $(wildcard $(PLATFORM_DIR)/gds/*.gds) $(PLATFORM_DIR)/KLayout/asap7.lyt

gds: $(FINAL_GDS)

$(LAYOUT)/gds/inputs.sha256: FORCE $(call layout_db,final)
	$(call content_stamp,$@,$(GDS_INPUTS),$(TOP) $(PLATFORM_DIR))

$(FINAL_GDS): $(LAYOUT)/gds/inputs.sha256
	@echo "stream out of $(FINAL_DEF)"
	@$(PYTHON) flow/stream_gds.py --settings flow/settings.tcl --def $(FINAL_DEF) --out $@ \
	  > $(LAYOUT)/gds/stream.log 2>&1 || { tail -n 20 $(LAYOUT)/gds/stream.log; exit 1; }
	@tail -n 1 $(LAYOUT)/gds/stream.log

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# One session a corner, each with only that corner's libraries loaded
VIEW_CORNERS = SS TT FF
VIEW_LIBS    = $(foreach corner,$(VIEW_CORNERS),$(LAYOUT)/views/$(TOP)_$(corner).lib)
VIEW_INPUTS  = $(call layout_db,final) $(LAYOUT)/final/$(TOP).spef flow/views.tcl \
               $(LAYOUT_SETTINGS) $(LAYOUT_SDCS)

views: $(VIEW_LIBS)

$(LAYOUT)/views/inputs.sha256: FORCE $(call layout_db,final)
	$(call content_stamp,$@,$(VIEW_INPUTS),$(LAYOUT_STAGE_SETTINGS))

$(LAYOUT)/views/$(TOP)_%.lib: $(LAYOUT)/views/inputs.sha256
	@echo "timing view at $*"
	@VIEW_CORNER=$* $(call layout_step,flow/views.tcl,$(LAYOUT)/views/views_$*.log) > /dev/null \
	  || { tail -n 30 $(LAYOUT)/views/views_$*.log; exit 1; }
	@test -s $@

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The platform has one set of extraction rules, so the SPEF of every corner
# holds the same parasitics.
handoff: $(FINAL_GDS) $(VIEW_LIBS)
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	cp $(FINAL_GDS) $(LAYOUT)/final/$(TOP).lef $(LAYOUT)/final/$(TOP).v $(HANDOFF)/
	cp $(VIEW_LIBS) $(HANDOFF)/
	$(foreach corner,$(VIEW_CORNERS),cp $(LAYOUT)/final/$(TOP).spef $(HANDOFF)/$(TOP)_$(corner).spef;)
	cp $(FUNC_SDC) $(SHIFT_SDC) $(SHARED_SDC) $(HANDOFF)/
	@cd $(HANDOFF) && sha256sum * > SHA256SUMS
	@ls $(HANDOFF)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# $(call layout_picture,STAGE)
define layout_picture
$(LAYOUT)/$(1)/$(TOP).png: $(call layout_db,$(1)) flow/picture.tcl
	PICTURE_STAGE=$(1) QT_QPA_PLATFORM=offscreen timeout 600 \
	  $(OPENROAD) -no_init -no_splash -gui -log $(LAYOUT)/$(1)/picture.log flow/picture.tcl > /dev/null \
	  && test -s $$@ \
	  || { tail -n 30 $(LAYOUT)/$(1)/picture.log; exit 1; }
endef

$(eval $(call layout_picture,place))
$(eval $(call layout_picture,final))

picture: $(LAYOUT)/place/$(TOP).png $(LAYOUT)/final/$(TOP).png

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
