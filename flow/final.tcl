# ============================================================================
# final.tcl   Checks and views of the finished layout
# ============================================================================

source flow/setup.tcl
read_stage
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set reports $::env(FLOW_RESULTS)
set faults  {}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} { lappend faults "placement: $message" }

# The router writes one line starting with "violation type" for each fault
detailed_route -check_only -output_drc $reports/final_drc.rpt
set report [open $reports/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
if {$violations} { lappend faults "$violations routing violations, see final_drc.rpt" }

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend faults "grid $net: $message" }
}

if {[llength $faults]} {
    puts "final: FAILED"
    foreach fault $faults { puts "  $fault" }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The views are written whatever the checks found, so that the sign-off can
# report on them; the stage still fails.
write_stage final
write_verilog $reports/final.v
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set out [open $reports/die.txt w]
puts $out [format "%.3f %.3f" [expr {double([$die xMax] - [$die xMin]) / $dbu}] \
                              [expr {double([$die yMax] - [$die yMin]) / $dbu}]]
close $out

if {[llength $faults]} { exit 1 }
