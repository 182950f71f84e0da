# ============================================================================
# tools.mk
# Commands and options of the EDA tools
# ============================================================================

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------
SYNTHESIS_TOOL   = gatesyn
LAYOUT_TOOL      = laypnr
SIMULATOR        = poppy
EQUIVALENCE_TOOL = eqcheck
PYTHON           = python3

THREADS            ?= 4
EQUIVALENCE_BUDGET ?= 1800

SYNTHESIS_VERSION   := $(shell $(SYNTHESIS_TOOL) --version)
EQUIVALENCE_VERSION := $(shell $(EQUIVALENCE_TOOL) --version)
LAYOUT_VERSION      := $(shell $(LAYOUT_TOOL) -version)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,TOP,RESULTS,SDC,SOURCES)
# The run record turns a constraint that matches nothing into a failed run.
synthesize = $(SYNTHESIS_TOOL) --run-record $(2)/run.json \
             tools/synth.tcl $(1) $(2) $(3) $(THREADS) $(4)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call equivalence_job,TOP,NETLIST,STAGES,WORK,SOURCES)
equivalence_job = $(PYTHON) tools/equiv_job.py \
                  --top $(1) --netlist $(2) $(if $(3),--stages $(3)) --work $(4) \
                  $(foreach lib,$(CELL_LIBS) $(FIXED_LIBS) $(MACRO_LIBS),--lib $(lib)) \
                  $(foreach clock,$(CLOCK_PORTS),--clock $(clock)) \
                  $(foreach port,$(SCAN_OUTPUTS),--remove-port $(port)) \
                  $(foreach hold,$(FUNCTIONAL_HOLDS),--hold $(hold)) \
                  --threads $(THREADS) --budget $(EQUIVALENCE_BUDGET) $(5)

# $(call prove_equal,WORK): only exit code 0 is a proof
prove_equal = (cd "$$(realpath $(1))" && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The layout scripts read the tool's own options from the hooks file
export LAYOUT_HOOKS = tools/layout_hooks.tcl

# $(call layout_step,SCRIPT,LOG)
layout_step = $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3)

# $(call simulate_cells,FILE_LIST,TOP,SEED): a run on the kit's cell models,
# with their specify blocks left out
simulate_cells = $(SIMULATOR) sim -nospecify --threads $(THREADS) -f $(1) --top $(2) --seed $(3)
