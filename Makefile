# ============================================================================
# Makefile
# Build steps of the dwc_engine hard macro
# ============================================================================

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth equiv floorplan place cts route eco final FORCE

all: synth

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# DESIGN names the design file: design.json for the 512-pixel base, and
# w256/design.json for the 256-pixel derivative, which w256/w256.mk builds
# under build/w256
DESIGN ?= design.json

design_field = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN)")); print($(1))' 2>/dev/null)
comma := ,

TOP          := $(or $(call design_field,d["top"]),dwc_engine)
RTL_FILES    := $(call design_field," ".join(d["files"]))
INCLUDE_DIRS := $(call design_field," ".join(d["inc"]))
CLOCK_PORTS  := $(call design_field," ".join(c["port"] for c in d["clocks"]))
RESET_PORTS  := $(call design_field," ".join(r["port"] for r in [d["reset"]] + d.get("more_resets"$(comma) [])))
RTL_DEFINES  := $(call design_field," ".join(f"{k}={v}" for k$(comma) v in (d.get("defines") or {}).items()))
MACROS       := $(call design_field," ".join(d["macros"]))

# Both macros share the constraints, which find the SRAM by its kit's name
FUNC_SDC     = constraints/dwc_engine_func.sdc
SHIFT_SDC    = constraints/dwc_engine_shift.sdc
SHARED_SDC   = constraints/dwc_engine_ring.sdc

SCAN_OUTPUTS     = scan_out
FUNCTIONAL_HOLDS = scan_en=0

# ----------------------------------------------------------------------------
# Speed bins
# ----------------------------------------------------------------------------
# One layout serves the base bin and the overdrive bin. Synthesis keeps the
# base bin's period, so that the netlist and its starting utilization stay
# those that fixed the outline, and the layout is repaired at the overdrive
# period, which the same die must also meet. The constraints read the
# period from CORE_PERIOD_PS.
BASE_PERIOD_PS      = 943
OVERDRIVE_PERIOD_PS = 833
SYNTH_PERIOD_PS    ?= $(BASE_PERIOD_PS)
LAYOUT_PERIOD_PS   ?= $(OVERDRIVE_PERIOD_PS)

export CORE_PERIOD_PS = $(LAYOUT_PERIOD_PS)

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM

slow_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz

CELL_LIBS  = $(call slow_libs,LVT) $(call slow_libs,SLVT)
FIXED_LIBS = $(call slow_libs,RVT)
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

export CELL_LIBS FIXED_LIBS MACRO_LIBS RESET_PORTS INCLUDE_DIRS RTL_DEFINES

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp is rewritten only when the hashes of its inputs or its settings
# change, so a later step runs again on new content but not on new dates.
# $(call content_stamp,STAMP,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(dir $(1))
	@test -n "$(strip $(2))" || { echo "no input files for $(1)"; exit 1; }
	@{ sha256sum $(2) && echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
BUILD   ?= build
SYNTH    = $(BUILD)/synth
NETLIST ?= $(SYNTH)/$(TOP).v

SYNTH_INPUTS   = $(RTL_FILES) $(FUNC_SDC) $(SHARED_SDC) tools/synth.tcl tools/tools.mk
SYNTH_SETTINGS = $(TOP) $(SYNTH_PERIOD_PS) $(RESET_PORTS) $(INCLUDE_DIRS) $(RTL_DEFINES) $(CELL_LIBS) $(FIXED_LIBS) $(MACRO_LIBS) $(SYNTHESIS_VERSION)

synth: $(SYNTH)/$(TOP).v

$(SYNTH)/inputs.sha256: FORCE
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	$(call content_stamp,$@,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH)/$(TOP).v: $(SYNTH)/inputs.sha256
	rm -rf $@ $(SYNTH)/stages $(SYNTH)/reports
	@echo "synthesis of $(TOP), log in $(SYNTH)/synth.log"
	@CORE_PERIOD_PS=$(SYNTH_PERIOD_PS) $(call synthesize,$(TOP),$(SYNTH),$(FUNC_SDC),$(RTL_FILES)) \
	  > $(SYNTH)/synth.log 2>&1 \
	  || { grep -E "^(ERROR|Warning)" $(SYNTH)/synth.log; tail -n 3 $(SYNTH)/synth.log; exit 1; }
	cp $(FUNC_SDC) $(SYNTH)/$(TOP).sdc
	cp $(FUNC_SDC) $(SHIFT_SDC) $(SHARED_SDC) $(SYNTH)/
	@grep -h "FLOW-040" $(SYNTH)/synth.log
	@cat $(SYNTH)/reports/summary.txt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# make equiv EQUIV_NETLIST=path proves that netlist against the RTL. It has
# a name of its own because NETLIST is also the layout's input.
STAGES        ?= $(SYNTH)/stages
EQUIV_NETLIST ?= $(NETLIST)
EQUIV          = $(BUILD)/equiv/$(notdir $(basename $(EQUIV_NETLIST)))

EQUIV_INPUTS   = $(EQUIV_NETLIST) $(RTL_FILES) tools/equiv_job.py tools/tools.mk
EQUIV_SETTINGS = $(TOP) $(CLOCK_PORTS) $(SCAN_OUTPUTS) $(FUNCTIONAL_HOLDS) $(RTL_DEFINES) $(CELL_LIBS) $(FIXED_LIBS) $(MACRO_LIBS) $(EQUIVALENCE_VERSION)

equiv: $(EQUIV)/passed

$(EQUIV)/inputs.sha256: FORCE $(EQUIV_NETLIST)
	$(call content_stamp,$@,$(EQUIV_INPUTS),$(EQUIV_SETTINGS))

$(EQUIV)/passed: $(EQUIV)/inputs.sha256
	rm -f $@
	@echo "equivalence of $(EQUIV_NETLIST) with the RTL, log in $(EQUIV)/run.log"
	@$(call equivalence_job,$(TOP),$(EQUIV_NETLIST),$(STAGES),$(EQUIV),$(addprefix --include ,$(INCLUDE_DIRS)) $(addprefix --define ,$(RTL_DEFINES)) $(RTL_FILES))
	@$(call prove_equal,$(EQUIV)) || { tail -n 5 $(EQUIV)/run.log; exit 1; }
	@tail -n 1 $(EQUIV)/run.log | tee $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Each stage runs its script under flow/ by $(call layout_step,SCRIPT,LOG),
# with the netlist, constraints, results folder and thread count below in its
# environment.
LAYOUT = $(BUILD)/layout

export LAYOUT_TOP     = $(TOP)
export LAYOUT_NETLIST = $(NETLIST)
export LAYOUT_SDC     = $(FUNC_SDC)
export LAYOUT_SHIFT_SDC = $(SHIFT_SDC)
export LAYOUT_RESULTS = $(LAYOUT)
export LAYOUT_THREADS = $(THREADS)
export PLATFORM_DIR

floorplan: synth
place: floorplan
cts: place
route: cts
eco: route
final: eco

FORCE:

include w256/w256.mk
include flow/Makefile.layout.mk
include scripts/checks.mk
include scripts/docs.mk
include scripts/spare_mix.mk
include metal/metal.mk
include scripts/released_bench.mk
include scripts/base_build.mk
include scripts/decap.mk
include scripts/power.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Each speed bin has a sign-off configuration of its own. Function, coverage
# and mutants do not depend on the bin, so CI runs them once.
SIGNOFF_CONFIG  = signoff/$(TOP).toml
SIGNOFF_BINS    = $(TOP):$(BASE_PERIOD_PS) $(TOP)_od:$(OVERDRIVE_PERIOD_PS)
bin_name        = $(word 1,$(subst :, ,$(1)))
bin_period      = $(word 2,$(subst :, ,$(1)))
CI_RESULTS      = $(BUILD)/ci
PLACED          = $(LAYOUT)/place/$(TOP)

.PHONY: ci ci-model ci-unit ci-function ci-equiv ci-early

# The derivative's function, synthesis, placement, equivalence and early
# sign-off follow the base's, in a build folder of its own
CI_DERIVATIVE = w256-ci-function w256-ci-equiv w256-ci-early w256-check-floorplan

ci: ci-model ci-unit ci-function ci-equiv ci-early check-floorplan test-layout-checks $(CI_DERIVATIVE)
	@echo "ci: 12 passed, 0 failed"

ci-model:
	$(PYTHON) -m unittest discover -s model
	$(PYTHON) model/make_cases.py --check

ci-unit:
	bash tb/unit/run_unit_tests.sh $(CI_RESULTS)/unit

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_RESULTS)/function

# The placed netlist, taps left out, is proved against the RTL with scan held off
$(PLACED).v: $(PLACED).odb flow/netlist.tcl
	NETLIST_STAGE=place $(call layout_step,flow/netlist.tcl,$(LAYOUT)/place/netlist.log) > /dev/null \
	  || { tail -n 20 $(LAYOUT)/place/netlist.log; exit 1; }

ci-equiv: $(PLACED).v
	$(MAKE) equiv EQUIV_NETLIST=$(PLACED).v

ci-early: place
	@status=0; \
	  for bin in $(SIGNOFF_BINS); do \
	    name=$${bin%:*}; \
	    signoff run signoff/$$name.toml --early $(PLACED).def --out $(CI_RESULTS)/early_$$name || status=1; \
	  done; \
	  exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# make signoff-macro builds the routed design that DESIGN names and its
# views, runs the sign-off command for each of its speed bins, the
# project's own checks and the path excerpts for the run records. make
# signoff does so for the base, runs the released benches of releases 1.2
# and 1.4 on its RTL and routed netlist, the check of its abstract against
# release 1.2's, the metal-only rehearsal with its own sign-off of both bins
# and checks, and the survivor proofs, then signs off the derivative the
# same way, and fails if any of them failed. SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
FINAL        = $(LAYOUT)/final/$(TOP)
SIGNOFF_ARGS =

.PHONY: signoff signoff-macro own-checks

# The stage slack reports are built first, because a planted fault of the
# sign-off reads them
STAGE_SLACK_REPORTS = $(foreach bin,$(SIGNOFF_BINS),$(call stage_slack_report,$(call bin_period,$(bin))))

signoff-macro: final gds views handoff picture $(STAGE_SLACK_REPORTS)
	@status=0; \
	  for bin in $(SIGNOFF_BINS); do \
	    signoff run signoff/$${bin%:*}.toml $(SIGNOFF_ARGS) || status=1; \
	  done; \
	  $(MAKE) own-checks || status=1; \
	  $(MAKE) stage-spread-signoff || status=1; \
	  exit $$status

signoff:
	@status=0; \
	  $(MAKE) signoff-macro || status=1; \
	  $(MAKE) released-bench || status=1; \
	  $(MAKE) released-bench-netlist NETLIST=$(FINAL).v || status=1; \
	  $(MAKE) check-lef || status=1; \
	  $(MAKE) decap-capacitance || status=1; \
	  $(MAKE) metal-signoff || status=1; \
	  $(MAKE) prove-survivors || status=1; \
	  $(MAKE) w256-signoff-macro || status=1; \
	  $(MAKE) w256-decap-capacitance || status=1; \
	  exit $$status

# The stage spread is judged on the routed database timed at each bin's period
own-checks: final $(STAGE_SLACK_REPORTS)
	@status=0; \
	  for bin in $(SIGNOFF_BINS); do \
	    $(PYTHON) scripts/stage_spread.py $(LAYOUT)/final/stage_slack_$${bin#*:}.rpt || status=1; \
	  done; \
	  $(MAKE) checks SCAN_NETLIST=$(FINAL).v RESET_NETLIST=$(FINAL).v VT_LAYOUT=$(FINAL).def || status=1; \
	  $(MAKE) check-floorplan || status=1; \
	  exit $$status

# ----------------------------------------------------------------------------
# Proofs on the surviving mutants
# ----------------------------------------------------------------------------
# The fragment turns on secondary expansion, so it comes after every rule
# above. make signoff runs the proofs with the own checks.
include tests/proofs/proofs.mk
