# ============================================================================
# scan.tcl   Scan flop swap and chain stitching by location
# ============================================================================

# Core-side net of the pad on a port: p2c of an input, c2p of an output
proc core_net_of_port {port pin} {
    set block [ord::get_db_block]
    foreach iterm [[$block findNet $port] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
            return [[[$iterm getInst] findITerm $pin] getNet]
        }
    }
    error "scan: no pad on port $port"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

proc swap_scan_flops {} {
    set block   [ord::get_db_block]
    set scan_en [core_net_of_port scan_en p2c]
    set count   0
    foreach inst [$block getInsts] {
        set old [[$inst getMaster] getName]
        if {![dict exists $::scan_flops $old]} continue
        set master [[ord::get_db] findMaster [dict get $::scan_flops $old]]
        set name   [$inst getName]
        set pins   {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $master $name]
        foreach {pin net} $pins {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SCE] connect $scan_en
        incr count
    }
    puts "scan: $count flops swapped"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# What drives a flop's D pin, looking through buffers and inverters
proc data_source {flop} {
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq "NULL"} { return none }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return port }
        set master [[$driver getInst] getMaster]
        set name   [$master getName]
        if {[$master isPad] || [$master isBlock]} { return register }
        if {[$master findMTerm CLK] ne "NULL"} { return register }
        if {![regexp {_(buf|inv|dlygate)} $name]} { return logic }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return logic
}

# A flop clocked through an inverter takes the falling edge
proc falling_edge {flop} {
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {_inv_} [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# Functional clock of a flop: the net from which its clock comes through
# buffers, inverters and the first input of a clock mux
proc functional_clock {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set name [[$driver getMaster] getName]
        if {[regexp {_mux2_} $name]} {
            set net [[$driver findITerm A0] getNet]
        } elseif {[regexp {_(buf|inv)_} $name]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return $net
}

proc q_net {flop} {
    set iterm [$flop findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "scan_q_[$flop getName]"]
    }
    return [$iterm getNet]
}

proc stitch_scan_chains {} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set cx     [expr {([$core xMin] + [$core xMax]) / 2.0}]
    set cy     [expr {([$core yMin] + [$core yMax]) / 2.0}]
    set pi     [expr {acos(-1)}]
    set scan_masters [dict values $::scan_flops]

    # Flops ranked clockwise from the north-west corner
    set ranked {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} continue
        lassign [inst_center $inst] x y
        set angle [expr {fmod(3.0 * $pi / 4.0 - atan2($y - $cy, $x - $cx) + 4.0 * $pi, 2.0 * $pi)}]
        lappend ranked [list $angle $inst]
    }
    set ranked [lsort -real -index 0 $ranked]
    set total  [llength $ranked]
    set chains $::scan_chains

    set test_mode [core_net_of_port test_mode p2c]
    set ref_clk   [core_net_of_port ref_clk p2c]
    set bin       [expr {50 * [$block getDbUnitsPerMicron]}]

    # Equal shares by rank, and the scan input pad of each chain
    set members {}
    set starts  {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last  [expr {($chain + 1) * $total / $chains - 1}]
        dict set members $chain [lmap item [lrange $ranked $first $last] { lindex $item 1 }]
        set scan_in [core_net_of_port "rmii${chain}_rxd\[0\]" p2c]
        foreach iterm [$scan_in getITerms] {
            if {[[[$iterm getInst] getMaster] isPad]} { dict set starts $chain [inst_center [$iterm getInst]] }
        }
    }

    # The first flop of a chain takes ref_clk in functional mode, as its scan
    # input does, so that the path from the pin keeps its RMII timing. A chain
    # without such a flop takes the nearest one from another chain.
    set heads {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lassign [dict get $starts $chain] sx sy
        set best ""
        foreach own {1 0} {
            foreach other [expr {$own ? [list $chain] : [dict keys $members]}] {
                foreach flop [dict get $members $other] {
                    if {$flop in $heads || [functional_clock $flop] ne $ref_clk || [falling_edge $flop]} continue
                    lassign [inst_center $flop] x y
                    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $flop
                        set best_distance $distance
                        set best_chain $other
                    }
                }
            }
            if {$best ne ""} break
        }
        if {$best eq ""} { error "scan: no ref_clk flop is left to begin chain $chain" }
        if {$best_chain != $chain} {
            dict set members $best_chain [lsearch -all -inline -not -exact [dict get $members $best_chain] $best]
            dict lappend members $chain $best
        }
        lappend heads $best
    }

    for {set chain 0} {$chain < $chains} {incr chain} {
        set flops [dict get $members $chain]
        set head  [lindex $heads $chain]
        set scan_in [core_net_of_port "rmii${chain}_rxd\[0\]" p2c]
        set start   [dict get $starts $chain]

        # Order by nearest neighbour from the scan input pad
        set bins {}
        foreach flop $flops {
            lassign [inst_center $flop] x y
            dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $flop
        }
        lassign $start x y
        set order {}
        while {[dict size $bins]} {
            set bx [expr {$x / $bin}]
            set by [expr {$y / $bin}]
            set best ""
            set best_distance 0
            set found_ring -1
            for {set ring 0} {$found_ring < 0 || $ring <= $found_ring + 1} {incr ring} {
                for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
                    for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
                        if {abs($i - $bx) != $ring && abs($j - $by) != $ring} continue
                        if {![dict exists $bins [list $i $j]]} continue
                        foreach flop [dict get $bins [list $i $j]] {
                            lassign [inst_center $flop] fx fy
                            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                            if {$best eq "" || $distance < $best_distance} {
                                set best $flop
                                set best_distance $distance
                                set best_bin [list $i $j]
                            }
                        }
                        if {$found_ring < 0} { set found_ring $ring }
                    }
                }
                if {$ring > 400} { error "scan: no flop found near ($x, $y)" }
            }
            lappend order $best
            set rest [lsearch -all -inline -not -exact [dict get $bins $best_bin] $best]
            if {[llength $rest]} { dict set bins $best_bin $rest } else { dict unset bins $best_bin }
            lassign [inst_center $best] x y
        }

        # Falling-edge flops next, so that no bit is passed on twice in one cycle
        set falling {}
        set rising  {}
        foreach flop $order {
            if {$flop eq $head} continue
            if {[falling_edge $flop]} { lappend falling $flop } else { lappend rising $flop }
        }
        set order [concat [list $head] $falling $rising]

        # A synchroniser stage may not end a chain
        for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
            if {[data_source [lindex $order $index]] eq "logic"} break
        }
        if {$index < 0} { error "scan: chain $chain has no flop that may end it" }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

        # Stitch
        set previous $scan_in
        foreach flop $order {
            set scd [$flop findITerm SCD]
            if {[$scd getNet] ne "NULL"} { $scd disconnect }
            $scd connect $previous
            set previous [q_net $flop]
        }

        # Output multiplexer at the scan output pad, selected by test_mode
        set pad_net [core_net_of_port "rmii${chain}_txd\[0\]" c2p]
        set pad ""
        foreach iterm [$pad_net getITerms] {
            if {[[[$iterm getInst] getMaster] isPad]} { set pad $iterm }
        }
        set mux [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_mux] "scan_out_mux_$chain"]
        set out [odb::dbNet_create $block "scan_out_$chain"]
        $pad disconnect
        $pad connect $out
        [$mux findITerm A0] connect $pad_net
        [$mux findITerm A1] connect $previous
        [$mux findITerm S]  connect $test_mode
        [$mux findITerm X]  connect $out
        puts "scan: chain $chain of [llength $order] flops, [llength $falling] on the falling edge"
    }
}
