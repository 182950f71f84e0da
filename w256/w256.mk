# ============================================================================
# w256.mk
# Build steps of the 256-pixel derivative dwc_engine_w256
# ============================================================================

# Every step of the base runs on the derivative's design file in a build
# folder of its own: make w256-synth, make w256-place, make w256-final and
# so on. Inside those runs DESIGN names the derivative's design file.
W256_DESIGN = w256/design.json
W256_BUILD  = $(BUILD)/w256
w256_make   = $(MAKE) --no-print-directory DESIGN=$(W256_DESIGN) BUILD=$(W256_BUILD)

# The die at the derivative's RTL freeze, which places its pins, and the
# folders and names of its committed views, power configurations and
# integration tables
ifeq ($(DESIGN),$(W256_DESIGN))
PIN_TABLE     = flow/pin_positions_dwc_engine_w256.tcl
PIN_TABLE_DIE = 239.814 61.56
COMMITTED     = views/w256
POWER_PREFIX  = power_w256_
GENERATED     = doc/generated/w256
TABLE_COMMAND = make w256-integration-tables
endif

w256-%: FORCE
	+$(w256_make) $*
