# ============================================================================
# released_bench.mk
# Released testbench on the ECO's RTL and netlist
# ============================================================================

.PHONY: eco-released-bench eco-released-bench-control eco-released-bench-netlist

# The released bench files, as design.json lists them, are never patched here
RELEASED_BENCH        = $(ECO)/released_bench
RELEASED_BENCH_TOP   := $(call design_field,d["bench"]["top"])
RELEASED_BENCH_FILES := $(call design_field," ".join(d["bench"]["files"]))
RELEASED_BENCH_HOLDS  = scan_en=0 scan_mode=0
RELEASED_BENCH_GATE   = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_*.v)
RELEASED_BENCH_INPUTS = scripts/released_bench.py scripts/gate_netlist.py design.json \
                        $(SRAM_MODEL) $(RELEASED_BENCH_FILES) $(RELEASED_BENCH_GATE)

# $(call released_bench,WORK,ARGUMENTS): every run of design.json on the
# simulator, judged by the script, whose report is printed and kept
define released_bench
	@mkdir -p $(1)
	@status=0; \
	  $(PYTHON) scripts/released_bench.py --design design.json --sram-model $(SRAM_MODEL) \
	    --work $(1) --file-list $(1)/files.f \
	    --simulate "$(call simulate_cells,$(1)/files.f,$(RELEASED_BENCH_TOP),1)" $(2) \
	    > $(1)/report.txt 2>&1 || status=$$?; \
	  cat $(1)/report.txt; \
	  exit $$status
endef

# ----------------------------------------------------------------------------
# Control run on release 1.1
# ----------------------------------------------------------------------------
# The same harness on the released RTL must show no difference at all. Its
# logs also tell how far a run that the bench stopped after 20 expected
# errors would have gone.
RELEASED_CONTROL = $(RELEASED_BENCH)/control

eco-released-bench-control: $(RELEASED_CONTROL)/passed

$(RELEASED_CONTROL)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(RTL_FILES) $(RELEASED_BENCH_INPUTS),$(RELEASED_BENCH_HOLDS))

$(RELEASED_CONTROL)/passed: $(RELEASED_CONTROL)/inputs.sha256
	@rm -f $@
	$(call released_bench,$(RELEASED_CONTROL),--rtl-dir rtl --cell-models $(RELEASED_BENCH_GATE) --expect none)
	@touch $@

# ----------------------------------------------------------------------------
# ECO RTL and netlist
# ----------------------------------------------------------------------------
eco-released-bench: $(RELEASED_CONTROL)/passed $(ECO_SRC)/applied
	$(call released_bench,$(RELEASED_BENCH)/rtl,--rtl-dir $(ECO_SRC)/rtl \
	  --cell-models $(RELEASED_BENCH_GATE) --control $(RELEASED_CONTROL)/logs)

# make eco-released-bench-netlist NETLIST=path. Scan is held off, as the
# sign-off holds it on a netlist.
RELEASED_NETLIST_WORK ?= $(RELEASED_BENCH)/netlist_$(notdir $(patsubst %/,%,$(dir $(NETLIST))))

eco-released-bench-netlist: $(RELEASED_CONTROL)/passed
	@test "$(origin NETLIST)" = "command line" \
	  || { echo "eco-released-bench-netlist: give the netlist as NETLIST=path"; exit 1; }
	$(call released_bench,$(RELEASED_NETLIST_WORK),--netlist $(NETLIST) --models $(CELL_MODEL_DIR) \
	  --cell-models $(CELL_MODELS) $(addprefix --hold ,$(RELEASED_BENCH_HOLDS)) \
	  --control $(RELEASED_CONTROL)/logs)
