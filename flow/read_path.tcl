# ============================================================================
# read_path.tcl   Timing of the buffer read through each bank
# ============================================================================

# The read takes five cycles from the egress request register to the
# staging register whatever the bank, since every step between them is a
# register. This holds only if each of those steps meets setup: into the
# bank's SRAM, out of it, through the return registers and into staging.
source flow/setup.tcl
read_db $::env(FLOW_INPUT_DB)
read_sdc [expr {[info exists ::env(READ_PATH_SDC)] ? $::env(READ_PATH_SDC) : "constraints/func.sdc"}]
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
# The extraction reaches the timer only through a SPEF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_RESULTS)/read_path.spef
read_spef $::env(FLOW_RESULTS)/read_path.spef

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set faults 0

proc worst {args} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 \
                   -endpoint_path_count 1 {*}$args]
    if {![llength $paths]} { return "" }
    return [expr {[[lindex $paths 0] slack] * 1e9}]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# ----------------------------------------------------------------------------
# Steps of each bank
# ----------------------------------------------------------------------------

puts [format "read_path: %-5s %9s %9s %9s %9s %11s" bank "into ns" "out ns" "return ns" "staging ns" "farthest um"]
for {set bank 0} {$bank < 4} {incr bank} {
    set memory [get_cells -quiet "u_core.u_crossbar.u_bank$bank.u_sram.*.u_mem"]
    if {[llength $memory] != 1} {
        puts "read_path: FAIL bank $bank: [llength $memory] SRAMs found"
        incr faults
        continue
    }
    set name   [get_full_name $memory]
    set inputs [get_pins -quiet "$name/A_ADDR* $name/A_DIN* $name/A_MEN $name/A_WEN $name/A_REN $name/A_BM*"]
    set step(into)    [worst -to $inputs]
    set step(out)     [worst -from [get_pins -quiet $name/A_DOUT*]]
    set step(return)  [worst -from [get_cells -quiet "u_core.u_crossbar.u_bank$bank.read_data*"] \
                             -to [get_cells -quiet "u_core.u_crossbar.rd_data*"]]
    set step(staging) [worst -from [get_cells -quiet "u_core.u_crossbar.rd_data*"]]

    # Farthest egress unit from this bank, by its staging registers
    lassign [centre [$block findInst $name]] mx my
    set farthest 0.0
    foreach inst [$block getInsts] {
        if {![regexp {^u_core\.u_port\\?\[\d\\?\]\.u_egress\.} [$inst getName]]} continue
        lassign [centre $inst] x y
        set farthest [expr {max($farthest, (abs($x - $mx) + abs($y - $my)) / $dbu)}]
    }

    set line [format "read_path: %-5s" $bank]
    foreach part {into out return staging} {
        if {$step($part) eq ""} {
            append line [format " %9s" none]
            incr faults
        } else {
            append line [format " %9.3f" $step($part)]
            if {$step($part) < 0} { incr faults }
        }
    }
    puts [format "%s %11.0f" $line $farthest]
}

if {$faults} {
    puts "read_path: FAIL $faults steps miss setup or were not found"
    exit 1
}
puts "read_path: ok, every step of the read meets setup at the slow corner"
