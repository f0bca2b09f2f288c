# ============================================================================
# fill_sta.tcl   Worst setup and hold slack of one mode and corner
# ============================================================================

foreach lib $::env(FILL_LIBS) { read_liberty $lib }
read_db $::env(FILL_DB)
read_spef $::env(FILL_SPEF)
foreach sdc $::env(FILL_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

set setup [worst_slack -max]
set hold  [worst_slack -min]
set late  [sta::endpoint_violation_count max]
set early [sta::endpoint_violation_count min]
report_checks -path_delay max -sort_by_slack -digits 3 -format full_clock_expanded > $::env(FILL_REPORTS)_setup.rpt
report_checks -path_delay min -sort_by_slack -digits 3 -format full_clock_expanded > $::env(FILL_REPORTS)_hold.rpt
puts [format "fill_sta: setup %.3f %d hold %.3f %d" $setup $late $hold $early]
