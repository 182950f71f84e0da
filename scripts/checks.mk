# ============================================================================
# checks.mk
# Scan shift, four-state reset and Vt mix checks
# ============================================================================

.PHONY: checks check-scan check-reset check-reset-rtl check-reset-netlist check-vt test-checks bench-rtl

CHECKS         = $(BUILD)/checks
CHECK_SECONDS ?= 900
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS    = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(CELL_MODEL_DIR)/empty.v
FLAVOUR_MODELS = $(CHECKS)/models/flavour_cells.v
SRAM_MODEL     = $(foreach macro,$(MACROS),tb/models/$(macro).sv)

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The platform models only the RVT cells. Every LVT and SLVT cell name gets a
# shell around its RVT model, which has the same function. Taps, fill and
# decaps come as empty modules, for netlists that keep them.
$(FLAVOUR_MODELS): scripts/gate_netlist.py $(CELL_MODELS)
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/gate_netlist.py --models $(CELL_MODEL_DIR) --out $@

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# make check-scan SCAN_NETLIST=path shifts through the chains of that netlist
SCAN_NETLIST ?= $(LAYOUT)/place/$(TOP).v
SCAN_PENDING ?= signoff/pending
SCAN_WORK    ?= $(CHECKS)/scan_$(notdir $(patsubst %/,%,$(dir $(SCAN_NETLIST))))

# Resets are active low and held released, since scan_mode takes them past
# their synchronizers
SCAN_HOLDS = scan_en=1 scan_mode=1 $(addsuffix =1,$(RESET_PORTS))

check-scan: $(SCAN_NETLIST) $(FLAVOUR_MODELS) scripts/scan_bench.py scripts/scan_shift.py
	@rm -rf $(SCAN_WORK)
	@mkdir -p $(SCAN_WORK)
	$(PYTHON) scripts/scan_bench.py --netlist $(SCAN_NETLIST) --top $(TOP) --models $(CELL_MODEL_DIR) \
	  $(addprefix --clock ,$(CLOCK_PORTS)) $(addprefix --hold ,$(SCAN_HOLDS)) --out $(SCAN_WORK)
	@printf '%s\n' $(SCAN_NETLIST) $(SRAM_MODEL) $(CELL_MODELS) $(FLAVOUR_MODELS) \
	  $(SCAN_WORK)/scan_shift_tb.sv > $(SCAN_WORK)/files.f
	@status=0; \
	  timeout $(CHECK_SECONDS) $(call simulate_cells,$(SCAN_WORK)/files.f,scan_shift_tb,1) \
	    > $(SCAN_WORK)/simulation.log 2>&1 || status=$$?; \
	  $(PYTHON) scripts/scan_shift.py --chains $(SCAN_WORK)/chains.json --log $(SCAN_WORK)/simulation.log \
	    --status $$status --report $(SCAN_WORK)/scan_shift.rpt --pending $(SCAN_PENDING)

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
# make check-reset-netlist RESET_NETLIST=path runs the bench on that netlist
RESET_NETLIST ?= $(SYNTH)/$(TOP).v
RESET_WORK    ?= $(CHECKS)/reset
RESET_BENCH    = scripts/reset_check_tb.sv

# $(call reset_run,NAME,FILES)
define reset_run
	@mkdir -p $(RESET_WORK)
	@printf '%s\n' $(addprefix +define+,$(RTL_DEFINES)) $(2) $(SRAM_MODEL) $(CELL_MODELS) $(RESET_BENCH) > $(RESET_WORK)/$(1).f
	@status=0; \
	  timeout $(CHECK_SECONDS) $(call simulate_cells,$(RESET_WORK)/$(1).f,reset_check_tb,1) \
	    > $(RESET_WORK)/$(1).log 2>&1 || status=$$?; \
	  $(PYTHON) scripts/reset_check.py --name $(1) --log $(RESET_WORK)/$(1).log --status $$status
endef

check-reset: check-reset-rtl check-reset-netlist

check-reset-rtl: $(RTL_FILES) $(RESET_BENCH) scripts/reset_check.py
	$(call reset_run,rtl,$(RTL_FILES))

check-reset-netlist: $(RESET_NETLIST) $(FLAVOUR_MODELS) $(RESET_BENCH) scripts/reset_check.py
	$(call reset_run,netlist,$(RESET_NETLIST) $(FLAVOUR_MODELS))

# ----------------------------------------------------------------------------
# Testbench on the RTL
# ----------------------------------------------------------------------------
# make bench-rtl BENCH_RUN='+test=NAME ...' runs one run of the testbench on
# the RTL in the simulator, with the RTL's assertions on
BENCH_FILES := $(call design_field," ".join(d["bench"]["files"]))
BENCH_TOP   := $(call design_field,d["bench"]["top"])
BENCH_DEFINES := $(call design_field," ".join(f"{k}={v}" for k$(comma) v in (d["bench"].get("defines") or {}).items()))
BENCH_RUN   ?= +test=cases +cases=s1_d1
BENCH_WORK  ?= $(CHECKS)/bench_rtl

bench-rtl: $(RTL_FILES) $(BENCH_FILES)
	@mkdir -p $(BENCH_WORK)
	@printf '%s\n' $(addprefix +define+,$(RTL_DEFINES) $(BENCH_DEFINES)) $(RTL_FILES) $(SRAM_MODEL) $(CELL_MODELS) $(BENCH_FILES) $(BENCH_RUN) > $(BENCH_WORK)/files.f
	@status=0; \
	  timeout $(CHECK_SECONDS) $(call simulate_cells,$(BENCH_WORK)/files.f,$(BENCH_TOP),1) \
	    > $(BENCH_WORK)/simulation.log 2>&1 || status=$$?; \
	  grep -iE 'error|BENCH (PASS|FAIL)' $(BENCH_WORK)/simulation.log | head -n 20; \
	  grep -q '^BENCH PASS' $(BENCH_WORK)/simulation.log && test $$status -eq 0 \
	    || { echo "bench-rtl: FAIL ($(BENCH_RUN), exit $$status)"; exit 1; }; \
	  echo "bench-rtl: PASS ($(BENCH_RUN))"

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------
# make check-vt VT_LAYOUT=path counts a DEF or a netlist (.v)
VT_LAYOUT ?= $(LAYOUT)/place/$(TOP).def

$(LAYOUT)/place/$(TOP).def: $(LAYOUT)/place/$(TOP).odb ;

check-vt: $(VT_LAYOUT) scripts/vt_mix.py
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/vt_mix.py $(VT_LAYOUT) --top $(TOP) --report $(CHECKS)/vt_mix.rpt

# ----------------------------------------------------------------------------
# Stage slack
# ----------------------------------------------------------------------------
# The routed database timed again at one bin's core period, on the flow's
# extraction. $(call stage_slack_report,PERIOD) names the report.
stage_slack_report = $(LAYOUT)/final/stage_slack_$(1).rpt

$(LAYOUT)/final/stage_slack_%.rpt: $(LAYOUT)/final/$(TOP).odb scripts/stage_slack_routed.tcl scripts/stage_slack.tcl $(LAYOUT_SDCS)
	@echo "stage slack of the routed database at $* ps"
	@CORE_PERIOD_PS=$* STAGE_SLACK_REPORT=$@ \
	  $(call layout_step,scripts/stage_slack_routed.tcl,$(LAYOUT)/final/stage_slack_$*.log) > /dev/null \
	  || { tail -n 20 $(LAYOUT)/final/stage_slack_$*.log; exit 1; }
	@cat $@

# ----------------------------------------------------------------------------
# Path excerpts
# ----------------------------------------------------------------------------
# The worst path of each pipeline stage and port group of the routed DEF,
# setup at SS and hold at FF, as tables for the run records. The DEF is
# timed on the parasitics that the last whole sign-off run extracted, in
# OpenROAD, so that the slacks are the sign-off's. The layout tool's own
# timer derates the clock latency of the port budgets' reference register
# both ways, which put the port paths 5 to 55 ps below the sign-off's. The
# sign-off command writes under build/signoff whatever the build folder.
EXCERPT_WORK     ?= $(BUILD)/paths
EXCERPT_SPEF_DIR ?= build/signoff
EXCERPT_DEF       = $(LAYOUT)/final/$(TOP).def
EXCERPT_SESSIONS  = SS:func SS:shift FF:func FF:shift

# The kit's clock gates carry a condition on their clock arc, which OpenROAD
# takes as false in scan shift, so that no clock passes a gate. The excerpts
# read copies of the sequential libraries without that condition.
EXCERPT_LIBERTY  = $(EXCERPT_WORK)/liberty
EXCERPT_SEQ_LIBS = $(foreach corner,SS FF,$(foreach vt,RVT LVT SLVT, \
                     $(EXCERPT_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(EXCERPT_LIBERTY)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	@sed '/timing_type : combinational_/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@
	@! cmp -s $< $@ || { rm -f $@; echo "no clock gate condition in $<"; exit 1; }

.PHONY: path-excerpt stage-spread-signoff

# One table a speed bin, each timed at the bin's period on its own run's
# parasitics
path-excerpt: $(LAYOUT)/final/$(TOP).odb $(EXCERPT_SEQ_LIBS) scripts/path_excerpt.tcl
	@for bin in $(SIGNOFF_BINS); do \
	  name=$${bin%:*}; period=$${bin#*:}; work=$(EXCERPT_WORK)/$$name; \
	  mkdir -p $$work; rm -f $$work/path_excerpt.rst; \
	  for session in $(EXCERPT_SESSIONS); do \
	    corner=$${session%:*}; mode=$${session#*:}; table=$$work/$${corner}_$$mode; \
	    spef=$(EXCERPT_SPEF_DIR)/$$name/parasitics/$$corner.spef; \
	    sdc=$(FUNC_SDC); test $$mode = func || sdc=$(SHIFT_SDC); \
	    test $$spef -nt $(EXCERPT_DEF) \
	      || { echo "path-excerpt: $$spef is missing or older than $(EXCERPT_DEF)"; exit 1; }; \
	    echo "path excerpt of $$name at $$corner in $$mode mode, log in $$table.log"; \
	    CORE_PERIOD_PS=$$period EXCERPT_CORNER=$$corner EXCERPT_MODE=$$mode EXCERPT_SDC=$$sdc \
	    EXCERPT_SPEF=$$spef EXCERPT_LIBERTY=$(EXCERPT_LIBERTY) EXCERPT_TABLE=$$table.rst \
	      timeout $(CHECK_SECONDS) $(OPENROAD) -no_init -no_splash -exit scripts/path_excerpt.tcl \
	      > $$table.log 2>&1 || { tail -n 20 $$table.log; exit 1; }; \
	    cat $$table.rst >> $$work/path_excerpt.rst; \
	  done; \
	  echo "path excerpt of $$name at $$period ps in $$work/path_excerpt.rst"; \
	done

# The stage spread once more, on the sign-off's parasitics, from the stage
# slack that each bin's setup session above writes
stage-spread-signoff: path-excerpt
	@status=0; \
	  for bin in $(SIGNOFF_BINS); do \
	    $(PYTHON) scripts/stage_spread.py $(EXCERPT_WORK)/$${bin%:*}/stage_slack.rpt || status=1; \
	  done; \
	  exit $$status

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------
# Each check runs even when one before it has failed
checks:
	@failed=""; \
	  for target in check-scan check-reset check-vt; do \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || failed="$$failed $$target"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi; \
	  echo "checks: all passed"

# Good and faulty inputs of the three checks, each run through the targets
# above with this make command
test-checks: $(FLAVOUR_MODELS)
	CHECK_MAKE="$(MAKE) -f $(firstword $(MAKEFILE_LIST))" \
	  $(PYTHON) -m unittest discover -s tests/checks -p 'test_*.py'
