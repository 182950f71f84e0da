# ============================================================================
# power.mk
# Power runs and breakdowns of the sign-off's power check
# ============================================================================

.PHONY: power-runs power-breakdown power-tables

POWER     = $(BUILD)/power
OPENROAD ?= openroad

# ----------------------------------------------------------------------------
# Activities
# ----------------------------------------------------------------------------
# Each signoff/power_NAME.toml runs the power check alone on the final layout
# into build/power/NAME. The runs go one after the other, since each one
# simulates the netlist and reads the whole layout.
# A derivative's configurations carry a prefix of their own.
POWER_ACTIVITIES = idle stride2 idle_od stride2_od
POWER_PREFIX    ?= power_

power-runs:
	@status=0; \
	  for name in $(POWER_ACTIVITIES); do \
	    signoff run signoff/$(POWER_PREFIX)$$name.toml --only power --out $(POWER)/$$name -j $(THREADS) \
	      || status=1; \
	  done; \
	  exit $$status

# ----------------------------------------------------------------------------
# Breakdown of one power check
# ----------------------------------------------------------------------------
# $(call power_breakdown,FOLDER,LIMITS,LABEL,WORK): the clock pin slews of
# the check's own session, then the table in WORK/breakdown.txt
power_breakdown = mkdir -p $(4) && rm -f $(4)/breakdown.txt \
  && { POWER_FOLDER=$$(realpath $(1)) POWER_SLEWS=$(4)/slews.tsv \
       $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/power_slews.tcl \
       > $(4)/slews.log 2>&1 || { tail -n 20 $(4)/slews.log; false; }; } \
  && $(PYTHON) scripts/power_breakdown.py $(1) --limits $(2) --slews $(4)/slews.tsv \
       --label "$(3)" --out $(4)/breakdown.txt

# make power-breakdown POWER_FOLDER=path POWER_LIMITS=path reads another check
POWER_FOLDER ?= $(SIGNOFF_RESULTS)/$(TOP)
POWER_LIMITS ?= signoff/$(TOP).limits.toml
POWER_LABEL  ?= $(notdir $(POWER_FOLDER))

power-breakdown:
	@$(call power_breakdown,$(POWER_FOLDER),$(POWER_LIMITS),$(POWER_LABEL),$(POWER)/breakdown/$(notdir $(POWER_FOLDER)))

# ----------------------------------------------------------------------------
# Tables of both bins
# ----------------------------------------------------------------------------
# The workload comes from each bin's whole sign-off run, which the sign-off
# command writes under build/signoff whatever the build folder, and idle
# and stride 2 from power-runs. Every table goes into
# build/power/breakdown.txt.
SIGNOFF_RESULTS = build/signoff
POWER_TABLES = $(SIGNOFF_RESULTS)/$(TOP):$(TOP):workload \
               $(POWER)/idle:$(TOP):idle \
               $(POWER)/stride2:$(TOP):stride-2 \
               $(SIGNOFF_RESULTS)/$(TOP)_od:$(TOP)_od:workload \
               $(POWER)/idle_od:$(TOP)_od:idle \
               $(POWER)/stride2_od:$(TOP)_od:stride-2

power-tables:
	@rm -f $(POWER)/breakdown.txt
	@status=0; \
	  for table in $(POWER_TABLES); do \
	    folder=$${table%%:*}; rest=$${table#*:}; bin=$${rest%%:*}; activity=$${rest#*:}; \
	    work=$(POWER)/breakdown/$$(basename $$folder); \
	    { $(call power_breakdown,$$folder,signoff/$$bin.limits.toml,$$bin$(comma) $$activity,$$work); } \
	      && cat $$work/breakdown.txt >> $(POWER)/breakdown.txt || status=1; \
	  done; \
	  exit $$status
