# ============================================================================
# spare_mix.mk
# Spare-cell mix from three sample late fixes
# ============================================================================

.PHONY: spare-mix

SPARE_MIX    = $(BUILD)/spare_mix
SPARE_FIXES  = tests/spare_fixes
SPARE_SDC    = $(SPARE_FIXES)/module_clock.sdc
SPARE_REACH  = 2
SPARE_RESETS = rst_n port_rst_n

# ----------------------------------------------------------------------------
# Fixes
# ----------------------------------------------------------------------------
# Each fix gives its module, the module's clock port and period, and the
# patch options for the copies before and after it. The ring reset flag is
# already in rtl/, so its patch is taken out for the copy before it, and only
# tried in reverse for the copy after it.
SPARE_FIX_NAMES = ring_reset_flag withdrawn_beat_flag port_release

ring_reset_flag_module     = ring_node
ring_reset_flag_clock      = ring_clk
ring_reset_flag_period     = 10000
ring_reset_flag_before     = --reverse
ring_reset_flag_after      = --reverse --dry-run

withdrawn_beat_flag_module = stream_ingress
withdrawn_beat_flag_clock  = clk
withdrawn_beat_flag_period = $(SYNTH_PERIOD_PS)
withdrawn_beat_flag_before = --dry-run
withdrawn_beat_flag_after  =

port_release_module        = stream_ingress
port_release_clock         = clk
port_release_period        = $(SYNTH_PERIOD_PS)
port_release_before        = --dry-run
port_release_after         =

# ----------------------------------------------------------------------------
# Synthesis of the changed module before and after each fix
# ----------------------------------------------------------------------------
# $(call spare_fix_rules,FIX)
define spare_fix_rules
$(SPARE_MIX)/$(1)/%/reports/cell_usage.txt: $(RTL_FILES) $(SPARE_FIXES)/$(1).patch $(SPARE_SDC) tools/synth.tcl tools/tools.mk
	rm -rf $(SPARE_MIX)/$(1)/$$*
	mkdir -p $(SPARE_MIX)/$(1)/$$*/source
	cp -r rtl $(SPARE_MIX)/$(1)/$$*/source/
	patch --quiet --forward --strip=1 $$($(1)_$$*) --directory=$(SPARE_MIX)/$(1)/$$*/source < $(SPARE_FIXES)/$(1).patch
	@echo "synthesis of $($(1)_module) $$* $(1), log in $(SPARE_MIX)/$(1)/$$*/synth.log"
	@MODULE_CLOCK_PORT=$($(1)_clock) MODULE_PERIOD_PS=$($(1)_period) \
	  CORE_PERIOD_PS=$(SYNTH_PERIOD_PS) RESET_PORTS="$(SPARE_RESETS)" \
	  $$(call synthesize,$($(1)_module),$(SPARE_MIX)/$(1)/$$*,$(SPARE_SDC),$$(addprefix $(SPARE_MIX)/$(1)/$$*/source/,$(RTL_FILES))) \
	  > $(SPARE_MIX)/$(1)/$$*/synth.log 2>&1 \
	  || { grep -E "^(ERROR|Warning)" $(SPARE_MIX)/$(1)/$$*/synth.log; tail -n 3 $(SPARE_MIX)/$(1)/$$*/synth.log; exit 1; }
endef

$(foreach fix,$(SPARE_FIX_NAMES),$(eval $(call spare_fix_rules,$(fix))))

# ----------------------------------------------------------------------------
# Added cells and spares per group
# ----------------------------------------------------------------------------
SPARE_REPORTS = $(foreach fix,$(SPARE_FIX_NAMES),$(SPARE_MIX)/$(fix)/before/reports/cell_usage.txt $(SPARE_MIX)/$(fix)/after/reports/cell_usage.txt)

spare-mix: $(SPARE_REPORTS) scripts/spare_mix.py
	$(PYTHON) scripts/spare_mix.py --reach $(SPARE_REACH) \
	  $(foreach fix,$(SPARE_FIX_NAMES),--fix $(fix) $(SPARE_MIX)/$(fix)/before/reports/cell_usage.txt $(SPARE_MIX)/$(fix)/after/reports/cell_usage.txt) \
	  > $(SPARE_MIX)/spare_mix.txt
	cat $(SPARE_MIX)/spare_mix.txt
