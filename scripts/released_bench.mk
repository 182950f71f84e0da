# ============================================================================
# released_bench.mk
# Testbench of release 1.2 and the drop-in LEF check
# ============================================================================

.PHONY: released-bench released-bench-control released-bench-netlist check-lef \
        check-release-fixtures

# ----------------------------------------------------------------------------
# Release 1.2
# ----------------------------------------------------------------------------
# The fixtures hold the bench, RTL, design description and LEF of the last
# commit of release 1.2. Its design description names the patched copies
# that release 1.2 built, which now lie in the fixtures, and its replay
# cases, which now lie in tests/cases.
RELEASE_1_2        = tests/fixtures/release_1_2
RELEASE_1_2_COMMIT = f37c828
RELEASE_1_2_DESIGN = $(RELEASE_1_2)/design.json
RELEASE_1_2_MOVES  = build/eco/src/tests/cases=tests/cases build/eco/src=$(RELEASE_1_2)

RELEASED_BENCH         = $(BUILD)/released_bench
RELEASED_BENCH_HARNESS = scripts/released_bench_harness.sv
RELEASED_BENCH_HOLDS  ?=
RELEASED_BENCH_INPUTS  = scripts/released_bench.py scripts/gate_netlist.py $(RELEASED_BENCH_HARNESS) \
                         $(RELEASE_1_2_DESIGN) $(wildcard $(RELEASE_1_2)/tb/*.sv) $(SRAM_MODEL) \
                         $(wildcard tests/cases/*.hex) $(CELL_MODELS)

# $(call released_bench,WORK,ARGUMENTS): every run of the released bench on
# the simulator, judged by the script, whose report is printed and kept
define released_bench
	@rm -rf $(1)/logs
	@mkdir -p $(1)
	@status=0; \
	  $(PYTHON) scripts/released_bench.py --bench $(RELEASE_1_2_DESIGN) \
	    $(addprefix --moved ,$(RELEASE_1_2_MOVES)) --sram-model $(SRAM_MODEL) \
	    --harness $(RELEASED_BENCH_HARNESS) --work $(1) --file-list $(1)/files.f \
	    --simulate "$(call simulate_cells,$(1)/files.f,released_bench_harness,1)" $(2) \
	    > $(1)/report.txt 2>&1 || status=$$?; \
	  cat $(1)/report.txt; \
	  exit $$status
endef

# ----------------------------------------------------------------------------
# Control run on release 1.2
# ----------------------------------------------------------------------------
# The same harness on the RTL of release 1.2 must show no difference at
# all. Its logs are what the runs on release 1.3 are compared with.
RELEASED_CONTROL = $(RELEASED_BENCH)/control

released-bench-control: $(RELEASED_CONTROL)/passed

$(RELEASED_CONTROL)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(wildcard $(RELEASE_1_2)/rtl/*.sv) $(RELEASED_BENCH_INPUTS),$(RELEASE_1_2_MOVES))

$(RELEASED_CONTROL)/passed: $(RELEASED_CONTROL)/inputs.sha256
	@rm -f $@
	$(call released_bench,$(RELEASED_CONTROL),--design $(RELEASE_1_2_DESIGN) \
	  --cell-models $(CELL_MODELS) --expect none)
	@touch $@

# ----------------------------------------------------------------------------
# Release 1.3
# ----------------------------------------------------------------------------
released-bench: $(RELEASED_CONTROL)/passed
	$(call released_bench,$(RELEASED_BENCH)/rtl,--design design.json --cell-models $(CELL_MODELS) \
	  --control $(RELEASED_CONTROL)/logs)

# make released-bench-netlist NETLIST=path. No port is held, because the
# bench keeps scan_en low and raises scan_mode itself for its resets in scan
# mode. Holding scan_mode at 0, as the harness of release 1.2 did, leaves
# those resets out and changes what the core_reset run prints.
RELEASED_NETLIST_WORK ?= $(RELEASED_BENCH)/netlist_$(notdir $(patsubst %/,%,$(dir $(NETLIST))))

released-bench-netlist: $(RELEASED_CONTROL)/passed
	@test "$(origin NETLIST)" = "command line" \
	  || { echo "released-bench-netlist: give the netlist as NETLIST=path"; exit 1; }
	$(call released_bench,$(RELEASED_NETLIST_WORK),--netlist $(NETLIST) --top $(TOP) \
	  --models $(CELL_MODEL_DIR) --cell-models $(CELL_MODELS) \
	  $(addprefix --hold ,$(RELEASED_BENCH_HOLDS)) --control $(RELEASED_CONTROL)/logs)

# ----------------------------------------------------------------------------
# Drop-in LEF
# ----------------------------------------------------------------------------
# make check-lef LEF=path compares that abstract's outline and pins with
# those of release 1.2
LEF ?= $(HANDOFF)/$(TOP).lef

check-lef:
	$(PYTHON) scripts/lef_compare.py $(LEF) $(RELEASE_1_2)/dwc_engine.lef

# ----------------------------------------------------------------------------
# Fixtures against the release commit
# ----------------------------------------------------------------------------
# Rebuilds the fixtures from the commit, as release 1.2's make rules patched
# them, and compares them with the committed ones. This alone needs the
# history of the repository.
RELEASE_1_2_REBUILT = $(RELEASED_BENCH)/fixtures

check-release-fixtures:
	@rm -rf $(RELEASE_1_2_REBUILT)
	@mkdir -p $(RELEASE_1_2_REBUILT)/rtl $(RELEASE_1_2_REBUILT)/tb
	@set -e; \
	  for path in $$(cd $(RELEASE_1_2) && ls rtl/*.sv tb/*.sv) tb/README.rst; do \
	    git show $(RELEASE_1_2_COMMIT):$$path > $(RELEASE_1_2_REBUILT)/$$path; \
	  done; \
	  for patch in rtl tb; do \
	    git show $(RELEASE_1_2_COMMIT):eco/$$patch.patch \
	      | patch -s -p1 -d $(RELEASE_1_2_REBUILT) --no-backup-if-mismatch -r -; \
	  done; \
	  git show $(RELEASE_1_2_COMMIT):eco/design.json > $(RELEASE_1_2_REBUILT)/design.json; \
	  git show $(RELEASE_1_2_COMMIT):views/eco/dwc_engine.lef > $(RELEASE_1_2_REBUILT)/dwc_engine.lef
	@rm -f $(RELEASE_1_2_REBUILT)/tb/README.rst
	diff -r -x README.rst $(RELEASE_1_2_REBUILT) $(RELEASE_1_2)
	@echo "check-release-fixtures: the fixtures equal commit $(RELEASE_1_2_COMMIT)"
