# ============================================================================
# metal.mk
# Metal-only rehearsal on the release 1.3 layout
# ============================================================================

.PHONY: metal-src metal-synth metal-layout metal-handoff metal-equiv metal-stage-slack \
        metal-checks metal-signoff

METAL      = $(BUILD)/metal
METAL_SRC  = $(METAL)/src
METAL_MAKE_SELF = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -o $(METAL_START)

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The sources of release 1.3 are never edited. Each patch applies, in this
# order, to a copy of rtl/, tb/ and model/ under build/metal/src.
METAL_PATCHES   = $(wildcard metal/rtl.patch metal/model.patch metal/tb.patch)
METAL_ORIGINALS = $(sort $(wildcard rtl/* tb/*.* tb/models/* tb/unit/* model/*.py))
METAL_RTL_FILES = $(addprefix $(METAL_SRC)/,$(RTL_FILES))

metal-src: $(METAL_SRC)/applied

$(METAL_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(METAL_ORIGINALS) $(METAL_PATCHES),$(METAL_PATCHES))

$(METAL_SRC)/applied: $(METAL_SRC)/inputs.sha256
	@rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/model $@
	@mkdir -p $(METAL_SRC)
	@cp -r rtl tb model $(METAL_SRC)/
	@rm -rf $(METAL_SRC)/model/__pycache__
	@for patch in $(METAL_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -s -p1 -d $(METAL_SRC) --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	@touch $@

$(METAL_RTL_FILES): $(METAL_SRC)/applied

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The patched RTL is synthesized with the release's script and settings. Its
# netlist is the reference of the rehearsal's equivalence proof and of the
# sign-off's, and nothing of it enters the layout.
METAL_SYNTH = $(METAL)/synth

metal-synth: $(METAL_SYNTH)/$(TOP).v

$(METAL_SYNTH)/inputs.sha256: FORCE $(METAL_SRC)/applied
	$(call content_stamp,$@,$(METAL_RTL_FILES) $(FUNC_SDC) $(SHARED_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_SETTINGS))

$(METAL_SYNTH)/$(TOP).v: $(METAL_SYNTH)/inputs.sha256
	rm -rf $@ $(METAL_SYNTH)/stages $(METAL_SYNTH)/reports
	@echo "synthesis of the patched $(TOP), log in $(METAL_SYNTH)/synth.log"
	@CORE_PERIOD_PS=$(SYNTH_PERIOD_PS) $(call synthesize,$(TOP),$(METAL_SYNTH),$(FUNC_SDC),$(METAL_RTL_FILES)) \
	  > $(METAL_SYNTH)/synth.log 2>&1 \
	  || { grep -E "^(ERROR|Warning)" $(METAL_SYNTH)/synth.log; tail -n 3 $(METAL_SYNTH)/synth.log; exit 1; }
	@cat $(METAL_SYNTH)/reports/summary.txt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The plan finds the existing nets that the change reads by their function
# in the release's routed netlist, and the spare cells nearest to them. The
# rewiring stage then changes only connections on the release's routed
# database and reroutes the nets it touched, and the release's final stage
# writes the netlist, DEF, abstract and parasitics.
METAL_LAYOUT  = $(METAL)/layout
METAL_START   = $(LAYOUT)/final/$(TOP).odb
METAL_SCRIPTS = flow/metal_eco
METAL_PLAN    = $(METAL_LAYOUT)/plan/rewire.tcl
METAL_HOOKS   = tools/metal_hooks.tcl
METAL_ENV     = LAYOUT_RESULTS=$(METAL_LAYOUT) METAL_START_DB=$(METAL_START) METAL_PLAN=$(METAL_PLAN) \
                METAL_HOOKS=$(METAL_HOOKS)

metal_db = $(METAL_LAYOUT)/$(1)/$(TOP).odb

# The release's rules, called again on the rehearsal's folder below, must
# not see these rules, which share some of their targets
ifneq ($(LAYOUT),$(METAL_LAYOUT))

METAL_PLAN_INPUTS = $(LAYOUT)/final/$(TOP).v $(LAYOUT)/final/$(TOP).def $(METAL_SRC)/rtl/ring_node.sv \
                    $(METAL_SCRIPTS)/rewire_plan.py scripts/gate_netlist.py

$(METAL_LAYOUT)/plan/inputs.sha256: FORCE $(call layout_db,final) $(METAL_SRC)/applied
	$(call content_stamp,$@,$(METAL_PLAN_INPUTS),$(CELL_LIBS) $(FIXED_LIBS))

$(METAL_PLAN): $(METAL_LAYOUT)/plan/inputs.sha256
	@echo "rewiring plan of the rehearsal, report in $(METAL_LAYOUT)/plan/plan.rpt"
	@$(PYTHON) $(METAL_SCRIPTS)/rewire_plan.py --netlist $(LAYOUT)/final/$(TOP).v \
	  --def $(LAYOUT)/final/$(TOP).def --rtl $(METAL_SRC)/rtl/ring_node.sv $(foreach lib,$(FIXED_LIBS) $(CELL_LIBS),--lib $(lib)) \
	  --out $@ --report $(METAL_LAYOUT)/plan/plan.rpt --names $(METAL_LAYOUT)/plan/registers.txt \
	  > $(METAL_LAYOUT)/plan/plan.log 2>&1 \
	  || { tail -n 5 $(METAL_LAYOUT)/plan/plan.log; exit 1; }

# $(call metal_stage,NAME,SCRIPT,OUTPUT,INPUTS)
define metal_stage
$(METAL_LAYOUT)/$(1).sha256: FORCE $(4)
	$$(call content_stamp,$$@,$(4) $(2) $(LAYOUT_SETTINGS),$(LAYOUT_STAGE_SETTINGS))

$(3): $(METAL_LAYOUT)/$(1).sha256
	@mkdir -p $(METAL_LAYOUT)/$(1)
	@echo "rehearsal stage $(1)"
	@start=$$$$(date +%s); \
	  $(METAL_ENV) $$(call layout_step,$(2),$(METAL_LAYOUT)/$(1)/$(1).log) > /dev/null \
	  || { tail -n 30 $(METAL_LAYOUT)/$(1)/$(1).log; exit 1; }; \
	  echo "rehearsal stage $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef

# The rewiring stage writes its database twice, as the fill stage too,
# because the release's final stage starts from that one
$(eval $(call metal_stage,rewire,$(METAL_SCRIPTS)/rewire.tcl,$(call metal_db,rewire),$(METAL_START) $(METAL_PLAN) $(METAL_HOOKS)))
$(call metal_db,fill): $(call metal_db,rewire) ;
$(eval $(call metal_stage,final,flow/final.tcl,$(call metal_db,final),$(call metal_db,fill) $(LAYOUT_SDCS) scripts/stage_slack.tcl))

endif

metal-layout: $(call metal_db,final)

# ----------------------------------------------------------------------------
# GDS, views and hand-off
# ----------------------------------------------------------------------------
# The release's rules serve the rehearsal's database, called again with its
# folders. The final database is taken as made, so that those rules never
# rebuild a layout stage of their own in the rehearsal's folder.
METAL_BINS    = $(TOP)_metal:$(BASE_PERIOD_PS) $(TOP)_od_metal:$(OVERDRIVE_PERIOD_PS)
METAL_HANDOFF = $(METAL)/handoff
METAL_FINAL   = $(METAL_LAYOUT)/final/$(TOP)
METAL_MAKE    = $(MAKE) --no-print-directory -o $(call metal_db,final) LAYOUT=$(METAL_LAYOUT) \
                HANDOFF=$(METAL_HANDOFF) SIGNOFF_BINS="$(METAL_BINS)" EXCERPT_WORK=$(METAL)/paths \
                VIEW_CHECK=$(METAL)/views_check CHECKS=$(METAL)/checks RTL_FILES="$(METAL_RTL_FILES)"

# Taken as made, the final database no longer dates what is built from it,
# so a report older than it is removed first
metal_stale_after_final = for file in $(1); do test ! -e $$file -o $$file -nt $(call metal_db,final) || rm -f $$file; done

# The rehearsal is never released, so its sign-off needs the GDS alone and
# no timing views are written for it
metal-handoff: $(call metal_db,final)
	$(METAL_MAKE) gds

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The rehearsal's routed netlist against the patched RTL, guided by the
# patched synthesis's stages. The proof pairs registers by name. It found no
# relation for the new flag while the flag's spare flop kept its group's
# name, and passed once the flop bore the RTL register's name, so the copy
# of the netlist that it reads gives the flop that name.
METAL_EQUIV = $(METAL)/equiv

$(METAL_EQUIV)/$(TOP).v: $(call metal_db,final) $(METAL_PLAN) $(METAL_SYNTH)/$(TOP).v metal/register_names.py
	@mkdir -p $(METAL_EQUIV)
	$(PYTHON) metal/register_names.py --netlist $(METAL_FINAL).v --names $(METAL_LAYOUT)/plan/registers.txt \
	  --reference $(METAL_SYNTH)/$(TOP).v --out $@

# The netlist is made here, so the proof's own make, which gets the patched
# RTL_FILES, takes it as made rather than stamping the synthesis again with
# those file names
metal-equiv: $(METAL_EQUIV)/$(TOP).v
	$(MAKE) --no-print-directory -o $(METAL_EQUIV)/$(TOP).v equiv EQUIV_NETLIST=$(METAL_EQUIV)/$(TOP).v \
	  RTL_FILES="$(METAL_RTL_FILES)" STAGES=$(METAL_SYNTH)/stages EQUIV=$(METAL_EQUIV)/final

# ----------------------------------------------------------------------------
# Own checks of the rehearsal's database
# ----------------------------------------------------------------------------
# The release's checks on the rehearsal's database: the stage spread at
# each bin's period, scan shift through every chain, the four-state reset
# check of the patched RTL and the rehearsal's netlist, the Vt mix and the
# equivalence proof. The floorplan check is not run again, since the
# sign-off's frozen check holds every cell and pin where the release put it,
# and the spares that the change uses no longer hang on their tie.
metal-stage-slack: $(call metal_db,final)
	@$(call metal_stale_after_final,$(foreach bin,$(METAL_BINS),$(METAL_LAYOUT)/final/stage_slack_$(call bin_period,$(bin)).rpt))
	$(METAL_MAKE) $(foreach bin,$(METAL_BINS),$(METAL_LAYOUT)/final/stage_slack_$(call bin_period,$(bin)).rpt)

metal-checks: metal-stage-slack
	@status=0; \
	  for bin in $(METAL_BINS); do \
	    $(PYTHON) scripts/stage_spread.py $(METAL_LAYOUT)/final/stage_slack_$${bin#*:}.rpt || status=1; \
	  done; \
	  $(METAL_MAKE) checks SCAN_NETLIST=$(METAL_FINAL).v RESET_NETLIST=$(METAL_FINAL).v VT_LAYOUT=$(METAL_FINAL).def \
	    SCAN_WORK=$(METAL)/checks/scan RESET_WORK=$(METAL)/checks/reset || status=1; \
	  $(METAL_MAKE_SELF) metal-equiv || status=1; \
	  exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both bins of the rehearsal and its own checks, each run even when one
# before it has failed
metal-signoff: metal-handoff metal-synth
	@status=0; \
	  for bin in $(METAL_BINS); do \
	    signoff run signoff/$${bin%:*}.toml $(SIGNOFF_ARGS) || status=1; \
	  done; \
	  $(METAL_MAKE_SELF) metal-checks || status=1; \
	  exit $$status
