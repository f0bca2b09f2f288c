# ============================================================================
# handoff_port_timing.tcl   Setup and hold slack at every chip port
# ============================================================================

# Run by openroad once on the flat netlist with its parasitics and once on
# the timing model. Both read the same constraints at the same corner.
source scripts/handoff_views.tcl

set corner $::env(HANDOFF_CORNER)
set role   $::env(HANDOFF_ROLE)
set sdc    $handoff/check/func_model.sdc
set_thread_count $::env(HANDOFF_THREADS)

read_chip_lefs

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$role eq "flat"} {
    foreach library [corner_libraries $corner $macros] { read_liberty $library }
    read_verilog $handoff/$top.v
    link_design $top
    read_spef $handoff/${top}_$corner.spef
    read_sdc $sdc
} else {
    # The model stands in a board netlist that joins each of its pins to a
    # port of the same name
    read_lef $handoff/$top.lef
    read_liberty $::env(HANDOFF_MODEL)
    set buses {}
    set bits {}
    foreach pin [abstract_pins $handoff/$top.lef] {
        lassign $pin name direction
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
            dict lappend buses $base $index
            dict set bits $base $direction
        } else {
            dict set bits $name $direction
        }
    }
    set board $::env(HANDOFF_WORK)/${top}_board.v
    set output [open $board w]
    puts $output "module ${top}_board ([join [dict keys $bits] {, }]);"
    dict for {name direction} $bits {
        set width ""
        if {[dict exists $buses $name]} {
            set indices [dict get $buses $name]
            set width "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        puts $output "  $direction $width$name;"
    }
    set connections [lmap name [dict keys $bits] { string cat ".$name" "($name)" }]
    puts $output "  $top u_chip ([join $connections {, }]);"
    puts $output "endmodule"
    close $output
    read_verilog $board
    link_design ${top}_board

    # Constraints on the chip's inner pins and cells are already inside the
    # model, so the board reads the rest
    set kept $::env(HANDOFF_WORK)/board.sdc
    set output [open $kept w]
    set dropped 0
    foreach command [sdc_commands $sdc] {
        if {[regexp {get_(pins|cells)|^current_design} $command]} {
            incr dropped
            continue
        }
        puts -nonewline $output $command
    }
    close $output
    puts "port_timing: $dropped commands on inner pins or the design name left out for the board"
    read_sdc $kept
}

# ----------------------------------------------------------------------------
# Slack at each port
# ----------------------------------------------------------------------------

proc worst_slack {kind args} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1000 \
                   -endpoint_path_count 1 {*}$args]
    set worst ""
    foreach path $paths {
        set slack [$path slack]
        if {$slack > 1e20 || $slack < -1e20} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [expr {$worst eq "" ? "none" : [format %.4f [expr {$worst * 1e9}]]}]
}

set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set output [open $::env(HANDOFF_OUTPUT) w]
puts $output "port\tside\tsetup_ns\thold_ns"
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    if {$port in $clock_ports} continue
    set direction [get_property [get_ports $port] direction]
    if {$direction in {input inout bidirect}} {
        puts $output "$port\tin\t[worst_slack max -from [get_ports $port]]\t[worst_slack min -from [get_ports $port]]"
    }
    if {$direction in {output inout bidirect}} {
        puts $output "$port\tout\t[worst_slack max -to [get_ports $port]]\t[worst_slack min -to [get_ports $port]]"
    }
}
close $output
puts "port_timing: $role $corner written to $::env(HANDOFF_OUTPUT)"
