# ============================================================================
# decap.mk
# Decap cell table and decap capacitance of a layout
# ============================================================================

.PHONY: decap-cells decap-capacitance

DECAP_WORK    = $(BUILD)/decap
DECAP_TABLE   = scripts/decap_cell_capacitance.txt
DECAP_KIT     = $(PDK_ROOT)/asap7
DECAP_NETLIST = $(DECAP_KIT)/netlist/asap7sc7p5t_28_R.sp
NGSPICE      ?= ngspice

# ----------------------------------------------------------------------------
# Cell table
# ----------------------------------------------------------------------------
# Decks are written from the kit's netlist into the build folder at each run
decap-cells:
	$(PYTHON) scripts/decap_cells.py --netlist $(DECAP_NETLIST) --models $(DECAP_KIT)/models \
	  --work $(DECAP_WORK)/cells --table $(DECAP_TABLE) --ngspice $(NGSPICE)

# ----------------------------------------------------------------------------
# Capacitance of a layout
# ----------------------------------------------------------------------------
# make decap-capacitance DEF=path reads another DEF
DEF ?= $(LAYOUT)/final/$(TOP).def

decap-capacitance:
	@mkdir -p $(DECAP_WORK)
	$(PYTHON) scripts/decap_capacitance.py --table $(DECAP_TABLE) $(DEF) > $(DECAP_WORK)/capacitance.rpt
	@cat $(DECAP_WORK)/capacitance.rpt
