# ============================================================================
# floorplan.tcl   Outline, pad ring, macros and keep-out
# ============================================================================

source flow/setup.tcl
source flow/scan.tcl
read_stage

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------

# Each wrapper name is found once in the flat instance names, whatever the
# hierarchy above it.
proc find_macro {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] &&
            [regexp "(^|\[./\])${name}\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $name"
    }
    return [lindex $found 0]
}

set macro_boxes {}
foreach {name orient x y} $macro_places {
    set master [[find_macro $name] getMaster]
    set width  [expr {[$master getWidth]  / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    lappend macro_boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

# ----------------------------------------------------------------------------
# Outline from the target utilization
# ----------------------------------------------------------------------------

# Area of the union of boxes clipped to {0 0 side side}
proc union_area {boxes side} {
    set xs [list 0.0 $side]
    set ys [list 0.0 $side]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lappend xs [expr {min(max($x1, 0.0), $side)}] [expr {min(max($x2, 0.0), $side)}]
        lappend ys [expr {min(max($y1, 0.0), $side)}] [expr {min(max($y2, 0.0), $side)}]
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
        foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
            set cx [expr {($xa + $xb) / 2.0}]
            set cy [expr {($ya + $yb) / 2.0}]
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
                    set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $area
}

# Standard-cell area with every flop counted as the scan flop it becomes
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    if {[dict exists $scan_flops [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_flops [$master getName]]]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

proc blocked_boxes {side} {
    set boxes {}
    foreach box $::macro_boxes {
        lassign $box x1 y1 x2 y2
        set halo $::macro_halo
        lappend boxes [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
    }
    lappend boxes [list [expr {$side - $::keepout_size}] [expr {$side - $::keepout_size}] $side $side]
    return $boxes
}

# The plan's macro places fix the smallest core
set side_min 0.0
foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    set side_min [expr {max($side_min, $y2, $x2 + $flank_min)}]
}

set side [expr {sqrt($cell_area / $utilization_target)}]
for {set step 0} {$step < 20} {incr step} {
    set blocked [union_area [blocked_boxes $side] $side]
    set side [expr {sqrt($cell_area / $utilization_target + $blocked)}]
}
set side_util $side
set side [expr {max($side, $side_min)}]

set core_width  [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]
set margin      [expr {$pad_ring_offset + $pad_depth + $core_to_pads}]
set core_x      [expr {ceil($margin / $site_width) * $site_width}]
set core_y      [expr {ceil($margin / $row_height) * $row_height}]
set die_side    [expr {ceil(max($core_x + $core_width, $core_y + $core_height) + $margin)}]

puts [format "floorplan: cells %.0f um2, side for %.0f%% %.1f um, least side %.1f um" \
          $cell_area [expr {100 * $utilization_target}] $side_util $side_min]
puts [format "floorplan: core %.2f x %.2f um at (%.2f, %.2f), die %.0f um" \
          $core_width $core_height $core_x $core_y $die_side]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# The platform's tracks miss the cells' grid: step with the sites in x and
# with the row pitch in y on every signal layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------

# Pad supply pins join their nets before the ring is connected by abutment
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# The platform's pad views have no corner site
make_fake_io_site -name corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site corner_site -offset $pad_ring_offset

# Signal pads are found by the port on their pad pin
proc pad_of_port {port} {
    set net [$::block findNet $port]
    if {$net eq "NULL"} { error "floorplan: no net for port $port" }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} { return [[$iterm getInst] getName] }
    }
    error "floorplan: no pad on port $port"
}

set supply_free {}
foreach {kind master} $supply_masters {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
    }
    dict set supply_free $kind [lsort -dictionary $names]
}

set row_start [expr {$pad_ring_offset + $pad_depth}]
set row_end   [expr {$die_side - $pad_ring_offset - $pad_depth}]
foreach {side row} {north IO_NORTH east IO_EAST south IO_SOUTH west IO_WEST} {
    set pads  {}
    set gaps  0
    foreach item [set pads_$side] {
        if {$item eq "GAP"} {
            incr gaps
            lappend pads GAP
        } elseif {[dict exists $supply_free $item]} {
            # A supply pad named for this side goes first
            set names [dict get $supply_free $item]
            if {![llength $names]} { error "floorplan: no $item pad left for the $side side" }
            set index [lsearch -glob $names "*_$side"]
            if {$index < 0} { set index 0 }
            lappend pads [lindex $names $index]
            dict set supply_free $item [lreplace $names $index $index]
        } else {
            lappend pads [pad_of_port $item]
        }
    }
    set count [expr {[llength $pads] - $gaps}]
    set spare [expr {$row_end - $row_start - $count * $pad_width - ($count - 1 + $gaps) * $pad_spacing}]
    if {$spare < 0} { error "floorplan: the $side side is $spare um short" }
    set position $row_start
    foreach pad $pads {
        if {$pad eq "GAP"} {
            set position [expr {$position + $spare / $gaps + $pad_spacing}]
            continue
        }
        place_pad -row $row -location $position $pad
        set position [expr {$position + $pad_width + $pad_spacing}]
    }
}
dict for {kind names} $supply_free {
    if {[llength $names]} { error "floorplan: $kind pads left over: $names" }
}

place_corners $corner_master
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond $bond_pad_master u_pad_* -offset [list 5.0 [expr {-$pad_ring_offset / 2.0}]]
remove_io_rows

# ----------------------------------------------------------------------------
# Macros and halos
# ----------------------------------------------------------------------------

foreach {name orient x y} $macro_places {
    set inst [find_macro $name]
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
        -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]]
    $inst setPlacementStatus FIRM
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# No cell and no signal wire; only the power grid crosses it
set keepout [lmap value [list [expr {$core_x + $core_width - $keepout_size}] \
                             [expr {$core_y + $core_height - $keepout_size}] \
                             [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
                 { expr {round($value * $dbu)} }]
odb::dbBlockage_create $block {*}$keepout
set tech [ord::get_db_tech]
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# Rows stop at the halos and the keep-out
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Swapped before the grid is built, where the swap still works
swap_scan_flops

write_stage floorplan
