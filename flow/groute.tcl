# ============================================================================
# groute.tcl   Global routing, repair on routed wires and fillers
# ============================================================================

source flow/setup.tcl
source flow/repair_settings.tcl
read_stage
limit_repair_cells
set_propagated_clock [all_clocks]

set_routing_layers -signal [join $signal_layers -]
dict for {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

set reports $::env(FLOW_RESULTS)
# This first route serves the repair's wire estimate, so a few tracks of
# overflow may stand here. The routing stage routes again after the repair,
# also with -allow_congestion, and leaves what overflow remains to the
# detailed router (the README lists it).
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose -allow_congestion

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Moved and new cells take their routes again
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Antennas are mended with diodes before the wires are laid
repair_antennas
check_placement -verbose

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

# Plain fillers only: the kit's decoupling cells break the first metal's
# spacing rule. They go in before detailed routing, which then sees them.
filler_placement $filler_cells
global_connect

estimate_parasitics -global_routing
puts [format "groute: setup WNS %.3f ns at the slow corner, hold WNS %.3f ns at the fast corner" \
          [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

write_stage groute
