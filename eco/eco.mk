# ============================================================================
# eco.mk
# Output activation clamp ECO on the release 1.1 layout
# ============================================================================

.PHONY: eco-src eco-synth eco-equiv-synth

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The released sources are never edited. Each patch applies, in this order,
# to a copy of rtl/, tb/, model/ and tests/cases/ under build/eco/src.
ECO           = $(BUILD)/eco
ECO_SRC       = $(ECO)/src
ECO_PATCHES   = $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch eco/cases.patch)
ECO_ORIGINALS = $(sort $(wildcard rtl/* tb/*.* tb/models/* tb/unit/* model/*.py tests/cases/*))
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(ECO_ORIGINALS) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $@
	@mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb model $(ECO_SRC)/
	@cp -r tests/cases $(ECO_SRC)/tests/
	@rm -rf $(ECO_SRC)/model/__pycache__
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	@touch $@

$(ECO_RTL_FILES): $(ECO_SRC)/applied

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The patched RTL is synthesized with the released script and settings. Its
# netlist is the reference of the ECO's equivalence proof, and the source of
# the cells that the ECO stage cuts into the layout.
ECO_SYNTH = $(ECO)/synth

eco-synth: $(ECO_SYNTH)/$(TOP).v

$(ECO_SYNTH)/inputs.sha256: FORCE $(ECO_SRC)/applied
	$(call content_stamp,$@,$(ECO_RTL_FILES) $(FUNC_SDC) $(SHARED_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_SETTINGS))

$(ECO_SYNTH)/$(TOP).v: $(ECO_SYNTH)/inputs.sha256
	rm -rf $@ $(ECO_SYNTH)/stages $(ECO_SYNTH)/reports
	@echo "synthesis of the patched $(TOP), log in $(ECO_SYNTH)/synth.log"
	@CORE_PERIOD_PS=$(SYNTH_PERIOD_PS) $(call synthesize,$(TOP),$(ECO_SYNTH),$(FUNC_SDC),$(ECO_RTL_FILES)) \
	  > $(ECO_SYNTH)/synth.log 2>&1 \
	  || { grep -E "^(ERROR|Warning)" $(ECO_SYNTH)/synth.log; tail -n 3 $(ECO_SYNTH)/synth.log; exit 1; }
	@cat $(ECO_SYNTH)/reports/summary.txt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Each stage runs its script on the database that the stage before it wrote,
# under build/eco/layout, and starts from the release's routed database,
# which make builds first. The stages after routing repeat the release's
# hold repairs and final stage with the start cells locked.
ECO_LAYOUT   = $(ECO)/layout
ECO_START    = $(LAYOUT)/final/$(TOP).odb
ECO_SCRIPTS  = flow/function_eco
ECO_HOOKS    = tools/eco_hooks.tcl
ECO_SETTINGS = $(LAYOUT_SETTINGS) $(ECO_SCRIPTS)/eco_common.tcl $(ECO_HOOKS)
ECO_ENV      = LAYOUT_RESULTS=$(ECO_LAYOUT) ECO_HOOKS=$(ECO_HOOKS) ECO_START_DB=$(ECO_START) \
               ECO_NETLIST=$(ECO_SYNTH)/$(TOP).v ECO_RELEASE_NETLIST=$(LAYOUT)/final/$(TOP).v

# $(call eco_stage,NAME,SCRIPT,OUTPUT,INPUTS)
define eco_stage
$(ECO_LAYOUT)/$(1).sha256: FORCE $(4)
	$$(call content_stamp,$$@,$(4) $(2) $(ECO_SETTINGS),$(LAYOUT_STAGE_SETTINGS))

$(3): $(ECO_LAYOUT)/$(1).sha256
	@mkdir -p $(ECO_LAYOUT)
	@echo "ECO stage $(1)"
	@start=$$$$(date +%s); \
	  $(ECO_ENV) $$(call layout_step,$(2),$(ECO_LAYOUT)/$(1).log) > /dev/null \
	  || { tail -n 30 $(ECO_LAYOUT)/$(1).log; exit 1; }; \
	  echo "ECO stage $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef

eco_db = $(ECO_LAYOUT)/$(1)/$(TOP).odb

# The release's rules called again on the ECO's folder (below) must not see
# these rules, which share some of their targets
ifneq ($(LAYOUT),$(ECO_LAYOUT))
$(eval $(call eco_stage,scan_map,$(ECO_SCRIPTS)/scan_map.tcl,$(ECO_LAYOUT)/scan_map.tcl,$(ECO_START)))
$(eval $(call eco_stage,cones,$(ECO_SCRIPTS)/cones.tcl,$(ECO_LAYOUT)/patch.tcl,$(ECO_LAYOUT)/scan_map.tcl $(ECO_SYNTH)/$(TOP).v))
$(eval $(call eco_stage,target,$(ECO_SCRIPTS)/target.tcl,$(ECO_LAYOUT)/target.odb,$(ECO_LAYOUT)/patch.tcl $(LAYOUT)/final/$(TOP).v))
$(eval $(call eco_stage,update,$(ECO_SCRIPTS)/update.tcl,$(call eco_db,update),$(ECO_LAYOUT)/target.odb $(LAYOUT_SDCS)))
$(eval $(call eco_stage,repair,$(ECO_SCRIPTS)/repair.tcl,$(call eco_db,repair),$(call eco_db,update) $(LAYOUT_SDCS)))
$(eval $(call eco_stage,route,$(ECO_SCRIPTS)/route.tcl,$(call eco_db,route),$(call eco_db,repair) $(LAYOUT_SDCS)))
$(eval $(call eco_stage,eco_shift,$(ECO_SCRIPTS)/hold_shift.tcl,$(call eco_db,eco_shift),$(call eco_db,route) $(LAYOUT_SDCS)))
$(eval $(call eco_stage,eco,$(ECO_SCRIPTS)/hold.tcl,$(call eco_db,eco),$(call eco_db,eco_shift) $(LAYOUT_SDCS)))
$(eval $(call eco_stage,final,flow/final.tcl,$(call eco_db,final),$(call eco_db,eco) $(LAYOUT_SDCS) scripts/stage_slack.tcl))
endif

.PHONY: eco-layout eco-handoff eco-views-commit

eco-layout: $(call eco_db,final)

# ----------------------------------------------------------------------------
# GDS, views and hand-off
# ----------------------------------------------------------------------------
# The release's rules serve the ECO's database, called again with its
# folders. The ECO's final database is taken as made, so that those rules
# never rebuild a layout stage of their own in the ECO's folder.
ECO_BINS     = $(TOP)_eco:$(BASE_PERIOD_PS) $(TOP)_od_eco:$(OVERDRIVE_PERIOD_PS)
ECO_HANDOFF  = $(ECO)/handoff
ECO_VIEWS    = views/eco
ECO_MAKE     = $(MAKE) --no-print-directory -o $(call eco_db,final) LAYOUT=$(ECO_LAYOUT) \
               HANDOFF=$(ECO_HANDOFF) COMMITTED=$(ECO_VIEWS) SIGNOFF_BINS="$(ECO_BINS)" \
               EXCERPT_WORK=$(ECO)/paths VIEW_CHECK=$(ECO)/views_check CHECKS=$(ECO)/checks \
               RTL_FILES="$(ECO_RTL_FILES)"

# Taken as made, the final database no longer dates what is built from it,
# so a report or picture older than it is removed first
stale_after_final = for file in $(1); do test ! -e $$file -o $$file -nt $(call eco_db,final) || rm -f $$file; done

eco-handoff: $(call eco_db,final)
	@$(call stale_after_final,$(ECO_LAYOUT)/final/$(TOP).png)
	$(ECO_MAKE) gds views handoff $(ECO_LAYOUT)/final/$(TOP).png

eco-views-commit: $(call eco_db,final)
	$(ECO_MAKE) views-commit

# ----------------------------------------------------------------------------
# Frozen table
# ----------------------------------------------------------------------------
# The sign-off's frozen check names the new clock sinks and the removed
# start cells. They are read from the two routed DEFs into a generated
# table, which is committed and which the rebuild must reproduce.
.PHONY: eco-frozen

eco-frozen: $(call eco_db,final) scripts/frozen_except.py
	$(PYTHON) scripts/frozen_except.py --start $(LAYOUT)/final/$(TOP).def \
	  --final $(ECO_LAYOUT)/final/$(TOP).def --out signoff/eco_frozen.toml --command "make eco-frozen"

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The ECO's routed netlist against the patched RTL, guided by the patched
# synthesis's stages
.PHONY: eco-equiv

eco-equiv: $(call eco_db,final) $(ECO_SYNTH)/$(TOP).v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_LAYOUT)/final/$(TOP).v \
	  RTL_FILES="$(ECO_RTL_FILES)" STAGES=$(ECO_SYNTH)/stages EQUIV=$(ECO)/equiv/final

# ----------------------------------------------------------------------------
# Own checks of the ECO's database
# ----------------------------------------------------------------------------
# The release's checks on the ECO's database: the stage spread at each
# bin's period, scan shift through every chain, the four-state reset check
# of the patched RTL and the ECO's netlist, the Vt mix, the floorplan and
# scan targets (against the release's floorplan, which the ECO keeps) and
# the equivalence proof.
.PHONY: eco-checks eco-stage-slack

ECO_FINAL = $(ECO_LAYOUT)/final/$(TOP)

eco-stage-slack: $(call eco_db,final)
	@$(call stale_after_final,$(foreach bin,$(ECO_BINS),$(ECO_LAYOUT)/final/stage_slack_$(call bin_period,$(bin)).rpt))
	$(ECO_MAKE) $(foreach bin,$(ECO_BINS),$(ECO_LAYOUT)/final/stage_slack_$(call bin_period,$(bin)).rpt)

eco-checks: eco-stage-slack
	@status=0; \
	  for bin in $(ECO_BINS); do \
	    $(PYTHON) scripts/stage_spread.py $(ECO_LAYOUT)/final/stage_slack_$${bin#*:}.rpt || status=1; \
	  done; \
	  $(ECO_MAKE) checks SCAN_NETLIST=$(ECO_FINAL).v RESET_NETLIST=$(ECO_FINAL).v VT_LAYOUT=$(ECO_FINAL).def \
	    SCAN_WORK=$(ECO)/checks/scan RESET_WORK=$(ECO)/checks/reset || status=1; \
	  $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	    --floorplan $(LAYOUT)/floorplan/$(TOP).def --placed $(ECO_FINAL).def || status=1; \
	  $(MAKE) --no-print-directory eco-equiv || status=1; \
	  exit $$status

# ----------------------------------------------------------------------------
# Released testbench on the ECO
# ----------------------------------------------------------------------------
include eco/released_bench.mk

# ----------------------------------------------------------------------------
# Own checks after the sign-off
# ----------------------------------------------------------------------------
# The stage spread once more on the sign-off's parasitics of each ECO bin,
# and the released bench on the patched RTL and on the ECO's netlist
.PHONY: eco-own-checks

eco-own-checks: eco-checks
	@status=0; \
	  $(ECO_MAKE) stage-spread-signoff || status=1; \
	  $(MAKE) --no-print-directory eco-released-bench || status=1; \
	  $(MAKE) --no-print-directory eco-released-bench-netlist NETLIST=$(ECO_FINAL).v || status=1; \
	  exit $$status

# ----------------------------------------------------------------------------
# Picture of the ECO's cells
# ----------------------------------------------------------------------------
# The new cells of the ECO over the SRAM outlines: cells with a clock pin
# in red, the others in yellow
.PHONY: eco-picture

eco-picture: $(ECO_LAYOUT)/final/eco_cells.png

$(ECO_LAYOUT)/final/eco_cells.png: $(call eco_db,final) $(ECO_SCRIPTS)/picture.tcl
	LAYOUT_RESULTS=$(ECO_LAYOUT) QT_QPA_PLATFORM=offscreen timeout 600 \
	  $(OPENROAD) -no_init -no_splash -gui -log $(ECO_LAYOUT)/final/eco_picture.log $(ECO_SCRIPTS)/picture.tcl > /dev/null \
	  && test -s $@ \
	  || { tail -n 30 $(ECO_LAYOUT)/final/eco_picture.log; exit 1; }
