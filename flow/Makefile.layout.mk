# ============================================================================
# Makefile.layout.mk
# Layout stages from the floorplan to the hand-off views
# ============================================================================

.PHONY: floorplan place cts route eco vt_recovery final gds views handoff check-views views-commit picture density-picture \
        check-floorplan test-layout-checks test-layout-faults test-vt-guard

LAYOUT      ?= $(BUILD)/layout
HANDOFF     ?= $(BUILD)/handoff
OPENROAD    ?= openroad
layout_step ?= $(error layout_step is not defined: tools/tools.mk gives the command that runs a layout script)

LAYOUT_SETTINGS = flow/settings.tcl $(wildcard flow/settings_$(TOP).tcl) flow/common.tcl $(LAYOUT_HOOKS) $(LAYOUT_TRIAL)
LAYOUT_SDCS     = $(FUNC_SDC) $(SHIFT_SDC) $(SHARED_SDC) /opt/signoff/sdc.tcl
layout_db       = $(LAYOUT)/$(1)/$(TOP).odb
layout_stamp    = $(LAYOUT)/$(1)/inputs.sha256

# A stage reruns when the content of its inputs changes: the database of the
# stage before it, its script, the settings, the platform and the layout
# tool's version. The thread count is left out, because runs at 4 and 8
# threads wrote the same databases.
LAYOUT_STAGE_SETTINGS = $(TOP) $(LAYOUT_PERIOD_PS) $(PLATFORM_DIR) $(LAYOUT_VERSION)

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
$(eval $(call layout_stage,pins,$(call layout_db,pdn) $(PIN_TABLE)))
$(eval $(call layout_stage,scan_swap,$(call layout_db,pins)))
$(eval $(call layout_stage,spares,$(call layout_db,scan_swap) $(LAYOUT_SDCS)))
$(eval $(call layout_stage,global_place,$(call layout_db,spares) $(LAYOUT_SDCS)))
$(eval $(call layout_stage,scan_stitch,$(call layout_db,global_place)))
$(eval $(call layout_stage,place,$(call layout_db,scan_stitch) $(LAYOUT_SDCS) scripts/stage_slack.tcl))
$(eval $(call layout_stage,cts,$(call layout_db,place) $(LAYOUT_SDCS)))
$(eval $(call layout_stage,global_route,$(call layout_db,cts) $(LAYOUT_SDCS)))
$(eval $(call layout_stage,route,$(call layout_db,global_route) $(LAYOUT_SDCS)))
$(eval $(call layout_stage,eco_shift,$(call layout_db,route) $(LAYOUT_SDCS)))
$(eval $(call layout_stage,eco,$(call layout_db,eco_shift) $(LAYOUT_SDCS)))
$(eval $(call layout_stage,vt_recovery,$(call layout_db,eco) $(LAYOUT_SDCS)))
$(eval $(call layout_stage,fill,$(call layout_db,vt_recovery)))
$(eval $(call layout_stage,final,$(call layout_db,fill) $(LAYOUT_SDCS) scripts/stage_slack.tcl))

# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------
# The pins stage places every pin as the abstract of release 1.2 has it. The
# table is generated from that abstract, kept in tests/fixtures, and
# committed. A derivative gives PIN_TABLE_DIE, its die at its RTL freeze,
# and its table keeps the base's order of pins on each edge.
PIN_TABLE     ?= flow/pin_positions.tcl
PIN_TABLE_DIE ?=

.PHONY: pin-table

pin-table: scripts/pin_table.py tests/fixtures/release_1_2/dwc_engine.lef
	$(PYTHON) scripts/pin_table.py --lef tests/fixtures/release_1_2/dwc_engine.lef --macro dwc_engine \
	  --release 1.2 $(if $(PIN_TABLE_DIE),--die $(PIN_TABLE_DIE) --name $(TOP)) --out $(PIN_TABLE)

floorplan: $(call layout_db,scan_swap)
place: $(call layout_db,place)
cts: $(call layout_db,cts)
route: $(call layout_db,route)
eco: $(call layout_db,eco)
vt_recovery: $(call layout_db,vt_recovery)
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
# One session a corner, each with only that corner's libraries loaded. The
# base bin's views lie in $(VIEWS) and the overdrive bin's constraints,
# timed at its own period, in $(VIEWS)/od. The Liberty models do not depend
# on the period (written at both, the SS and FF models were equal and the
# TT model differed by 0.06 fs in one value), so both bins share them.
VIEWS        = $(LAYOUT)/views
VIEW_CORNERS = SS TT FF
VIEW_MODES   = func shift
VIEW_INPUTS  = $(call layout_db,final) $(LAYOUT)/final/$(TOP).v $(LAYOUT)/final/$(TOP).spef \
               flow/views.tcl flow/views_sdc.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDCS)
STA         ?= sta

mode_sdc     = $(if $(filter shift,$(1)),$(SHIFT_SDC),$(FUNC_SDC))

# $(call bin_view_libs,FOLDER,NAME) and $(call bin_view_sdcs,FOLDER,NAME)
bin_view_libs = $(foreach corner,$(VIEW_CORNERS),$(1)/$(2)_$(corner).lib)
bin_view_sdcs = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)/$(2)_$(mode)_$(corner).sdc))

VIEW_LIBS    = $(call bin_view_libs,$(VIEWS),$(TOP))
VIEW_SDCS    = $(call bin_view_sdcs,$(VIEWS),$(TOP)) $(call bin_view_sdcs,$(VIEWS)/od,$(TOP)_od)

views: $(VIEW_LIBS) $(VIEW_SDCS)

$(VIEWS)/inputs.sha256: FORCE $(call layout_db,final)
	$(call content_stamp,$@,$(VIEW_INPUTS),$(LAYOUT_STAGE_SETTINGS) $(BASE_PERIOD_PS) $(OVERDRIVE_PERIOD_PS))

# $(call bin_view_sdc_rule,FOLDER,NAME,PERIOD)
# Stand-alone constraints, each mode at each corner. The layout tool's
# timer takes an output delay's reference pin at its early arrival with
# reconvergence credit, where the sign-off's OpenSTA takes the late arrival
# without, so the port delays are resolved in OpenSTA. A fresh session that
# reads the written file alone must find the same worst slacks.
define bin_view_sdc_rule
$(1)/$(2)_%.sdc: $(VIEWS)/inputs.sha256
	@mkdir -p $(1)
	@echo "constraints $(2)_$$* stand-alone at $(3) ps"
	@export CORE_PERIOD_PS=$(3) VIEW_MODE=$$(word 1,$$(subst _, ,$$*)) VIEW_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  VIEW_SDC_OUT=$$@ VIEW_FIGURES=$(1)/$$*.slack; \
	  VIEW_STEP=write VIEW_SDC=$$(call mode_sdc,$$(word 1,$$(subst _, ,$$*))) \
	    $$(STA) -no_init -exit flow/views_sdc.tcl > $(1)/sdc_$$*.log 2>&1 \
	    && test -s $$@ && grep -q "slack figures kept" $(1)/sdc_$$*.log \
	  || { grep -E "^Error|views_sdc" $(1)/sdc_$$*.log | tail -n 20; rm -f $$@; exit 1; }; \
	  VIEW_STEP=read VIEW_SDC=$$@ \
	    $$(STA) -no_init -exit flow/views_sdc.tcl > $(1)/sdc_$$*_read.log 2>&1 \
	    && grep -q "reads back alone" $(1)/sdc_$$*_read.log \
	  || { grep -E "^Error|views_sdc" $(1)/sdc_$$*_read.log | tail -n 20; rm -f $$@; exit 1; }
	@grep "reads back alone" $(1)/sdc_$$*_read.log

endef

$(eval $(call bin_view_sdc_rule,$(VIEWS)/od,$(TOP)_od,$(OVERDRIVE_PERIOD_PS)))
$(eval $(call bin_view_sdc_rule,$(VIEWS),$(TOP),$(BASE_PERIOD_PS)))

# Liberty models describe the functional mode
$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP)_func_%.sdc
	@echo "timing view at $*"
	@CORE_PERIOD_PS=$(BASE_PERIOD_PS) VIEW_CORNER=$* VIEW_SDC=$< VIEW_LIB=$@ \
	  $(call layout_step,flow/views.tcl,$(VIEWS)/views_$*.log) > /dev/null \
	  || { tail -n 30 $(VIEWS)/views_$*.log; exit 1; }
	@test -s $@

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The platform has one set of extraction rules, so one extraction serves
# every corner and is handed off once, under a name that says so. The
# writers' stamp lines are left out of the
# LEF and Liberty, which are committed under views/.
HANDOFF_SMALL = $(TOP).lef $(notdir $(call bin_view_libs,$(VIEWS),$(TOP)) $(call bin_view_sdcs,$(VIEWS),$(TOP)))
HANDOFF_OD    = $(notdir $(call bin_view_sdcs,$(VIEWS)/od,$(TOP)_od))
COMMITTED    ?= views

without_stamp = sed -e '1{/generated-by/d}' $(1) > $(2) && test -s $(2)

# The layout, netlist, parasitics and Liberty models serve both bins. Each
# bin has its own constraints, the overdrive bin's in a folder od.
handoff: $(FINAL_GDS) $(VIEW_LIBS) $(VIEW_SDCS)
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/od
	cp $(FINAL_GDS) $(LAYOUT)/final/$(TOP).v $(HANDOFF)/
	$(call without_stamp,$(LAYOUT)/final/$(TOP).lef,$(HANDOFF)/$(TOP).lef)
	$(foreach lib,$(call bin_view_libs,$(VIEWS),$(TOP)),$(call without_stamp,$(lib),$(HANDOFF)/$(notdir $(lib)));)
	cp $(call bin_view_sdcs,$(VIEWS),$(TOP)) $(HANDOFF)/
	cp $(call bin_view_sdcs,$(VIEWS)/od,$(TOP)_od) $(HANDOFF)/od/
	cp $(LAYOUT)/final/$(TOP).spef $(HANDOFF)/$(TOP)_every_corner.spef
	@cd $(HANDOFF) && sha256sum *.* od/* > SHA256SUMS
	@ls -l $(HANDOFF) $(HANDOFF)/od

# make check-views times input and output arcs of the SS, TT and FF models
# against the sign-off's own timing, at each bin's period: a stream pair, a
# core_clk scan pair and a ring_clk scan pair. The slack check runs only to
# extract the sign-off's parasitics, so its verdict is not this check's,
# and the script fails if the reports it needs are missing. The folder of
# whole sign-off runs can stand in (VIEW_SIGNOFF=build/signoff, which holds
# one folder a bin).
VIEW_CHECK   = $(BUILD)/views_check
VIEW_SIGNOFF =

# Input, output, clock and the constraint variable of its port delays
VIEW_ARC_SETS = s_axis_tdata[0],m_axis_tdata[0],core_clk,core_outside \
                scan_in[0],scan_out[0],core_clk,core_outside \
                scan_in[15],scan_out[15],ring_clk,ring_outside

check-views: handoff
	@mkdir -p $(VIEW_CHECK)
	@status=0; \
	  for bin in $(SIGNOFF_BINS); do \
	    name=$${bin%:*}; period=$${bin#*:}; \
	    signoff_dir=$(or $(VIEW_SIGNOFF),$(VIEW_CHECK)/signoff)/$$name; \
	    $(if $(VIEW_SIGNOFF),,signoff run signoff/$$name.toml -j $(THREADS) --only slack \
	      --out $$signoff_dir > $(VIEW_CHECK)/signoff_$$name.log 2>&1;) \
	    for arcs in $(VIEW_ARC_SETS); do \
	      input=$${arcs%%,*}; arcs=$${arcs#*,}; output=$${arcs%%,*}; arcs=$${arcs#*,}; \
	      clock=$${arcs%%,*}; outside=$${arcs#*,}; \
	      echo "models against the sign-off of $$name at $$period ps, $$input and $$output"; \
	      CORE_PERIOD_PS=$$period $(PYTHON) scripts/view_arcs.py --signoff $$signoff_dir --top $(TOP) \
	        --views $(HANDOFF) --netlist $(HANDOFF)/$(TOP).v --sdc $(FUNC_SDC) \
	        --limits signoff/$$name.limits.toml --work $(VIEW_CHECK)/arcs_$${name}_$${input%%\[*}_$$clock \
	        --input "$$input" --output "$$output" --clock $$clock --outside-variable $$outside \
	        --corner SS --corner TT --corner FF || status=1; \
	    done; \
	  done; \
	  exit $$status

# make views-commit copies the views that are kept in the repository
views-commit: handoff
	@mkdir -p $(COMMITTED)/od
	@rm -f $(filter-out $(COMMITTED)/README.rst,$(wildcard $(COMMITTED)/*.* $(COMMITTED)/od/*))
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_SMALL)) $(COMMITTED)/
	cp $(addprefix $(HANDOFF)/od/,$(HANDOFF_OD)) $(COMMITTED)/od/
	@ls -l $(COMMITTED) $(COMMITTED)/od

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

picture: $(LAYOUT)/place/$(TOP).png $(LAYOUT)/final/$(TOP).png $(LAYOUT)/spares/spare_groups.png

# The placement density map, which the trial placements of an outline record
$(LAYOUT)/place/$(TOP)_density.png: $(call layout_db,place) flow/density_picture.tcl
	QT_QPA_PLATFORM=offscreen timeout 600 \
	  $(OPENROAD) -no_init -no_splash -gui -log $(LAYOUT)/place/density_picture.log flow/density_picture.tcl > /dev/null \
	  && test -s $@ \
	  || { tail -n 30 $(LAYOUT)/place/density_picture.log; exit 1; }

density-picture: $(LAYOUT)/place/$(TOP)_density.png

# The spare cell groups of the routed layout, by the domain of their flops
$(LAYOUT)/spares/spare_groups.png: $(call layout_db,final) flow/spare_picture.tcl
	QT_QPA_PLATFORM=offscreen timeout 600 \
	  $(OPENROAD) -no_init -no_splash -gui -log $(LAYOUT)/spares/picture.log flow/spare_picture.tcl > /dev/null \
	  && test -s $@ \
	  || { tail -n 30 $(LAYOUT)/spares/picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-floorplan: $(call layout_db,place)
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(LAYOUT)/floorplan/$(TOP).def --placed $(LAYOUT)/place/$(TOP).def

test-layout-checks:
	$(PYTHON) -m unittest discover -s tests/flow -p 'test_*.py'

# The threshold voltage recovery's guard refuses swaps on the final port
# budgets when the hold goal is raised to 0.6 ps under the routed repairs'
# hold, in a layout folder of its own
VT_GUARD_TRIAL = $(BUILD)/vt_guard_trial

test-vt-guard:
	$(MAKE) LAYOUT=$(VT_GUARD_TRIAL) LAYOUT_TRIAL=tests/flow/vt_hold_goal_trial.tcl vt_recovery
	@awk '/^budget_refused_/ {n += $$2} END {print "test-vt-guard: " n " swaps refused on the final port budgets"; exit n == 0}' \
	  $(VT_GUARD_TRIAL)/vt_recovery/summary.rpt

# The stage checks refuse faulty inputs, tried on the placed database, and
# the routed repair's hold floor on the routed one
test-layout-faults: $(call layout_db,place) $(call layout_db,final)
	@mkdir -p $(LAYOUT)/faults
	@$(call layout_step,tests/flow/flow_faults.tcl,$(LAYOUT)/faults/faults.log) > /dev/null \
	  || { tail -n 30 $(LAYOUT)/faults/faults.log; exit 1; }
	@grep -E "^(PASS|FAIL)|passed" $(LAYOUT)/faults/faults.log
	@$(call layout_step,tests/flow/routed_faults.tcl,$(LAYOUT)/faults/routed_faults.log) > /dev/null \
	  || { tail -n 30 $(LAYOUT)/faults/routed_faults.log; exit 1; }
	@grep -E "^(PASS|FAIL)|passed" $(LAYOUT)/faults/routed_faults.log
