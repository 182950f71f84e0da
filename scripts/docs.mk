# ============================================================================
# docs.mk
# Generated tables of the integration notes
# ============================================================================

.PHONY: integration-tables

GENERATED     ?= doc/generated
INTEGRATION    = $(BUILD)/integration
TABLE_CORNERS  = SS FF
TABLE_COMMAND ?= make integration-tables
FINAL_LEF      = $(LAYOUT)/final/$(TOP).lef
FINAL_SPEF     = $(LAYOUT)/final/$(TOP).spef
FINAL_NETLIST  = $(LAYOUT)/final/$(TOP).v
TIMING_REPORTS = $(foreach period,$(BASE_PERIOD_PS) $(OVERDRIVE_PERIOD_PS),$(foreach corner,$(TABLE_CORNERS),$(INTEGRATION)/timing_$(corner)_$(period).rpt))

integration-tables: $(addprefix $(GENERATED)/,pin_map.rst supply_pins.rst clock_insertion.rst \
                      port_timing.rst scan_chains.rst)

# ----------------------------------------------------------------------------
# Pins and supply straps
# ----------------------------------------------------------------------------
$(GENERATED)/pin_map.rst $(GENERATED)/supply_pins.rst &: $(call layout_db,final) scripts/pin_map.py
	$(PYTHON) scripts/pin_map.py --lef $(FINAL_LEF) --macro $(TOP) --command "$(TABLE_COMMAND)" \
	  --out $(GENERATED)/pin_map.rst --supply-out $(GENERATED)/supply_pins.rst

# ----------------------------------------------------------------------------
# Clock insertion delay and port windows
# ----------------------------------------------------------------------------
# One timing session a corner and speed bin, on the final database and its
# parasitics, with the bin's core period
$(INTEGRATION)/timing_%.rpt: $(call layout_db,final) scripts/integration_timing.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDCS)
	@mkdir -p $(INTEGRATION)
	@echo "integration timing at $(word 1,$(subst _, ,$*)), $(word 2,$(subst _, ,$*)) ps"
	@CORE_PERIOD_PS=$(word 2,$(subst _, ,$*)) TIMING_CORNER=$(word 1,$(subst _, ,$*)) TIMING_REPORT=$@ \
	  $(call layout_step,scripts/integration_timing.tcl,$(INTEGRATION)/timing_$*.log) > /dev/null \
	  || { tail -n 20 $(INTEGRATION)/timing_$*.log; exit 1; }

$(GENERATED)/clock_insertion.rst $(GENERATED)/port_timing.rst &: $(TIMING_REPORTS) scripts/integration_tables.py
	$(PYTHON) scripts/integration_tables.py --command "$(TABLE_COMMAND)" timing \
	  $(foreach period,$(BASE_PERIOD_PS) $(OVERDRIVE_PERIOD_PS),$(foreach corner,$(TABLE_CORNERS), \
	    --report $(period):$(corner)=$(INTEGRATION)/timing_$(corner)_$(period).rpt)) \
	  --source $(FINAL_SPEF) \
	  --clock-out $(GENERATED)/clock_insertion.rst --port-out $(GENERATED)/port_timing.rst

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
$(INTEGRATION)/chains/chains.json: $(call layout_db,final) scripts/scan_bench.py
	$(PYTHON) scripts/scan_bench.py --netlist $(FINAL_NETLIST) --top $(TOP) --models $(CELL_MODEL_DIR) \
	  $(addprefix --clock ,$(CLOCK_PORTS)) $(addprefix --hold ,$(SCAN_HOLDS)) --out $(dir $@)

$(GENERATED)/scan_chains.rst: $(INTEGRATION)/chains/chains.json scripts/integration_tables.py
	$(PYTHON) scripts/integration_tables.py --command "$(TABLE_COMMAND)" chains \
	  --chains $< --source $(FINAL_NETLIST) --out $@
