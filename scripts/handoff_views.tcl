# ============================================================================
# handoff_views.tcl   Reading the hand-off views back in OpenROAD
# ============================================================================

source flow/handoff_corners.tcl

set top     $::env(HANDOFF_TOP)
set handoff $::env(HANDOFF_DIR)
set macros  $::env(HANDOFF_MACROS)

# Technology, cells, pads and macros as the layout was made from them:
# the platform's copy of a view where there is one
proc read_chip_lefs {} {
    set views $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
    set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70} {
        read_lef $views/$lef.lef
    }
    foreach macro $::macros {
        if {[file exists $views/$macro.lef]} {
            read_lef $views/$macro.lef
        } else {
            read_lef $kit/sg13g2_sram/lef/$macro.lef
        }
    }
}

# A command of an SDC file, continuation lines joined
proc sdc_commands {file} {
    set input [open $file]
    set commands {}
    set command ""
    while {[gets $input line] >= 0} {
        append command $line \n
        if {[string index $line end] eq "\\"} continue
        if {[info complete $command]} {
            lappend commands $command
            set command ""
        }
    }
    close $input
    if {[string trim $command] ne ""} { error "$file ends inside a command" }
    return $commands
}

# Ports of the abstract as {name direction}, supplies aside
proc abstract_pins {lef} {
    set input [open $lef]
    set pins {}
    set name ""
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set direction ""
            set supply 0
            continue
        }
        if {$name eq ""} continue
        regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction
        if {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} { set supply 1 }
        if {[regexp {^\s*END\s+(\S+)} $line -> end] && $end eq $name} {
            if {$direction eq ""} { error "pin $name of $lef has no direction" }
            if {!$supply} { lappend pins [list $name [string tolower $direction]] }
            set name ""
        }
    }
    close $input
    return $pins
}
