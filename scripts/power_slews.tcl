# ============================================================================
# power_slews.tcl
# Clock pin slews of a sign-off power session
# ============================================================================

set folder $::env(POWER_FOLDER)
set out    $::env(POWER_SLEWS)

# ----------------------------------------------------------------------------
# Inputs of the sign-off's power session
# ----------------------------------------------------------------------------
# The session's script names its files where the folder was written, so
# they are taken from the folder where it lies now.
namespace eval ::so {}
set script [open $folder/power/power.tcl]
foreach line [split [read $script] \n] {
    if {[regexp {^set ::so::(here|libs|odb|spef) } $line]} {
        eval $line
    }
}
close $script
foreach name {here libs odb spef} {
    if {![info exists ::so::$name]} {
        error "power_slews: $folder/power/power.tcl does not set ::so::$name"
    }
}
set written [file dirname $::so::here]

proc moved {path} {
    if {[string first $::written/ $path] == 0} {
        set path $::folder[string range $path [string length $::written] end]
    }
    if {![file readable $path]} {
        error "power_slews: $path cannot be read"
    }
    return $path
}

foreach lib $::so::libs {
    read_liberty [moved $lib]
}
read_db [moved $::so::odb]

set spef [moved $::so::spef]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $folder/power/ports.sdc

# ----------------------------------------------------------------------------
# Slews
# ----------------------------------------------------------------------------
# Like the power session, this one defines no clock, so every slew comes from
# the ports' drivers through the tree's own cells and wires.
set table [open $out w]
foreach pin [get_pins -hierarchical *] {
    set port [$pin liberty_port]
    if {$port eq "NULL" || ![get_property $port is_clock]} continue
    puts $table [join [list [string map {\\ {}} [get_full_name $pin]] \
                            [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] \t]
}
close $table
