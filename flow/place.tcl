# ============================================================================
# place.tcl   Global and detailed placement with scan stitching
# ============================================================================

source flow/setup.tcl
source flow/macros.tcl
source flow/scan.tcl
source flow/repair_settings.tcl
read_stage

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -]

# ----------------------------------------------------------------------------
# SRAM capture registers
# ----------------------------------------------------------------------------

# A register whose data input an SRAM output reaches through at most two
# small gates (a select between the word and another source) stands just
# outside that output pin, with those gates, on the side that the pin edge
# faces. The read path then holds no wire to speak of, since the SRAM's own
# access takes most of the period at the slow corner. Legalisation moves
# each cell to the nearest free site.
proc capture_cells {net depth} {
    set cells {}
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
        if {[[$sink getMTerm] getName] eq "D"} {
            lappend cells $inst
            continue
        }
        if {$depth == 0 || [[$inst getMaster] findMTerm CLK] ne "NULL"} continue
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
        }
        if {[llength $outputs] != 1 || [llength [[lindex $outputs 0] getITerms]] > 5} continue
        set after [capture_cells [lindex $outputs 0] [expr {$depth - 1}]]
        if {[llength $after]} { lappend cells $inst {*}$after }
    }
    return $cells
}

proc place_capture_registers {} {
    set block [ord::get_db_block]
    set gap   [expr {round(4 * [$block getDbUnitsPerMicron])}]
    set moved 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
                set y [expr {[$box yMin] - $gap}]
            } else {
                set y [expr {[$box yMax] + $gap}]
            }
            foreach inst [lsort -unique [capture_cells [$iterm getNet] 2]] {
                $inst setLocation $x $y
                incr moved
            }
        }
    }
    puts "place: $moved SRAM capture registers and select gates moved to their pins"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Cells are spread below the 60% that each region may reach
set place_density 0.58

# A first pass gives the places by which the chains are stitched
global_placement -density $place_density -random_seed 1
stitch_scan_chains

global_placement -incremental -timing_driven -density $place_density -random_seed 1 \
    -keep_resize_below_overflow 0
place_capture_registers
detailed_placement

# The scan netlist as placed, before optimization: the outline and the
# utilization are defined by it.
write_def $::env(FLOW_RESULTS)/place_scan.def

# ----------------------------------------------------------------------------
# Placement optimization
# ----------------------------------------------------------------------------

# Wide nets such as scan_en, resets and the SRAM address buses get their
# buffer trees, with slew and fanout held to the libraries' limits, and the
# cells on late paths are sized and buffered against ideal clocks. The
# placed timing is read on this netlist. Setup is repaired in the functional
# mode's case (test_mode and scan_en at 0): with them free, the paths from
# test_mode into the clock gates, which hold still through a test, take the
# worst slack and the repair stops on them. The clock-tree stage repairs
# both modes.
limit_repair_cells
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
source tools/place_opt.tcl
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin 0
unset_case_analysis [get_ports {test_mode scan_en}]
detailed_placement
check_placement -verbose

# The new scan multiplexers and repair cells join the supplies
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
