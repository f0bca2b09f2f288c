# ============================================================================
# eco.tcl   Timing and limit repair on the routed layout
# ============================================================================

# Run by laypnr from the project's root as the stage after detailed routing.
source flow/setup.tcl
source flow/repair_settings.tcl
read_stage
limit_repair_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -]

set reports $::env(FLOW_RESULTS)
set rules   $platform/rcx_patterns.rules

# Slews and loads over their limits are mended on the extracted wires, and
# the changed nets are routed again
proc repair_routed_limits {rules drc_report} {
    extract_parasitics -for_timing -ext_model_file $rules
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $::eco_limit_margin -cap_margin $::eco_limit_margin
    detailed_placement
    filler_placement $::filler_cells
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $drc_report
}

# Limits first, on what routing left
repair_routed_limits $rules $reports/eco_drc.rpt

# Then setup and hold. Each round repairs on extracted wires, routes the
# changed nets again and is taken back if it made things worse. Limits stay
# out of these rounds: the RMII output pads remain over their own slew limit
# at the 10 pF board load, which no repair can mend, and repairing limits
# in a round stops the router with an internal error.
repair_routed_timing -rounds $eco_rounds -setup_margin $eco_setup_margin \
    -hold_margin $eco_hold_margin -extract_args [list -ext_model_file $rules] -skip_design

# Limits once more, for the few nets that the rounds' resizing pushed over
repair_routed_limits $rules $reports/eco_drc_last.rpt

# Antennas that the diodes of global routing left, or that the rounds'
# routes made, are mended on the routed wires. A pad's output has no
# diffusion area in its view, so a long net from an input pad to a single
# gate counts only that gate; the diode cell is named, since repair never
# picks it on its own.
proc repair_routed_antennas {drc_report} {
    set violations [check_antennas -report_file $::reports/eco_antenna.rpt]
    for {set round 1} {$violations > 0 && $round <= $::eco_antenna_rounds} {incr round} {
        puts "eco: antenna round $round, $violations nets"
        remove_fillers
        repair_antennas $::antenna_diode -ratio_margin $::eco_antenna_margin
        detailed_placement
        filler_placement $::filler_cells
        global_connect
        detailed_route -output_drc $drc_report
        set violations [check_antennas -report_file $::reports/eco_antenna.rpt]
    }
    return $violations
}
set antennas [repair_routed_antennas $reports/eco_drc_antenna.rpt]
puts "eco: $antennas antenna violations left"

set left [finish_route]
puts "eco: $left routing violations left"

# The flow's constraints leave test_mode and scan_en free, so the first
# figure holds the scan paths at the functional clock, which no sign-off
# mode times. The functional mode's figure follows it.
extract_parasitics -for_timing -ext_model_file $rules
puts [format "eco: setup WNS %.3f ns at the slow corner, hold WNS %.3f ns at the fast corner" \
          [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
set_case_analysis 0 [get_ports {test_mode scan_en}]
puts [format "eco: functional mode: setup WNS %.3f ns at the slow corner, hold WNS %.3f ns at the fast corner" \
          [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 1 -format end
unset_case_analysis [get_ports {test_mode scan_en}]

write_stage eco
