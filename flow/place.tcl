# ============================================================================
# place.tcl   Global and detailed placement with scan stitching
# ============================================================================

source flow/setup.tcl
source flow/macros.tcl
source flow/scan.tcl
read_stage

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Cells are spread below the 60% that each region may reach
set place_density 0.58

# A first pass gives the places by which the chains are stitched
global_placement -density $place_density -random_seed 1
stitch_scan_chains

# Repair waits for its own stage, so the placed netlist is the scan netlist
# by which the outline and the utilization are defined.
global_placement -incremental -timing_driven -density $place_density -random_seed 1 \
    -keep_resize_below_overflow 0
detailed_placement
check_placement -verbose

# The new scan multiplexers join the supplies
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set faults {}

# Every endpoint timed
with_output_to_variable untimed { check_setup -verbose -unconstrained_endpoints }
if {[regexp {[1-9][0-9]* unconstrained} $untimed]} {
    lappend faults "unconstrained endpoints:\n$untimed"
}

# Macros inside the core, on the grid, apart, fixed and facing as planned
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
foreach {name facing} $macro_facing {
    if {[catch {find_macro $name} inst]} { lappend faults $inst; continue }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "macro $name is off the grid" }
    set orient [facing_orientation [$inst getMaster] $facing]
    if {[$inst getOrient] ne $orient} { lappend faults "macro $name is [$inst getOrient], not $orient" }
    if {![$inst isFixed]} { lappend faults "macro $name is not fixed" }
    foreach other $boxes {
        lassign $other other_name x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            lappend faults "macros $name and $other_name overlap"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Every supply pin on a net, and each core supply a whole grid
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$open_supplies < 10} { puts "open supply: [$inst getName]/[[$iterm getMTerm] getName]" }
            incr open_supplies
        }
    }
}
if {$open_supplies} { lappend faults "$open_supplies supply pins unconnected" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend faults "grid $net: $message" }
}

if {[llength $faults]} {
    puts "place: FAILED"
    foreach fault $faults { puts "  $fault" }
    exit 1
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_stage place
write_verilog $::env(FLOW_RESULTS)/place.v
