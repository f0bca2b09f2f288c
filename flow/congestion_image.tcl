# ============================================================================
# congestion_image.tcl   Gcell capacity and usage of a global route
# ============================================================================

source flow/setup.tcl
source $::env(CONGESTION_SETTINGS)
source flow/macros.tcl

# The stage is routed again as groute.tcl and route.tcl route it
set input $::env(CONGESTION_INPUT)
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    read_def $input
}
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
limit_repair_cells
set_propagated_clock [all_clocks]

set_routing_layers -signal [join $signal_layers -]
dict for {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set results $::env(CONGESTION_RESULTS)
file mkdir $results

# Capacity and usage of every gcell on each routing layer, as the router
# keeps them in the database after a route
proc write_gcells {file} {
    set grid [$::block getGCellGrid]
    set columns [llength [$grid getGridX]]
    set rows    [llength [$grid getGridY]]
    set low  [[$::tech findLayer [lindex $::signal_layers 0]] getRoutingLevel]
    set high [[$::tech findLayer [lindex $::signal_layers 1]] getRoutingLevel]
    set out [open $file w]
    puts $out "# written by flow/congestion_image.tcl: layer column row capacity usage"
    foreach layer [$::tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level < $low || $level > $high} continue
        set name [$layer getName]
        puts $out "direction $name [string tolower [$layer getDirection]]"
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                puts $out "$name $column $row [$grid getCapacity $layer $column $row] [$grid getUsage $layer $column $row]"
            }
        }
    }
    close $out
}

proc microns {values} {
    lmap value $values { format %.3f [ord::dbu_to_microns $value] }
}

proc box_microns {box} {
    microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------

# The router counts blocked and held-back tracks as usage. A route of one net
# whose pins share a gcell uses no gcell edge, so its usage is the reserve
# alone: once with the flow's adjustments and once without them. The gcell
# of a pin is looked up on the router's own grid lines, and both pins must
# stand at least 1.5 um inside it, so that no access point falls into the
# next gcell. A probe net that crossed a gcell edge would show in the map's
# demand check.
proc gcell_index {lines value margin} {
    for {set i 0} {$i < [llength $lines] - 1} {incr i} {
        set low  [lindex $lines $i]
        set high [lindex $lines [expr {$i + 1}]]
        if {$value >= $low + $margin && $value <= $high - $margin} {
            return $i
        }
    }
    return -1
}

if {[info exists ::env(CONGESTION_RESERVE)]} {
    set grid   [$block getGCellGrid]
    set xs     [$grid getGridX]
    set ys     [$grid getGridY]
    set margin [ord::microns_to_dbu 1.5]
    set probe  ""
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2
            || [llength [$net getBTerms]]} continue
        set cells {}
        foreach term [$net getITerms] {
            set box [$term getBBox]
            set column_low  [gcell_index $xs [$box xMin] $margin]
            set column_high [gcell_index $xs [$box xMax] $margin]
            set row_low     [gcell_index $ys [$box yMin] $margin]
            set row_high    [gcell_index $ys [$box yMax] $margin]
            if {$column_low < 0 || $column_low != $column_high
                || $row_low < 0 || $row_low != $row_high} {
                set cells {}
                break
            }
            lappend cells [list $column_low $row_low]
        }
        if {[llength $cells] == 2 && [lindex $cells 0] eq [lindex $cells 1]} {
            set probe [$net getName]
            break
        }
    }
    if {$probe eq ""} {
        error "congestion: no net with both pins inside one gcell"
    }
    puts "congestion: reserve measured with net $probe"
    set_nets_to_route $probe
    global_route -allow_congestion -verbose
    write_gcells $results/reserved.txt

    foreach layer [dict keys $layer_adjustments] {
        set_global_routing_layer_adjustment $layer 0
    }
    global_route -allow_congestion -verbose
    write_gcells $results/blocked.txt
    exit
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -allow_congestion -verbose
write_gcells $results/usage.txt

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set out [open $results/floorplan.txt w]
puts $out "# written by flow/congestion_image.tcl: kind name x1 y1 x2 y2 (um)"
puts $out "die - [box_microns [$block getDieArea]]"
puts $out "core - [box_microns [$block getCoreArea]]"
set grid [$block getGCellGrid]
puts $out "columns [microns [$grid getGridX]]"
puts $out "rows [microns [$grid getGridY]]"
foreach {name facing} $macro_facing {
    puts $out "macro $name [box_microns [[find_macro $name] getBBox]]"
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        puts $out "keepout - [box_microns [$blockage getBBox]]"
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $out "region [$region getName] [box_microns $box]"
    }
}
close $out
