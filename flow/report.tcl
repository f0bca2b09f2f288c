# ============================================================================
# report.tcl   Placed timing of one mode and a congestion estimate
# ============================================================================

source flow/setup.tcl
read_db $::env(FLOW_INPUT_DB)
set mode    $::env(FLOW_MODE)
set reports $::env(FLOW_RESULTS)
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -]

set stage   [file rootname [file tail $::env(FLOW_INPUT_DB)]]

# ----------------------------------------------------------------------------
# Timing, slow corner for setup and fast for hold
# ----------------------------------------------------------------------------

# The placed design is read as the placement optimization left it, with
# ideal clocks. Behind the tree the clocks are propagated, and routed stages
# read their wires.
switch $stage {
    place {
        set wires "ideal clocks, placement estimate"
        estimate_parasitics -placement
    }
    cts {
        set wires "propagated clocks, placement estimate"
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
    }
    route - eco {
        set wires "propagated clocks, extracted wires"
        set_propagated_clock [all_clocks]
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $::env(FLOW_RESULTS)/report.spef
        read_spef $::env(FLOW_RESULTS)/report.spef
    }
    default {
        set wires "propagated clocks, global routes"
        set_propagated_clock [all_clocks]
        global_route -allow_congestion
        estimate_parasitics -global_routing
    }
}

report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} \
    -digits 3 > $reports/timing_${stage}_${mode}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 \
    > $reports/timing_${stage}_${mode}_hold.rpt

# ----------------------------------------------------------------------------
# Setup by path group
# ----------------------------------------------------------------------------

# The set_max_delay bounds on pins and crossings form the path delay group,
# and recovery checks on the resets the asynchronous group.
set group_titles {
    clk_core        clk_core
    ref_clk         ref_clk
    spi_sck         spi_sck
    {path delay}    {asynchronous bounds}
    asynchronous    {reset recovery}
}

# Worst setup slack at which the RTL is taken for layout
set target_slack -0.5

proc ns {seconds} { expr {$seconds * 1e9} }

# Cell name without the suffix that synthesis gives a register
proc cell_name {pin} {
    if {[$pin is_top_level_port]} { return [get_full_name $pin] }
    regsub {\$_[A-Z0-9_]+$} [get_full_name [$pin instance]] {} name
    return $name
}

# Gates from the startpoint to the endpoint, buffers and pad cells aside
proc logic_depth {end} {
    set start [$end startpoint]
    set start_cell [expr {[$start is_top_level_port] ? "" : [$start instance]}]
    set stop_cell  [[$end pin] instance]
    set cells {}
    foreach pin [[$end path] pins] {
        if {$pin eq $start} break
        if {[$pin is_top_level_port]} break
        set inst [$pin instance]
        if {$inst eq $start_cell} break
        if {$inst ne $stop_cell && [lsearch -exact $cells $inst] < 0} { lappend cells $inst }
    }
    set depth 0
    foreach inst $cells {
        if {![regexp {_buf_|IOPad} [get_name [$inst liberty_cell]]]} { incr depth }
    }
    return $depth
}

puts [format "report: %s %s setup at the slow corner, %s" $stage $mode $wires]
puts [format "report: %-20s %9s %11s %9s" group "WNS ns" "TNS ns" failing]
set worst_setup 1e9
foreach {group title} $group_titles {
    if {$group ni [sta::path_group_names]} {
        puts [format "report: %-20s %9s %11s %9s" $title - - -]
        continue
    }
    set worst [find_timing_paths -path_delay max -corner slow -path_group [list $group] \
                   -group_path_count 1 -endpoint_path_count 1]
    set failing [find_timing_paths -path_delay max -corner slow -path_group [list $group] \
                     -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
    if {![llength $worst]} {
        puts [format "report: %-20s %9s %11s %9s" $title - - -]
        continue
    }
    set tns 0.0
    foreach end $failing { set tns [expr {$tns + [ns [$end slack]]}] }
    set wns [ns [[lindex $worst 0] slack]]
    set worst_setup [expr {min($worst_setup, $wns)}]
    puts [format "report: %-20s %9.3f %11.1f %9d" $title $wns $tns [llength $failing]]
}
puts [format "report: hold WNS %.3f ns at the fast corner" [sta::worst_slack -min -corner fast]]

puts [format "report: worst setup slack %.3f ns, target %.3f ns" $worst_setup $target_slack]

# Worst endpoints over every group. The pins of one register or register
# bus count as one endpoint, shown at the worst with the number of pins.
set limit 20
puts "report: worst $limit endpoints: slack ns, logic depth, startpoint -> endpoint"
set ends [find_timing_paths -path_delay max -corner slow -sort_by_slack \
              -group_path_count 5000 -endpoint_path_count 1]
set registers {}
foreach end $ends {
    set pin [get_full_name [$end pin]]
    regsub {(\[[0-9]+\])?(\$_[A-Z0-9_]+)?/[A-Z_0-9]+$} $pin {} register
    if {[dict exists $registers $register]} {
        dict set registers $register pins [lsort -unique [concat [dict get $registers $register pins] [list $pin]]]
    } elseif {[dict size $registers] < $limit} {
        dict set registers $register [dict create end $end pins [list $pin]]
    }
}
dict for {register entry} $registers {
    set end  [dict get $entry end]
    set pins [llength [dict get $entry pins]]
    puts [format "report: %8.3f %4d  %s -> %s%s  (%s)" [ns [$end slack]] [logic_depth $end] \
              [cell_name [$end startpoint]] [get_full_name [$end pin]] \
              [expr {$pins > 1 ? ", $pins pins" : ""}] [dict get $group_titles [$end path_group_name]]]
}

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

if {$stage in {place cts}} {
    global_route -allow_congestion -verbose -congestion_report_file $reports/congestion_${stage}_$mode.rpt
}
