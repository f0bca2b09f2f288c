# ============================================================================
# handoff.tcl   Abstract, netlists, parasitics and constraints for hand-off
# ============================================================================

source flow/setup.tcl
source flow/handoff_corners.tcl
read_db $::env(FLOW_INPUT_DB)

set top     $::env(FLOW_TOP)
set handoff $::env(HANDOFF_DIR)
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
file mkdir $handoff/check

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer in use is blocked over the whole die. The top layer's block
# also covers the bond pads, which are the pins, so it is cut back to the
# inside of the bond-pad row and the pads stay open to a bond wire.
write_abstract_lef -bloat_occupied_layers $handoff/check/abstract.lef

set pin_layers {}
set inset 0.0
set die [$block getDieArea]
foreach term [$block getBTerms] {
    foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $pin_layers} { lappend pin_layers $layer }
            set depth [expr {min([$box xMax] - [$die xMin], [$box yMax] - [$die yMin],
                                 [$die xMax] - [$box xMin], [$die yMax] - [$box yMin])}]
            set inset [expr {max($inset, double($depth) / $dbu)}]
        }
    }
}
if {[llength $pin_layers] != 1} {
    error "handoff: pins on [llength $pin_layers] layers ($pin_layers), expected the bond pads' one"
}
set pin_layer [lindex $pin_layers 0]
set width  [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

set source [open $handoff/check/abstract.lef]
set lines  [split [read $source] \n]
close $source
set output [open $handoff/$top.lef w]
set in_obstruction 0
set layer ""
set cut 0
puts $output [lindex $lines 0]
puts $output "# obstruction on $pin_layer cut back to the bond-pad row by flow/handoff.tcl"
foreach line [lrange $lines 1 end] {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        puts $output $line
        continue
    }
    if {$in_obstruction && $layer eq $pin_layer && [regexp {^(\s*)RECT\s} $line -> indent]} {
        puts $output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $inset $inset \
                          [expr {$width - $inset}] [expr {$height - $inset}]]
        incr cut
        continue
    }
    puts $output $line
}
close $output
if {$cut != 1} { error "handoff: $cut obstructions on $pin_layer in the abstract, expected one" }
puts [format "handoff: abstract %s, %d pins, %s blocked from %.1f um inside the die edge" \
          $top.lef [llength [$block getBTerms]] $pin_layer $inset]

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

write_verilog $handoff/$top.v
write_verilog -include_pwr_gnd $handoff/${top}_supplies.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# One extraction at the rules' nominal values. The other corners scale
# every capacitance through the file's unit, which each reader applies.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set nominal $handoff/check/nominal.spef
write_spef $nominal

dict for {corner view} $handoff_corners {
    set scale  [dict get $view capacitance]
    set input  [open $nominal]
    set output [open $handoff/${top}_$corner.spef w]
    set found 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            set line [format "*C_UNIT %g %s" [expr {$value * $scale}] $unit]
            set found 1
        }
        puts $output $line
        if {$found} { puts $output "// capacitance of the nominal extraction times $scale, by flow/handoff.tcl" }
        if {$found} break
    }
    fcopy $input $output
    close $input
    close $output
    if {!$found} { error "handoff: no *C_UNIT line in $nominal" }
}
file delete $nominal

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------

# The clocks are written propagated, since the netlist carries its tree
foreach mode {func shift} {
    set_mode $mode
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc $handoff/$mode.sdc
}

# The timing model is written from the functional constraints without the
# driving cells, since these name the slow library at every corner and
# would be counted into each arc of the model
set input  [open $handoff/func.sdc]
set output [open $handoff/check/func_model.sdc w]
set dropped 0
while {[gets $input line] >= 0} {
    if {[string match "set_driving_cell *" $line]} {
        incr dropped
        continue
    }
    puts $output $line
}
close $input
close $output
puts "handoff: $dropped set_driving_cell lines left out of check/func_model.sdc"
