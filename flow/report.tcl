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

# ----------------------------------------------------------------------------
# Timing, slow corner for setup and fast for hold
# ----------------------------------------------------------------------------

# The placed design is not yet repaired: buffer the wide nets here, in memory
# only, so that the paths show logic and wire rather than fanout.
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} \
    -digits 3 > $reports/timing_${mode}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 \
    > $reports/timing_${mode}_hold.rpt
puts [format "report: %s setup WNS %.3f ns TNS %.1f ns at slow, hold WNS %.3f ns at fast" \
          $mode [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
          [sta::worst_slack -min -corner fast]]

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

global_route -allow_congestion -verbose -congestion_report_file $reports/congestion_$mode.rpt
