# ============================================================================
# handoff_readback.tcl   Hand-off views read back in OpenROAD
# ============================================================================

# HANDOFF_PART views reads the abstract, the timing models, the netlist
# without supplies with each corner's parasitics, and both modes'
# constraints. HANDOFF_PART supplies links the netlist with supply pins.
source scripts/handoff_views.tcl

set part   $::env(HANDOFF_PART)
set faults 0
set_thread_count $::env(HANDOFF_THREADS)

proc note {text} { puts "readback: $text" }
proc fault {text} {
    puts "readback: FAIL $text"
    incr ::faults
}

proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    return $text
}

read_chip_lefs
set tech [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

if {$part eq "supplies"} {
    set netlist [expr {[info exists ::env(HANDOFF_SUPPLY_NETLIST)] ? $::env(HANDOFF_SUPPLY_NETLIST) : "$handoff/${top}_supplies.v"}]
    read_verilog $netlist
    link_design $top
    set block [ord::get_db_block]
    # Every supply pin of every instance is joined to a supply port
    set supplies {}
    set open_pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
                incr open_pins
            } else {
                dict incr supplies [$net getName]
            }
        }
    }
    set name [file tail $netlist]
    note "$name linked: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"
    note "supply pins by port: [join [lmap {net count} $supplies { string cat "$net $count" }] {, }]"
    if {![dict size $supplies]} { fault "no supply pin reaches a supply port in $name" }
    if {$open_pins} { fault "$open_pins supply pins reach no supply port in $name" }
    puts "readback: [expr {$faults ? "FAIL $faults faults" : "ok"}] $part"
    exit [expr {$faults ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set abstract [expr {[info exists ::env(HANDOFF_LEF)] ? $::env(HANDOFF_LEF) : "$handoff/$top.lef"}]
read_lef $abstract
set master [[ord::get_db] findMaster $top]
set pad    [[ord::get_db] findMaster bondpad_70x70]
lassign [split [string trim [read [open $::env(HANDOFF_DIE)]]]] die_width die_height
set dbu [$tech getDbUnitsPerMicron]
set signal_pins {}
if {$master eq "NULL"} {
    fault "the abstract has no macro $top"
} else {
    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    note [format "%s.lef: %s %.3f x %.3f um, %d pins" $top [$master getType] $width $height \
              [llength [$master getMTerms]]]
    if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
        fault "abstract size $width x $height um, die $die_width x $die_height um"
    }

    # Each pin is a bond pad on its top layer, and no obstruction covers one
    set pad_width  [$pad getWidth]
    set pad_height [$pad getHeight]
    set pin_boxes {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { lappend signal_pins [$mterm getName] }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[$box getDX] != $pad_width || [$box getDY] != $pad_height} {
                    fault "pin [$mterm getName] is [$box getDX] x [$box getDY], not a bond pad"
                }
            }
        }
    }
    set pin_layers [lsort -unique [lmap box $pin_boxes { lindex $box 0 }]]
    note "pin shapes: [llength $pin_boxes] on $pin_layers"
    if {[llength $pin_layers] != 1} { fault "pins on layers $pin_layers" }

    set blocked {}
    foreach obstruction [$master getObstructions] {
        set layer [[$obstruction getTechLayer] getName]
        if {$layer ni $blocked} { lappend blocked $layer }
        foreach box $pin_boxes {
            lassign $box pin_layer x0 y0 x1 y1
            if {$pin_layer eq $layer && [$obstruction xMin] < $x1 && $x0 < [$obstruction xMax] &&
                [$obstruction yMin] < $y1 && $y0 < [$obstruction yMax]} {
                fault "an obstruction on $layer covers a pin at [expr {$x0 / $dbu}], [expr {$y0 / $dbu}]"
            }
        }
    }
    note "obstructions on: $blocked"
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
            fault "no obstruction on [$layer getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

dict for {corner view} $handoff_corners {
    read_liberty $handoff/${top}_$corner.lib
    set cell [get_lib_cells -quiet ${top}_$corner/$top]
    if {$cell eq ""} {
        fault "${top}_$corner.lib has no cell $top"
        continue
    }
    set pins [lsort [lmap pin [get_lib_pins -quiet ${top}_$corner/$top/*] { get_name $pin }]]
    set arcs [llength [[lindex $cell 0] timing_arc_sets]]
    note "${top}_$corner.lib: [llength $pins] pins, $arcs timing arc sets"
    set missing {}
    foreach pin $signal_pins {
        if {$pin ni $pins} { lappend missing $pin }
    }
    if {[llength $missing]} { fault "${top}_$corner.lib lacks pins $missing" }
    if {$arcs == 0} { fault "${top}_$corner.lib has no timing arcs" }
}

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

set corner slow_1p08V_125C
foreach library [corner_libraries $corner $macros] { read_liberty $library }
read_verilog $handoff/$top.v
link_design $top
set block [ord::get_db_block]
set ports [lsort [lmap term [$block getBTerms] { $term getName }]]
note "$top.v linked: [llength [$block getInsts]] instances, [llength $ports] ports"
if {$signal_pins ne "" && $ports ne [lsort $signal_pins]} {
    fault "the netlist's ports are not the abstract's signal pins"
}

# A driver without loads has no wire, so the extraction leaves its net out
dict for {corner view} $handoff_corners {
    read_spef $handoff/${top}_$corner.spef
    set report [captured { report_parasitic_annotation -report_unannotated }]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
        fault "report_parasitic_annotation gave no count for ${top}_$corner.spef"
        continue
    }
    set loaded 0
    foreach line [split $report \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==input"]
        if {[llength $loads]} {
            incr loaded
            fault "${top}_$corner.spef has no parasitics for $name, which drives [llength $loads] pins"
        }
    }
    note "${top}_$corner.spef: $unannotated unannotated drivers, $loaded of them with loads"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Each written mode must give the clocks of the project's own constraints
proc clock_table {} {
    lsort [lmap clock [all_clocks] { format "%s %.3f" [get_name $clock] [get_property $clock period] }]
}

foreach mode {func shift} {
    set_mode source_$mode
    read_sdc constraints/$mode.sdc
    set expected [clock_table]
    set_mode $mode
    read_sdc $handoff/$mode.sdc
    set clocks [clock_table]
    note "$mode.sdc: clocks [join $clocks {, }]"
    if {$clocks ne $expected} { fault "$mode.sdc gives clocks $clocks, the mode's own SDC $expected" }
    if {![llength $clocks]} { fault "$mode.sdc defines no clock" }
}

puts "readback: [expr {$faults ? "FAIL $faults faults" : "ok"}] $part"
exit [expr {$faults ? 1 : 0}]
