# ============================================================================
# released_bench.mk
# Released testbenches and the drop-in LEF check
# ============================================================================

.PHONY: released-bench released-bench-netlist released-bench-1.2 released-bench-1.2-netlist \
        released-bench-control released-bench-1.4 released-bench-1.4-netlist check-lef \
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

# The fixtures of release 1.4 hold its bench, its design description and
# the replay cases that the bench reads, all as at the release commit
RELEASE_1_4        = tests/fixtures/release_1_4
RELEASE_1_4_COMMIT = 3103bd4
RELEASE_1_4_DESIGN = $(RELEASE_1_4)/design.json
RELEASE_1_4_MOVES  = tb=$(RELEASE_1_4)/tb tests/cases=$(RELEASE_1_4)/cases

RELEASED_BENCH         = $(BUILD)/released_bench
RELEASED_BENCH_HARNESS = scripts/released_bench_harness.sv
RELEASED_BENCH_HOLDS  ?=
RELEASED_BENCH_INPUTS  = scripts/released_bench.py scripts/gate_netlist.py $(RELEASED_BENCH_HARNESS) \
                         $(RELEASE_1_2_DESIGN) $(wildcard $(RELEASE_1_2)/tb/*.sv) $(SRAM_MODEL) \
                         $(wildcard tests/cases/*.hex) $(CELL_MODELS)

# $(call released_bench,WORK,RELEASE,ARGUMENTS): every run of the bench of
# release RELEASE (1_2 or 1_4) on the simulator, judged by the script, whose
# report is printed and kept
define released_bench
	@rm -rf $(1)/logs
	@mkdir -p $(1)
	@status=0; \
	  $(PYTHON) scripts/released_bench.py --bench $(RELEASE_$(2)_DESIGN) --release $(subst _,.,$(2)) \
	    $(addprefix --moved ,$(RELEASE_$(2)_MOVES)) --sram-model $(SRAM_MODEL) \
	    --harness $(RELEASED_BENCH_HARNESS) --work $(1) --file-list $(1)/files.f \
	    --simulate "$(call simulate_cells,$(1)/files.f,released_bench_harness,1)" $(3) \
	    > $(1)/report.txt 2>&1 || status=$$?; \
	  cat $(1)/report.txt; \
	  exit $$status
endef

# ----------------------------------------------------------------------------
# Both released benches
# ----------------------------------------------------------------------------
# Each bench runs even when the other has failed. make released-bench-netlist
# NETLIST=path runs both on that netlist.
released-bench:
	@status=0; \
	  $(MAKE) --no-print-directory released-bench-1.2 || status=1; \
	  $(MAKE) --no-print-directory released-bench-1.4 || status=1; \
	  exit $$status

released-bench-netlist:
	@test "$(origin NETLIST)" = "command line" \
	  || { echo "released-bench-netlist: give the netlist as NETLIST=path"; exit 1; }
	@status=0; \
	  $(MAKE) --no-print-directory released-bench-1.2-netlist || status=1; \
	  $(MAKE) --no-print-directory released-bench-1.4-netlist || status=1; \
	  exit $$status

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
	$(call released_bench,$(RELEASED_CONTROL),1_2,--design $(RELEASE_1_2_DESIGN) \
	  --cell-models $(CELL_MODELS) --expect none)
	@touch $@

# ----------------------------------------------------------------------------
# Bench of release 1.2 on the base
# ----------------------------------------------------------------------------
released-bench-1.2: $(RELEASED_CONTROL)/passed
	$(call released_bench,$(RELEASED_BENCH)/rtl,1_2,--design design.json --cell-models $(CELL_MODELS) \
	  --control $(RELEASED_CONTROL)/logs)

# make released-bench-1.2-netlist NETLIST=path. No port is held, because the
# bench keeps scan_en low and raises scan_mode itself for its resets in scan
# mode. Holding scan_mode at 0, as the harness of release 1.2 did, leaves
# those resets out and changes what the core_reset run prints.
netlist_folder         = netlist_$(notdir $(patsubst %/,%,$(dir $(NETLIST))))
RELEASED_NETLIST_WORK ?= $(RELEASED_BENCH)/$(netlist_folder)

released-bench-1.2-netlist: $(RELEASED_CONTROL)/passed
	@test "$(origin NETLIST)" = "command line" \
	  || { echo "released-bench-1.2-netlist: give the netlist as NETLIST=path"; exit 1; }
	$(call released_bench,$(RELEASED_NETLIST_WORK),1_2,--netlist $(NETLIST) --top $(TOP) \
	  --models $(CELL_MODEL_DIR) --cell-models $(CELL_MODELS) \
	  $(addprefix --hold ,$(RELEASED_BENCH_HOLDS)) --control $(RELEASED_CONTROL)/logs)

# ----------------------------------------------------------------------------
# Bench of release 1.4 on the base
# ----------------------------------------------------------------------------
# The base has the function of release 1.4, so its bench must show no
# difference. The RTL run is the control of the netlist runs, which must
# end at its times and print its lines.
RELEASED_1_4_WORK   = $(RELEASED_BENCH)/release_1_4
RELEASED_1_4_RTL    = $(RELEASED_1_4_WORK)/rtl
RELEASED_1_4_INPUTS = scripts/released_bench.py scripts/gate_netlist.py $(RELEASED_BENCH_HARNESS) \
                      $(RELEASE_1_4_DESIGN) $(wildcard $(RELEASE_1_4)/tb/*.sv) \
                      $(wildcard $(RELEASE_1_4)/cases/*.hex) $(SRAM_MODEL) $(CELL_MODELS)

released-bench-1.4: $(RELEASED_1_4_RTL)/passed
	@tail -n 1 $(RELEASED_1_4_RTL)/report.txt

$(RELEASED_1_4_RTL)/inputs.sha256: FORCE
	$(call content_stamp,$@,design.json $(wildcard rtl/*.sv) $(RELEASED_1_4_INPUTS),$(RELEASE_1_4_MOVES))

$(RELEASED_1_4_RTL)/passed: $(RELEASED_1_4_RTL)/inputs.sha256
	@rm -f $@
	$(call released_bench,$(RELEASED_1_4_RTL),1_4,--design design.json --cell-models $(CELL_MODELS) \
	  --expect none)
	@touch $@

released-bench-1.4-netlist: $(RELEASED_1_4_RTL)/passed
	@test "$(origin NETLIST)" = "command line" \
	  || { echo "released-bench-1.4-netlist: give the netlist as NETLIST=path"; exit 1; }
	$(call released_bench,$(RELEASED_1_4_WORK)/$(netlist_folder),1_4,--netlist $(NETLIST) --top $(TOP) \
	  --models $(CELL_MODEL_DIR) --cell-models $(CELL_MODELS) \
	  $(addprefix --hold ,$(RELEASED_BENCH_HOLDS)) --expect none \
	  --control $(RELEASED_1_4_RTL)/logs --control-name "the RTL")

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
# Rebuilds the fixtures from the release commits, those of release 1.2 as
# its make rules patched them, and compares them with the committed ones.
# This alone needs the history of the repository.
RELEASE_1_2_REBUILT = $(RELEASED_BENCH)/fixtures
RELEASE_1_4_REBUILT = $(RELEASED_BENCH)/fixtures_1_4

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
	@echo "check-release-fixtures: the fixtures of release 1.2 equal commit $(RELEASE_1_2_COMMIT)"

	@rm -rf $(RELEASE_1_4_REBUILT)
	@mkdir -p $(RELEASE_1_4_REBUILT)/tb $(RELEASE_1_4_REBUILT)/cases
	@set -e; \
	  for path in tb/dwc_engine_tb.sv tb/dwc_reference_pkg.sv design.json; do \
	    git show $(RELEASE_1_4_COMMIT):$$path > $(RELEASE_1_4_REBUILT)/$$path; \
	  done; \
	  cases=$$($(PYTHON) -c 'import json, re, sys; \
	    runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	    print(" ".join(name for run in runs for found in re.findall(r"\+cases=(\S+)", run) \
	                   for name in found.split(",")))' $(RELEASE_1_4_REBUILT)/design.json); \
	  test -n "$$cases"; \
	  for name in $$cases; do \
	    for kind in cfg in out; do \
	      git show $(RELEASE_1_4_COMMIT):tests/cases/$$name.$$kind.hex > $(RELEASE_1_4_REBUILT)/cases/$$name.$$kind.hex; \
	    done; \
	  done
	diff -r -x README.rst -x build.sha256 -x handoff.sha256 $(RELEASE_1_4_REBUILT) $(RELEASE_1_4)
	@echo "check-release-fixtures: the fixtures of release 1.4 equal commit $(RELEASE_1_4_COMMIT)"
