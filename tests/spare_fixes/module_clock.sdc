# ============================================================================
# module_clock.sdc
# Clock of one module synthesized alone
# ============================================================================

# Times in ps. The build names the module's clock port and its period.
foreach name {MODULE_CLOCK_PORT MODULE_PERIOD_PS} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}

if {[llength [get_ports $::env(MODULE_CLOCK_PORT)]] != 1} {
    error "no port $::env(MODULE_CLOCK_PORT)"
}

create_clock -name $::env(MODULE_CLOCK_PORT) -period $::env(MODULE_PERIOD_PS) [get_ports $::env(MODULE_CLOCK_PORT)]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
