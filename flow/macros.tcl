# ============================================================================
# macros.tcl   Macros found by name and turned by their pins
# ============================================================================

# Each wrapper name is found once in the flat instance names, whatever the
# hierarchy above it
proc find_macro {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] &&
            [regexp "(^|\[./\])${name}\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] macros match $name"
    }
    return [lindex $found 0]
}

# Edge of a master, as drawn, that holds most of its signal pins
proc pin_edge {master} {
    set counts {south 0 north 0 west 0 east 0}
    set width  [$master getWidth]
    set height [$master getHeight]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set box [$mterm getBBox]
        set gaps [dict create \
            south [$box yMin] north [expr {$height - [$box yMax]}] \
            west  [$box xMin] east  [expr {$width - [$box xMax]}]]
        set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
        dict incr counts $edge
    }
    return [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
}

# Orientation that turns a master's pin edge towards a side. The flow only
# flips macros about the x axis, which keeps their width along the spine.
proc facing_orientation {master side} {
    set edge [pin_edge $master]
    if {$edge ni {south north} || $side ni {south north}} {
        error "macros: [$master getName] has pins on its $edge edge, asked to face $side"
    }
    expr {$edge eq $side ? "R0" : "MX"}
}
