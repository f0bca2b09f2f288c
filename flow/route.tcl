# ============================================================================
# route.tcl   Detailed routing and its checks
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
# Detailed routing
# ----------------------------------------------------------------------------

set reports $::env(FLOW_RESULTS)
# A few tracks of overflow at bank 0's north-west corner are left to the
# detailed router, whose result the final stage checks for violations.
global_route -congestion_report_file $reports/route_congestion.rpt -allow_congestion
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antenna.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_stage route
