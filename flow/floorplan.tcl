# ============================================================================
# floorplan.tcl   Outline, pad ring, macros and keep-out
# ============================================================================

source flow/setup.tcl
source flow/macros.tcl
source flow/scan.tcl
read_stage

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]
set grid        [expr {[[ord::get_db_tech] getManufacturingGrid] / double($dbu)}]

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------

set macro_size   {}
set macro_orient {}
foreach {name facing} $macro_facing {
    set master [[find_macro $name] getMaster]
    dict set macro_size $name [list [expr {[$master getWidth] / double($dbu)}] \
                                    [expr {[$master getHeight] / double($dbu)}]]
    dict set macro_orient $name [facing_orientation $master $facing]
}

proc macro_width  {name} { lindex [dict get $::macro_size $name] 0 }
proc macro_height {name} { lindex [dict get $::macro_size $name] 1 }

proc snap {value} { expr {round($value / $::grid) * $::grid} }

# ----------------------------------------------------------------------------
# Cell area by unit
# ----------------------------------------------------------------------------

# Standard-cell area with every flop counted as the scan flop it becomes
proc cell_area {master} {
    if {[dict exists $::scan_flops [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $::scan_flops [$master getName]]]
    }
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# Unit of an instance by its hierarchical name: a unit of the region table,
# or the MAC of a port
set unit_region {}
dict for {region units} $region_units {
    foreach unit $units { dict set unit_region $unit $region }
}

proc unit_of {name} {
    set path [split [string map {\\ {}} $name] .]
    foreach level [lrange $path 0 end-1] {
        if {[dict exists $::unit_region $level]} { return $level }
        if {$level eq $::mac_unit && [regexp {\.u_port\[([0-9]+)\]\.} [join $path .] -> port]} {
            return "mac $port"
        }
    }
    return ""
}

# Synthesis keeps the names of registers and wrapper cells only, so each
# unnamed gate joins the unit of the nearest register or macro that it feeds.
set driver {}
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set driver $net [$iterm getInst] }
    }
}

set inst_unit {}
set queue     {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad]} continue
    set unit [unit_of [$inst getName]]
    if {$unit ne ""} {
        dict set inst_unit $inst $unit
        lappend queue $inst
    }
}
for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    set unit [dict get $inst_unit $inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $driver $net]} continue
        set source [dict get $driver $net]
        if {[dict exists $inst_unit $source] || ![[$source getMaster] isCore]} continue
        dict set inst_unit $source $unit
        lappend queue $source
    }
}

# Names of each MAC's cells, which outlive the scan swap
set mac_cells {}
dict for {inst unit} $inst_unit {
    if {[lindex $unit 0] eq "mac" && [[$inst getMaster] isCore]} {
        dict lappend mac_cells [lindex $unit 1] [$inst getName]
    }
}

set cell_area  0.0
set unit_area  {}
set unassigned 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set area [cell_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $inst_unit $inst]} {
        set unit [dict get $inst_unit $inst]
        if {![dict exists $unit_area $unit]} { dict set unit_area $unit 0.0 }
        dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
    } else {
        set unassigned [expr {$unassigned + $area}]
    }
}
puts [format "floorplan: %.0f um2 of cells, %.0f um2 in no unit" $cell_area $unassigned]

# ----------------------------------------------------------------------------
# Macro positions from the outline
# ----------------------------------------------------------------------------

# Lower-left corners relative to the core's lower-left corner, for a core of
# width W and height H, a south band b between the south macros and banks 2
# and 3, and a spine s between the bank rows:
#
#   flanks          f  = (W - 2 x bank width - channel) / 2
#   bank columns    x0 = f,  x1 = W - f - bank width + t, for an east flank
#                   trimmed by t
#   channels        x1 - (x0 + bank width), the channel width plus t, or up
#                   to two grid steps more
#   south edge      history at (x0, 0), stream table at (x1, 0)
#   banks 2 and 3   y2 = south macro height + b, at x0 and x1
#   banks 0 and 1   y0 = y2 + bank height + s, at x0 and x1
#   north edge      gate lists at (x0, H - gate list height)
#   behind bank 1   copy descriptors at (x1, y0 + bank height + halo) and
#                   cell links at (x1 + copy descriptor width + 2 x halo,
#                   the same y), so the halos meet and no row is left between
#
# The north band below the gate lists takes the rest of the height,
# H - gate list height - (y0 + bank height).
proc macro_layout {W H south spine} {
    set bank_width   [macro_width u_bank0]
    set bank_height  [macro_height u_bank0]
    set south_height [expr {max([macro_height u_history], [macro_height u_stream_table])}]
    set halo         $::macro_halo

    set f  [expr {floor(($W - 2 * $bank_width - $::channel_width) / 2.0 / $::grid + 1e-6) * $::grid}]
    set x0 $f
    set x1 [expr {$W - $f - $bank_width + $::east_flank_trim}]
    set y2 [snap [expr {$south_height + $south}]]
    set y0 [snap [expr {$y2 + $bank_height + $spine}]]
    set y1 [snap [expr {$y0 + $bank_height + $halo}]]

    dict create \
        u_history      [list $x0 0.0] \
        u_stream_table [list $x1 0.0] \
        u_bank2        [list $x0 $y2] \
        u_bank3        [list $x1 $y2] \
        u_bank0        [list $x0 $y0] \
        u_bank1        [list $x1 $y0] \
        u_gate_list    [list $x0 [snap [expr {$H - [macro_height u_gate_list]}]]] \
        u_copy_desc    [list $x1 $y1] \
        u_cell_link    [list [snap [expr {$x1 + [macro_width u_copy_desc] + 2 * $halo}]] $y1]
}

proc macro_box {layout name} {
    lassign [dict get $layout $name] x y
    list $x $y [expr {$x + [macro_width $name]}] [expr {$y + [macro_height $name]}]
}

# Macros with their halos, and the keep-out
proc blocked_boxes {layout W H} {
    set boxes {}
    set halo $::macro_halo
    foreach name [dict keys $layout] {
        lassign [macro_box $layout $name] x1 y1 x2 y2
        lappend boxes [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
    }
    lappend boxes [list [expr {$W - $::keepout_size}] [expr {$H - $::keepout_size}] $W $H]
    return $boxes
}

# Area of the union of boxes clipped to a box
proc union_area {boxes clip} {
    lassign $clip cx1 cy1 cx2 cy2
    set xs [list $cx1 $cx2]
    set ys [list $cy1 $cy2]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lappend xs [expr {min(max($x1, $cx1), $cx2)}] [expr {min(max($x2, $cx1), $cx2)}]
        lappend ys [expr {min(max($y1, $cy1), $cy2)}] [expr {min(max($y2, $cy1), $cy2)}]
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

# Regions across the whole core width: south up to the top of banks 2 and 3,
# the spine between the bank rows, north above the bottom of banks 0 and 1
proc region_boxes {layout W H} {
    set low  [lindex [macro_box $layout u_bank2] 3]
    set high [lindex [dict get $layout u_bank0] 1]
    dict create south [list 0.0 0.0 $W $low] spine [list 0.0 $low $W $high] north [list 0.0 $high $W $H]
}

proc region_free {layout W H} {
    set blocked [blocked_boxes $layout $W $H]
    set free {}
    dict for {region box} [region_boxes $layout $W $H] {
        lassign $box x1 y1 x2 y2
        dict set free $region [expr {($x2 - $x1) * ($y2 - $y1) - [union_area $blocked $box]}]
    }
    return $free
}

# ----------------------------------------------------------------------------
# Frozen outline
# ----------------------------------------------------------------------------

# The outline was derived from the target utilization at the RTL freeze and
# is fixed since. The least side keeps the flanks, channels, bands and spine.
set bank_width   [macro_width u_bank0]
set bank_height  [macro_height u_bank0]
set south_height [expr {max([macro_height u_history], [macro_height u_stream_table])}]
set fixed_height [expr {$south_height + 2 * $bank_height + [macro_height u_gate_list]}]
set side_min [expr {max(2 * $bank_width + $channel_width + 2 * $flank_min,
                        $fixed_height + 2 * $band_min + $spine_min)}]

lassign $core_outline core_x core_y core_width core_height
set margin [expr {$pad_ring_offset + $pad_depth + $core_to_pads}]
if {min($core_width, $core_height) < $side_min} {
    error "floorplan: the frozen core is below the least side of [format %.1f $side_min] um"
}
if {$core_x < $margin || $core_y < $margin ||
    $core_x + $core_width > $die_side - $margin || $core_y + $core_height > $die_side - $margin} {
    error "floorplan: the frozen core does not leave the pad ring its margin"
}

set layout  [macro_layout $core_width $core_height $band_min $spine_min]
set blocked [union_area [blocked_boxes $layout $core_width $core_height] \
                 [list 0.0 0.0 $core_width $core_height]]
set utilization [expr {$cell_area / ($core_width * $core_height - $blocked)}]
puts [format "floorplan: utilization %.1f%% of the frozen core, target %.0f%%" \
          [expr {100 * $utilization}] [expr {100 * $utilization_target}]]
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
# Regions and the spine
# ----------------------------------------------------------------------------

# A MAC counts to the north region when its pads lie on the north side or in
# the upper half of the east or west side, and to the south region otherwise.
set demand {north 0.0 spine 0.0 south 0.0}
dict for {unit area} $unit_area {
    if {[lindex $unit 0] eq "mac"} {
        set pad_y {}
        foreach pin $rmii_pins {
            set box [[$block findInst [pad_of_port rmii[lindex $unit 1]_$pin]] getBBox]
            lappend pad_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
        set centre [expr {[tcl::mathop::+ {*}$pad_y] / [llength $pad_y]}]
        set region [expr {$centre > $core_y + $core_height / 2.0 ? "north" : "south"}]
    } else {
        set region [dict get $unit_region $unit]
    }
    dict set demand $region [expr {[dict get $demand $region] + $area}]
}

# The least north band keeps the memories behind bank 1 clear of the keep-out
# wherever they share its columns.
set north_min $band_min
set layout [macro_layout $core_width $core_height $band_min $spine_min]
foreach name {u_copy_desc u_cell_link} {
    lassign [macro_box $layout $name] x1 y1 x2 y2
    if {$x2 > $core_width - $keepout_size} {
        set north_min [expr {max($north_min, $macro_halo + [macro_height $name] + $keepout_size
                                             - [macro_height u_gate_list])}]
    }
}

# The south band b, spine s and north band n share the height left by the
# macro rows, H - south macro height - 2 x bank height - gate list height.
# Each region's free area grows by W for each um of its own height, so the
# heights at which every region holds the same share of its units' cells
# follow from one linear equation. A height below its least is held there
# and the rest shared again. Three rounds take up the halo edges that the
# linear model leaves out.
set spare   [expr {$core_height - $fixed_height}]
set least   [dict create south $band_min spine $spine_min north $north_min]
set heights $least
if {$spare < [tcl::mathop::+ {*}[dict values $least]]} {
    error "floorplan: [format %.1f $spare] um of height cannot hold the least bands and spine"
}
for {set round 0} {$round < 3} {incr round} {
    dict set heights north [expr {$spare - [dict get $heights south] - [dict get $heights spine]}]
    set layout [macro_layout $core_width $core_height [dict get $heights south] [dict get $heights spine]]
    set free   [region_free $layout $core_width $core_height]
    set offset {}
    foreach region {south spine north} {
        dict set offset $region [expr {[dict get $free $region] - $core_width * [dict get $heights $region]}]
    }
    set open {south spine north}
    while {1} {
        set held $spare
        set sum_demand 0.0
        set sum_offset 0.0
        foreach region {south spine north} {
            if {$region in $open} {
                set sum_demand [expr {$sum_demand + [dict get $demand $region]}]
                set sum_offset [expr {$sum_offset + [dict get $offset $region]}]
            } else {
                set held [expr {$held - [dict get $heights $region]}]
            }
        }
        set share [expr {$sum_demand / ($sum_offset + $core_width * $held)}]
        set lowest ""
        foreach region $open {
            set height [expr {([dict get $demand $region] / $share - [dict get $offset $region]) / $core_width}]
            dict set heights $region $height
            set short [expr {[dict get $least $region] - $height}]
            if {$short > 0 && ($lowest eq "" || $short > $lowest_short)} {
                set lowest $region
                set lowest_short $short
            }
        }
        if {$lowest eq ""} break
        dict set heights $lowest [dict get $least $lowest]
        set open [lsearch -all -inline -not -exact $open $lowest]
    }
}

set layout [macro_layout $core_width $core_height [dict get $heights south] [dict get $heights spine]]
set free   [region_free $layout $core_width $core_height]
set scale  [expr {$cell_area / ($cell_area - $unassigned)}]
foreach region {south spine north} {
    lassign [dict get [region_boxes $layout $core_width $core_height] $region] x1 y1 x2 y2
    set expected [expr {100.0 * $scale * [dict get $demand $region] / [dict get $free $region]}]
    puts [format "floorplan: region %-5s %7.1f um high, %8.0f um2 of cells in %8.0f um2 free, %.1f%%" \
              $region [expr {$y2 - $y1}] [expr {$scale * [dict get $demand $region]}] [dict get $free $region] $expected]
    if {$expected > 100.0 * $region_limit} {
        error "floorplan: region $region would reach [format %.1f $expected]%"
    }
}

# Flanks, channels and the keep-out
lassign [macro_box $layout u_bank0] west_x1 west_y1 west_x2
lassign [macro_box $layout u_bank1] east_x1 east_y1 east_x2
set flank_west [expr {$west_x1}]
set flank_east [expr {$core_width - $east_x2}]
set channel    [expr {$east_x1 - $west_x2}]
puts [format "floorplan: flanks %.2f and %.2f um, channels %.2f um" $flank_west $flank_east $channel]
if {min($flank_west, $flank_east) < $flank_min || $channel < $channel_min} {
    error "floorplan: flanks or channels below their least widths"
}
set keepout_box [list [expr {$core_width - $keepout_size}] [expr {$core_height - $keepout_size}] \
                      $core_width $core_height]
dict for {name position} $layout {
    lassign [macro_box $layout $name] x1 y1 x2 y2
    lassign $keepout_box kx1 ky1 kx2 ky2
    if {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} {
        error "floorplan: $name reaches the keep-out"
    }
    puts [format "floorplan: macro %-15s %s at (%.2f, %.2f)" $name [dict get $macro_orient $name] {*}$position]
}

# ----------------------------------------------------------------------------
# Macros and halos
# ----------------------------------------------------------------------------

dict for {name position} $layout {
    lassign $position x y
    set inst [find_macro $name]
    place_macro -macro_name [$inst getName] -orientation [dict get $macro_orient $name] -exact \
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
set tech [ord::get_db_tech]
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# The global router's cells along the keep-out's west and south edges are
# partly blocked on every layer and have no track across, so cells keep a
# margin from it and put no pin into them.
lassign $keepout x1 y1 x2 y2
set edge [expr {round($keepout_margin * $dbu)}]
odb::dbBlockage_create $block [expr {$x1 - $edge}] [expr {$y1 - $edge}] $x2 $y2

# Rows stop at the halos and the keep-out
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Swapped before the grid is built, where the swap still works
swap_scan_flops

# ----------------------------------------------------------------------------
# MAC regions
# ----------------------------------------------------------------------------

# Edge of the core that a port's pads face, and their span along it
proc pad_span {port} {
    global block dbu core_x core_y core_width core_height
    set x1 1e9
    set y1 1e9
    set x2 -1e9
    set y2 -1e9
    foreach pin $::rmii_pins {
        set box [[$block findInst [pad_of_port rmii${port}_$pin]] getBBox]
        set x1 [expr {min($x1, [$box xMin] / double($dbu) - $core_x)}]
        set y1 [expr {min($y1, [$box yMin] / double($dbu) - $core_y)}]
        set x2 [expr {max($x2, [$box xMax] / double($dbu) - $core_x)}]
        set y2 [expr {max($y2, [$box yMax] / double($dbu) - $core_y)}]
    }
    if {$y1 >= $core_height} {
        return [list north [expr {max($x1, 0.0)}] [expr {min($x2, $core_width)}]]
    } elseif {$y2 <= 0} {
        return [list south [expr {max($x1, 0.0)}] [expr {min($x2, $core_width)}]]
    } elseif {$x2 <= 0} {
        return [list west [expr {max($y1, 0.0)}] [expr {min($y2, $core_height)}]]
    }
    return [list east [expr {max($y1, 0.0)}] [expr {min($y2, $core_height)}]]
}

proc edge_box {edge low high depth} {
    global core_width core_height
    switch $edge {
        north { list $low [expr {$core_height - $depth}] $high $core_height }
        south { list $low 0.0 $high $depth }
        west  { list 0.0 $low $depth $high }
        east  { list [expr {$core_width - $depth}] $low $core_width $high }
    }
}

# A region spans its pads along the edge and reaches in, a row at a time,
# until its free area holds the MAC at the planned share. Where it would meet
# the region of the port round the corner, its span stops at that region.
set blocked    [blocked_boxes $layout $core_width $core_height]
set mac_boxes  {}
set reach_max  [expr {min($core_width, $core_height) / 2.0}]
foreach port [lsort -integer [dict keys $mac_cells]] {
    set needed [expr {[dict get $unit_area "mac $port"] / $mac_utilization}]
    lassign [pad_span $port] edge low high
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        set depth $row_height
        while {1} {
            set box [edge_box $edge $low $high $depth]
            lassign $box x1 y1 x2 y2
            set free [expr {($x2 - $x1) * ($y2 - $y1) - [union_area [concat $blocked [dict values $mac_boxes]] $box]}]
            if {$free >= $needed} break
            set depth [expr {$depth + $row_height}]
            if {$depth > $reach_max} { error "floorplan: no room for MAC $port beside its pads" }
        }
        set meets ""
        dict for {other other_box} $mac_boxes {
            lassign $other_box ox1 oy1 ox2 oy2
            if {$x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1} { set meets $other_box }
        }
        if {$meets eq ""} break
        lassign $meets ox1 oy1 ox2 oy2
        if {$edge in {west east}} {
            if {($oy1 + $oy2) < ($low + $high)} { set low $oy2 } else { set high $oy1 }
        } else {
            if {($ox1 + $ox2) < ($low + $high)} { set low $ox2 } else { set high $ox1 }
        }
    }
    if {$meets ne ""} { error "floorplan: the region of MAC $port meets another" }
    dict set mac_boxes $port $box

    set region [odb::dbRegion_create $block mac_region_$port]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value [list [expr {$core_x + $x1}] [expr {$core_y + $y1}] \
                                                  [expr {$core_x + $x2}] [expr {$core_y + $y2}]] \
                                       { expr {round($value * $dbu)} }]
    set group [odb::dbGroup_create $region mac_$port]
    foreach name [dict get $mac_cells $port] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $group addInst $inst }
    }
    puts [format "floorplan: MAC %d on the %s edge, region (%.2f, %.2f) to (%.2f, %.2f), %.0f um2 of cells" \
              $port $edge $x1 $y1 $x2 $y2 [dict get $unit_area "mac $port"]]
}

write_stage floorplan
