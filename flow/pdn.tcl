# ============================================================================
# pdn.tcl   Core ring, straps, rails and macro grids
# ============================================================================

source flow/setup.tcl
read_stage

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# Standard cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# SRAM periphery, array and ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}

# Pad ring, joined before the ring was connected by abutment
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The ring sits between the core and the pads and is fed by the core pads
define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
    -core_offsets 5.0 -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# Each TopMetal1 strap takes the Metal1 rails down through via stacks in
# every row, which close its width to vertical wires on Metal2 to Metal4.
# The straps stand twice as far apart as the TopMetal2 ones, since the
# channels and flanks beside the banks need those tracks and the drop has
# room to spare.
#
# Wires that pass a macro run along the edge of its halo, so a via stack
# there left 6 of the 20 vertical tracks of that gcell column, and global
# routing overflowed at bank 0's corner. The straps' offset is the one that
# keeps every strap furthest from the vertical halo edges and the keep-out.
set strap_width 6.0
set strap_pitch 151.2
proc strap_offset {width pitch} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set left  [expr {[$core xMin] / double($dbu)}]
    set right [expr {[$core xMax] / double($dbu)}]
    set edges {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend edges [expr {[$box xMin] / double($dbu) - $::macro_halo}] \
                      [expr {[$box xMax] / double($dbu) + $::macro_halo}]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
    }
    set best_offset 0.0
    set best_gap -1.0
    for {set step 0} {$step < round($pitch * 5)} {incr step} {
        set offset [expr {$step / 10.0}]
        set gap 1e9
        for {set centre [expr {$left + $offset}]} {$centre < $right} {set centre [expr {$centre + $pitch / 2}]} {
            foreach edge $edges {
                set gap [expr {min($gap, abs($centre - $edge) - $width / 2)}]
            }
        }
        if {$gap > $best_gap + 1e-6} {
            set best_gap $gap
            set best_offset $offset
        }
    }
    puts [format "pdn: TopMetal1 straps at offset %.1f um, %.1f um or more from every halo edge" \
              $best_offset $best_gap]
    return $best_offset
}
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset [strap_offset $strap_width $strap_pitch] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 13.6 \
    -extend_to_core_ring

# Four cuts across are plenty for a row's current, and the narrower stack
# leaves two thirds of the strap's width to vertical wires on Metal2 to
# Metal4
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# Each macro's supply pins run upright on Metal4, VDD! only within 39 um of
# its pin edge. A 32 um pitch puts a strap pair over that band in either
# orientation and leaves about seven eighths of Metal5 over it to signals.
# The small halo lets the core straps reach the rows beside the macro.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -halo 2.0
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 32.0 -spacing 14.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# Feed points for the drop analysis: the pad connection nearest each core
# supply pad, at its pad end. The pad ring carries the current between them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set reach [expr {round(40 * $dbu)}]
set feed  [open $::env(FLOW_RESULTS)/power_sources.txt w]
foreach {net master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
    set ends {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {[$wire xMax] > [$core xMax] + $reach} {
                lappend ends [list $layer [$wire xMax] [expr {([$wire yMin] + [$wire yMax]) / 2}]]
            } elseif {[$wire xMin] < [$core xMin] - $reach} {
                lappend ends [list $layer [$wire xMin] [expr {([$wire yMin] + [$wire yMax]) / 2}]]
            } elseif {[$wire yMax] > [$core yMax] + $reach} {
                lappend ends [list $layer [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMax]]
            } elseif {[$wire yMin] < [$core yMin] - $reach} {
                lappend ends [list $layer [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin]]
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set box [$inst getBBox]
        set px  [expr {([$box xMin] + [$box xMax]) / 2}]
        set py  [expr {([$box yMin] + [$box yMax]) / 2}]
        set best {}
        foreach end $ends {
            lassign $end layer x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $layer $x $y] }
        }
        if {$best eq ""} { error "pdn: no pad connection on $net" }
        lassign $best distance layer x y
        puts $feed [format "%s %s %s %.2f %.2f %.0f" $net [$inst getName] $layer \
                        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$distance / double($dbu)}]]
    }
}
close $feed

write_stage pdn
