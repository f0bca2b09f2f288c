# ============================================================================
# read_latency.tcl   Farthest read pair, step timing and SDF
# ============================================================================

source flow/setup.tcl
read_db $::env(FLOW_INPUT_DB)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# The sign-off's extraction of the same layout, one file a corner
read_spef -corner slow $::env(READ_LATENCY_SPEF_SLOW)
read_spef -corner fast $::env(READ_LATENCY_SPEF_FAST)

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set results $::env(READ_LATENCY_RESULTS)
set faults  0

proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Worst slack of the paths into a set, from a set where one is given, in ns
proc slack {delay corner from to} {
    if {![llength $to]} { return none }
    set ends [list -to $to]
    if {$from ne "any"} {
        if {![llength $from]} { return none }
        lappend ends -from $from
    }
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 \
                   -endpoint_path_count 1 {*}$ends]
    if {![llength $paths]} { return none }
    return [format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]]
}

# ----------------------------------------------------------------------------
# Farthest bank and egress port
# ----------------------------------------------------------------------------

# Each port's read starts at its request register and ends in its staging
# register, both in its egress unit, so the unit's centre stands for the port.
foreach inst [$block getInsts] {
    if {[regexp {^u_core\.u_port\\?\[(\d)\\?\]\.u_egress\.} [$inst getName] -> port]} {
        lappend egress($port) $inst
    }
}

set farthest {-1 -1 0.0}
set line [format "read_latency: distance %-4s" bank]
for {set port 0} {$port < 8} {incr port} {
    append line [format " %7s" "port $port"]
}
puts $line
for {set bank 0} {$bank < 4} {incr bank} {
    set memory [get_cells -quiet "u_core.u_crossbar.u_bank$bank.u_sram.*.u_mem"]
    if {[llength $memory] != 1} {
        puts "read_latency: FAIL bank $bank: [llength $memory] SRAMs found"
        incr faults
        continue
    }
    set sram($bank) [get_full_name $memory]
    lassign [centre [list [$block findInst $sram($bank)]]] mx my
    set line [format "read_latency: distance %-4s" $bank]
    for {set port 0} {$port < 8} {incr port} {
        if {![info exists egress($port)]} {
            puts "read_latency: FAIL port $port: no egress unit found"
            incr faults
            continue
        }
        lassign [centre $egress($port)] x y
        set distance [expr {(abs($x - $mx) + abs($y - $my)) / $dbu}]
        append line [format " %7.0f" $distance]
        if {$distance > [lindex $farthest 2]} {
            set farthest [list $bank $port $distance]
        }
    }
    puts $line
}
lassign $farthest far_bank far_port far_distance
puts [format "read_latency: farthest bank %d port %d %.0f um" $far_bank $far_port $far_distance]

set out [open $results/pair.txt w]
puts $out "bank $far_bank"
puts $out "port $far_port"
puts $out [format "distance %.0f" $far_distance]
close $out

# ----------------------------------------------------------------------------
# Register steps of the farthest port's reads
# ----------------------------------------------------------------------------

# Ends of each step, by the edge that loads them: request (0), crossbar
# request side (1), SRAM inputs and grant delay (2), bank output (3),
# return (4) and staging (5).
set port      $far_port
set unit      "u_core.u_port\\\[$port\\\].u_egress"

set request   [get_cells -quiet "$unit.rd_req* $unit.rd_bank* $unit.rd_row*"]
set crossbar  [get_cells -quiet "u_core.u_crossbar.*"]
set returns   {}
foreach cell [get_cells -quiet "u_core.u_crossbar.rd_data* u_core.u_crossbar.rd_valid*"] {
    set name [get_full_name $cell]
    if {[regexp {rd_data\\?\[(\d+)\\?\]} $name -> bit] && $bit / 64 == $port} {
        lappend returns $cell
    } elseif {[regexp {rd_valid\\?\[(\d+)\\?\]} $name -> bit] && $bit == $port} {
        lappend returns $cell
    }
}
set staging   [get_cells -quiet "$unit.*"]

set columns [list bank step "setup slow" "setup fast" "hold slow" "hold fast"]
puts [format "read_latency: step %-4s %-22s %10s %10s %10s %10s" {*}$columns]
set table {}
for {set bank 0} {$bank < 4} {incr bank} {
    if {![info exists sram($bank)]} continue
    set name $sram($bank)
    # A read uses the address and controls, not the write data and mask
    set inputs  [get_pins -quiet "$name/A_ADDR* $name/A_MEN $name/A_WEN $name/A_REN"]
    set outputs [get_pins -quiet $name/A_DOUT*]
    set output_register [get_cells -quiet "u_core.u_crossbar.u_bank$bank.read_data*"]
    set grant_first [get_cells -quiet "u_core.u_crossbar.grant_valid_first* u_core.u_crossbar.grant_port_first*"]
    set grant_second [get_cells -quiet "u_core.u_crossbar.grant_valid_second* u_core.u_crossbar.grant_port_second*"]

    set steps [list \
        "0-1 request to crossbar" $request $crossbar \
        "1-2 into the SRAM"       any $inputs \
        "1-2 grant delay"         any $grant_first \
        "2-3 out of the SRAM"     $outputs $output_register \
        "3-4 return"              [concat $output_register $grant_second] $returns \
        "4-5 staging"             $returns $staging]

    foreach {step from to} $steps {
        set line [format "read_latency: step %-4s %-22s" $bank $step]
        set row [list $bank $step]
        foreach {delay corner} {max slow max fast min slow min fast} {
            set value [slack $delay $corner $from $to]
            append line [format " %10s" $value]
            lappend row $value
            if {$value eq "none" || $value < 0} { incr faults }
        }
        puts $line
        lappend table $row
    }
}

set out [open $results/steps.txt w]
puts $out "# Written by flow/read_latency.tcl: worst slack in ns of each step of port $port's reads"
puts $out [format "%-4s %-22s %10s %10s %10s %10s" {*}$columns]
foreach row $table {
    puts $out [format "%-4s %-22s %10s %10s %10s %10s" {*}$row]
}
close $out

# ----------------------------------------------------------------------------
# Delays for the netlist simulation
# ----------------------------------------------------------------------------

# Arcs that the timer leaves out, from the resets and from pins held by the
# case analysis, are written without a delay. Neither switches in the run
# once the reset has ended.
write_sdf -corner slow -divider . -digits 4 $results/final_slow.sdf

if {$faults} {
    puts "read_latency: FAIL $faults steps miss, were not found or had no pair"
    exit 1
}
puts "read_latency: ok, pair found, every step meets setup and hold at both corners"
