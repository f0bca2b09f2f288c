# ============================================================================
# check_clock_tree.tcl   Clock tree figures of one mode and corner
# ============================================================================

set mode    $::env(CLOCK_TREE_MODE)
set corner  $::env(CLOCK_TREE_CORNER)
set report  [open $::env(CLOCK_TREE_REPORT) w]
set faults  0

proc say {text} {
    puts $::report "clock_tree: $text"
    puts "clock_tree: $text"
}

proc fail {text} {
    say "FAIL $::mode $::corner $text"
    incr ::faults
}

proc finish {} {
    if {$::faults} {
        say "$::mode $::corner: $::faults faults"
        close $::report
        exit 1
    }
    say "$::mode $::corner: every figure within its target"
    close $::report
    exit 0
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# One line a target: mode, clock, corner, figure, limit in ns. A star
# matches every mode, clock or corner, and the first line that matches binds.
set figures {spread sram_skew insertion slew}
set targets {}
set source [open $::env(CLOCK_TREE_TARGETS)]
foreach line [split [read $source] \n] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} continue
    if {[llength $line] != 5 || [lindex $line 3] ni $figures
        || ![string is double -strict [lindex $line 4]]} {
        fail "target line not understood: $line"
        continue
    }
    lappend targets $line
}
close $source

proc target {clock figure} {
    foreach line $::targets {
        lassign $line mode name corner key limit
        if {[string match $mode $::mode] && [string match $name $clock]
            && [string match $corner $::corner] && $key eq $figure} {
            return $limit
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Layout, libraries and parasitics
# ----------------------------------------------------------------------------

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set macros   {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
              RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
              RM_IHPSG13_2P_1024x32_c2_bm_bist}

read_lef $views/sg13g2_tech.lef
read_lef $views/sg13g2_stdcell.lef
read_lef $views/sg13g2_io.lef
foreach macro $macros {
    if {[file exists $views/$macro.lef]} {
        read_lef $views/$macro.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}
read_lef $views/bondpad_70x70.lef

# The pads carry the IO supply in their names, and the SRAMs' fast view is
# characterised at -55 C
set libraries {
    slow_1p08V_125C  {slow_1p08V_125C  slow_1p08V_3p0V_125C  slow_1p08V_125C}
    typ_1p20V_25C    {typ_1p20V_25C    typ_1p2V_3p3V_25C     typ_1p20V_25C}
    fast_1p32V_m40C  {fast_1p32V_m40C  fast_1p32V_3p6V_m40C  fast_1p32V_m55C}
}
if {![dict exists $libraries $corner]} {
    fail "no libraries for this corner"
    finish
}
lassign [dict get $libraries $corner] cell_views pad_views memory_views
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_views.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_views.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$memory_views.lib
}

read_def $::env(CLOCK_TREE_DEF)
read_spef $::env(CLOCK_TREE_SPEF)
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Tree of each clock
# ----------------------------------------------------------------------------

proc clock_names {pin} {
    lmap clock [get_property $pin clocks] { get_name $clock }
}

proc is_gate {inst} { string match *lgcp* [get_property $inst ref_name] }
proc is_macro {inst} { [[sta::sta_to_db_inst $inst] getMaster] isBlock }

proc loads {driver} {
    if {[$driver is_top_level_port]} {
        set net [[$driver term] net]
    } else {
        set net [$driver net]
    }
    if {$net eq "NULL"} { return {} }
    lmap pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} continue
        set pin
    }
}

# Walks from the clock's source through every cell that passes it on, and
# files each pin it reaches: kind(pin) is flop, sram, gate, through, or
# other for a load that passes nothing on, gates(pin) the clock gates above
# it and stages(pin) the cells above it. The board drives the clock port
# and the input pad, so those pins are held to the libraries' limits alone.
proc walk {clock} {
    global kind gates stages tree cells board
    array unset kind
    array unset gates
    array unset stages
    set tree {}
    set board {}
    array unset cells
    set queue {}
    foreach source [get_property [get_clocks $clock] sources] {
        lappend queue [list $source 0 0]
        lappend tree $source
        lappend board $source
        if {[$source is_top_level_port]} { lappend board {*}[loads $source] }
    }
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item driver level depth
        foreach pin [loads $driver] {
            if {[info exists kind($pin)] || $clock ni [clock_names $pin]} continue
            lappend tree $pin
            set gates($pin)  $level
            set stages($pin) $depth
            set inst [$pin instance]
            if {[is_macro $inst]} {
                set kind($pin) [expr {[get_property $pin is_register_clock] ? "sram" : "other"}]
                continue
            }
            if {[get_property $pin is_register_clock]} {
                set kind($pin) flop
                continue
            }
            set gate [is_gate $inst]
            set kind($pin) [expr {$gate ? "gate" : "other"}]
            set next [expr {$level + $gate}]
            foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                if {$clock ni [clock_names $output]} continue
                if {!$gate} { set kind($pin) through }
                lappend tree $output
                incr cells([get_property $inst ref_name])
                lappend queue [list $output $next [expr {$depth + 1}]]
            }
        }
    }
}

# Clock latency at a pin for the rising edge there, which clocks every
# register, SRAM and clock gate of the kit: arrival less the time of the
# source edge that reaches it, late (max) or early (min)
proc latency {pin clock bound} {
    set found ""
    set edges [[get_clocks $clock] waveform]
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise $bound]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock} [$path tag] -> name edge]
                || $name ne $clock} continue
            set time [lindex $edges [expr {$edge eq "v"}]]
            set value [expr {([$path arrival] - $time) * 1e9}]
            if {$found eq "" || ($bound eq "max" ? $value > $found : $value < $found)} {
                set found $value
            }
        }
        $paths finish
    }
    return $found
}

proc spread {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc check {clock figure value} {
    set limit [target $clock $figure]
    if {$limit eq ""} {
        fail "$clock $figure [format %.3f $value] ns: no target"
        return
    }
    set line [format "%-9s %-6s %-16s %-10s %7.3f ns  (at most %.3f)" \
                  $clock $::mode $::corner $figure $value $limit]
    if {$value > $limit} {
        fail $line
    } else {
        say "ok   $line"
    }
}

# Each net of the tree whose slowest load is over the slew target: its
# driver's cell, its load count and that load's slew, the worst first, so
# that a miss shows which stage to rebuild
proc slew_listing {clock tree} {
    set limit [target $clock slew]
    if {$limit eq ""} return
    set worst {}
    foreach pin $tree {
        if {$pin in $::board || [get_property $pin direction] eq "output"} continue
        set slew [expr {[get_property $pin slew_max] + 0.0}]
        if {$slew <= $limit} continue
        set net [$pin net]
        set name [get_full_name $net]
        if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
            dict set worst $name [list $slew $pin $net]
        }
    }
    set rows [lsort -real -decreasing -index 1 [lmap {name row} $worst { list $name [lindex $row 0] [lindex $row 1] [lindex $row 2] }]]
    say [format "%s: %d tree nets with a load over the %.3f ns target" $clock [llength $rows] $limit]
    foreach row [lrange $rows 0 19] {
        lassign $row name slew pin net
        set driver ""
        foreach candidate [get_pins -quiet -of_objects $net] {
            if {[get_property $candidate direction] eq "output"} {
                set driver "[get_full_name $candidate] ([get_property [$candidate instance] ref_name])"
            }
        }
        if {$driver eq ""} { set driver "a port" }
        say [format "%s:   %.3f at %s, net %s of %d loads, driven by %s" $clock $slew \
                 [get_full_name $pin] $name [expr {[llength [get_pins -quiet -of_objects $net]] - 1}] $driver]
    }
}

# ----------------------------------------------------------------------------
# Slew limits of the libraries
# ----------------------------------------------------------------------------

# Pins over their Liberty limit, by name
set limit_file [file rootname $::env(CLOCK_TREE_REPORT)].slew_limits
report_check_types -max_slew -violators > $limit_file
set over_limit {}
set source [open $limit_file]
foreach line [split [read $source] \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
        lappend over_limit $pin
    }
}
close $source

# ----------------------------------------------------------------------------
# Figures of each clock
# ----------------------------------------------------------------------------

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
say "$mode $corner: clocks $clocks, figures in ns, late arrivals (5% derate) unless named early"

foreach line $targets {
    lassign $line target_mode name target_corner
    if {[string match $target_mode $mode] && [string match $target_corner $corner]
        && ![llength [lsearch -all -glob $clocks $name]]} {
        fail "target for $name, which is no clock of this mode: $line"
    }
}

foreach clock $clocks {
    walk $clock

    set sinks {}
    set registers {}
    set srams {}
    set clock_gates {}
    set others 0
    foreach pin $tree {
        if {![info exists kind($pin)]} continue
        switch $kind($pin) {
            flop  { lappend sinks $pin; lappend registers $pin }
            sram  { lappend sinks $pin; lappend srams $pin }
            gate  { lappend clock_gates $pin }
            other { incr others }
        }
    }
    if {![llength $sinks]} {
        fail "$clock: no register or SRAM clock pin reached"
        continue
    }

    # Insertion delay and spread over the leaf sinks
    set late  {}
    set early {}
    set unknown 0
    foreach pin [concat $sinks $clock_gates] {
        set arrival($pin) [latency $pin $clock max]
        set first($pin)   [latency $pin $clock min]
        if {$arrival($pin) eq "" || $first($pin) eq ""} {
            incr unknown
            continue
        }
        if {$kind($pin) ne "gate"} {
            lappend late $arrival($pin)
            lappend early $first($pin)
        }
    }
    if {$unknown} {
        fail "$clock: $unknown clock pins without an arrival of this clock"
        continue
    }

    lassign [spread $late] lowest highest width
    set flop_late [lmap pin $registers { set arrival($pin) }]
    lassign [spread $flop_late] flop_lowest flop_highest flop_width
    say [format "%s: %d flops, %d SRAM clock pins, %d clock gates, %d other loads" \
             $clock [llength $registers] [llength $srams] [llength $clock_gates] $others]
    say [format "%s: insertion %.3f to %.3f, mean %.3f (early %.3f to %.3f)" \
             $clock $lowest $highest [mean $late] {*}[lrange [spread $early] 0 1]]
    say [format "%s: spread over flops and SRAMs %.3f, over flops alone %.3f" \
             $clock $width $flop_width]
    set ordered [lsort -real -index 1 [lmap pin $sinks { list $pin $arrival($pin) }]]
    foreach pin [list [lindex $ordered 0 0] [lindex $ordered end 0]] {
        say [format "%s:   %.3f at %s (%d gates, %d stages)" $clock $arrival($pin) \
                 [get_full_name $pin] $gates($pin) $stages($pin)]
    }
    if {[llength $clock_gates]} {
        lassign [spread [lmap pin $clock_gates { set arrival($pin) }]] gate_lowest gate_highest
        say [format "%s: clock gate clock pins %.3f to %.3f" $clock $gate_lowest $gate_highest]
    }
    check $clock insertion $highest
    check $clock spread $width

    # Clock gate levels above the leaf sinks
    array unset level_count
    foreach pin $sinks { incr level_count($gates($pin)) }
    set histogram {}
    foreach level [lsort -integer [array names level_count]] {
        set pins [lmap pin $sinks { if {$gates($pin) != $level} continue; set arrival($pin) }]
        lassign [spread $pins] level_lowest level_highest
        lappend histogram [format "%d gates: %d sinks, %.3f to %.3f" $level $level_count($level) \
                               $level_lowest $level_highest]
    }
    say "$clock: [join $histogram {; }]"
    set depth [tcl::mathfunc::max {*}[lmap pin $sinks { set stages($pin) }]]
    say "$clock: at most $depth cells from the source to a sink; cells [lsort -stride 2 [array get cells]]"

    # SRAM clock pins against the registers that launch into them and
    # capture from them: positive where the SRAM is clocked later
    set worst_sram 0.0
    foreach pin $srams {
        set inst [$pin instance]
        set port [lindex [split [get_property $pin lib_pin_name] _] 0]
        set inputs {}
        set outputs {}
        foreach other [get_pins -of_objects $inst] {
            set name [get_property $other lib_pin_name]
            if {![string match ${port}_* $name] || [info exists kind($other)]} continue
            switch [get_property $other direction] {
                input  { lappend inputs $other }
                output { lappend outputs $other }
            }
        }
        set launch {}
        if {[llength $inputs]} {
            foreach start [get_fanin -to $inputs -startpoints_only -flat] {
                if {[info exists kind($start)] && $kind($start) eq "flop"} { lappend launch $start }
            }
        }
        set capture {}
        if {[llength $outputs]} {
            foreach end [get_fanout -from $outputs -endpoints_only -flat] {
                foreach candidate [get_pins -of_objects [$end instance]] {
                    if {[info exists kind($candidate)] && $kind($candidate) eq "flop"} {
                        lappend capture $candidate
                    }
                }
            }
        }
        set capture [lsort -unique $capture]
        set line [format "%s: SRAM %s at %.3f" $clock [get_full_name $pin] $arrival($pin)]
        set local 0.0
        foreach {group members} [list launch $launch capture $capture] {
            if {![llength $members]} {
                append line ", no $group register"
                continue
            }
            lassign [spread [lmap member $members { expr {$arrival($pin) - $arrival($member)} }]] \
                low high
            append line [format ", %s %d registers %+.3f to %+.3f" $group [llength $members] $low $high]
            set local [expr {max($local, abs($low), abs($high))}]
        }
        if {![llength $launch] && ![llength $capture]} {
            fail "$clock: SRAM clock pin [get_full_name $pin] has no register on its paths"
        }
        say $line
        set worst_sram [expr {max($worst_sram, $local)}]
    }
    if {[llength $srams]} {
        check $clock sram_skew $worst_sram
    }

    # Slew at every pin of the tree from the clock input pad's output on
    set largest 0.0
    set largest_pin ""
    foreach pin $tree {
        if {[get_full_name $pin] in $over_limit} {
            fail "$clock: slew at [get_full_name $pin] over its Liberty limit"
        }
        if {$pin in $board} continue
        set slew [expr {[get_property $pin slew_max] + 0.0}]
        if {$slew > $largest} {
            set largest $slew
            set largest_pin [get_full_name $pin]
        }
    }
    say [format "%s: %d tree pins, largest slew %.3f at %s" $clock \
             [llength [lmap pin $tree { if {$pin in $board} continue; set pin }]] $largest $largest_pin]
    slew_listing $clock $tree
    check $clock slew $largest
}

# ----------------------------------------------------------------------------
# Pair skew as the timer reads it
# ----------------------------------------------------------------------------

# report_clock_skew takes the worst pair over every check, clock gates'
# enable checks included, with derates, uncertainty and pessimism removal,
# so it reads more than the arrival spread above. It is shown, not held.
set skew_file [file rootname $::env(CLOCK_TREE_REPORT)].skew
foreach check {setup hold} {
    report_clock_skew -$check > $skew_file
    set source [open $skew_file]
    foreach line [split [read $source] \n] {
        regexp {^Clock (\S+)} $line -> clock
        if {[regexp "^\\s*(-?\[\\d.\]+) $check skew" $line -> value]} {
            say [format "%s: report_clock_skew -%s reads %.3f" $clock $check $value]
        }
    }
    close $source
}
finish
