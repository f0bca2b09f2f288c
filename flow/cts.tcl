# ============================================================================
# cts.tcl   Design repair, clock trees, setup and hold repair
# ============================================================================

source flow/setup.tcl
source flow/repair_settings.tcl
read_stage
limit_repair_cells

set_routing_layers -signal [join $signal_layers -]

# ----------------------------------------------------------------------------
# Design repair
# ----------------------------------------------------------------------------

# The placement stage buffered the wide nets; the limits are held again
# here before the tree, for cells that legalisation moved.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The libraries' fanout limit of 8 binds the tree as well, and the SRAM
# clock pins join the register tree of clk_core. The specification holds
# every pin of a tree to 0.23 ns of slew at the slow corner and 0.10 ns at
# the fast one. Wires set most of a tree's slew and slow the edge at the
# fast corner nearly as much as at the slow one, so the tree is built to a
# tighter slew at the slow corner.
set_max_transition -clock_path $clock_slew [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

# The tree builder places no clock buffer inside a MAC region, whose cells
# form a group: the buffers of a MAC's own gated trees stood at the region's
# edge, up to 150 um from their registers. A clock buffer whose loads all
# belong to one group joins it, at the middle of those loads.
proc group_of {inst} {
    set group [$inst getGroup]
    if {"$group" eq "NULL"} { return "" }
    return $group
}

proc clock_buffer_loads {inst} {
    set output [$inst findITerm X]
    if {"$output" eq "NULL" || "[$output getNet]" eq "NULL"} { return {} }
    lmap load [[$output getNet] getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        $load getInst
    }
}

proc group_clock_buffers {} {
    set block  [ord::get_db_block]
    set joined 0
    set buffers [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::clock_buffers || [group_of $inst] ne ""} continue
        set inst
    }]
    while {1} {
        set left {}
        foreach buffer $buffers {
            set loads  [clock_buffer_loads $buffer]
            set groups [lsort -unique [lmap load $loads { group_of $load }]]
            if {![llength $loads] || [llength $groups] != 1 || [lindex $groups 0] eq ""} {
                lappend left $buffer
                continue
            }
            set x 0
            set y 0
            foreach load $loads {
                lassign [$load getLocation] load_x load_y
                incr x $load_x
                incr y $load_y
            }
            [lindex $groups 0] addInst $buffer
            $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
            incr joined
        }
        if {[llength $left] == [llength $buffers]} break
        set buffers $left
    }
    puts "group_clock_buffers: $joined clock buffers joined the group of their loads"
}

# The tree builder also puts the first buffer behind a clock gate or a clock
# input pad at the middle of the sinks below it, so that the x1 gate, or the
# pad from the ring, drives up to 300 um of wire: the slowest clock slews of
# the layout were all on those nets. Each such buffer is moved to its driver,
# in the driver's group. For a pad it goes to the nearest point of the core,
# in the group of a MAC region that lies within reach of that point, since
# a macro may stand between the pad and the rows. The gate list stands
# between the SPI clock pad and the nearest rows, and the pad drives 300 um
# of wire there, so the buffer behind a pad is the smaller x8, whose input
# takes half the load of an x16's.
proc place_tree_roots {} {
    set block [ord::get_db_block]
    set ::clock_pad_buffer [[ord::get_db] findMaster $::clock_pad_buffer_cell]
    set core  [$block getCoreArea]
    set near  [ord::microns_to_dbu $::clock_root_reach]
    set moved 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} {
            set output [$inst findITerm GCLK]
        } elseif {[string match sg13g2_IOPadIn* $master]} {
            set output [$inst findITerm p2c]
        } else {
            continue
        }
        set net [$output getNet]
        if {"$net" eq "NULL"} continue
        set pad [string match sg13g2_IOPadIn* $master]
        lassign [$inst getLocation] x y
        set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
        set group [group_of $inst]
        if {$group eq ""} {
            foreach candidate [$block getGroups] {
                set region [$candidate getRegion]
                if {"$region" eq "NULL"} continue
                foreach box [$region getBoundaries] {
                    if {$x >= [$box xMin] - $near && $x <= [$box xMax] + $near
                        && $y >= [$box yMin] - $near && $y <= [$box yMax] + $near} {
                        set group $candidate
                        set x [expr {min(max($x, [$box xMin]), [$box xMax])}]
                        set y [expr {min(max($y, [$box yMin]), [$box yMax])}]
                    }
                }
            }
        }
        foreach load [$net getITerms] {
            set buffer [$load getInst]
            if {[$load getIoType] ne "INPUT"
                || [[$buffer getMaster] getName] ni $::clock_buffers} continue
            if {$pad} { $buffer swapMaster $::clock_pad_buffer }
            lassign [$buffer getLocation] bx by
            if {abs($bx - $x) + abs($by - $y) <= $near && [group_of $buffer] eq $group} continue
            if {[group_of $buffer] ne $group} {
                if {[group_of $buffer] ne ""} { [group_of $buffer] removeInst $buffer }
                if {$group ne ""} { $group addInst $buffer }
            }
            $buffer setLocation $x $y
            incr moved
        }
    }
    puts "place_tree_roots: $moved clock buffers moved to their gate or pad"
}

group_clock_buffers
place_tree_roots
detailed_placement

# The moves leave some nets between tree levels longer than the builder
# made them
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Port delays and exceptions are read again behind the tree
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup at the slow corner first, then hold at the fast one. Hold cells go
# where the early paths end, so those into the SRAMs sit at their inputs.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

write_stage cts
