# ============================================================================
# fill_parasitics.tcl   Extraction of the routed chip with its metal fill
# ============================================================================

foreach lef $::env(FILL_LEFS) { read_lef $lef }
read_def $::env(FILL_DEF)
set block [ord::get_db_block]

# Fill as a ground net
# The extraction counts the shapes of a special ground net as grounded
# metal beside the signal wires, but neither a FILLS section nor a floating
# special net. A DEF without that net is extracted as it is.
set fill [$block findNet sangay_fill]
if {$fill eq "NULL"} {
    if {$::env(FILL_NET) ne "none"} { error "no sangay_fill net in $::env(FILL_DEF)" }
    puts "fill_parasitics: no fill net"
} else {
    set shapes 0
    foreach wire [$fill getSWires] { incr shapes [llength [$wire getWires]] }
    if {$shapes == 0 || [$fill getSigType] ne "GROUND"} { error "sangay_fill is no ground net with shapes" }
    puts "fill_parasitics: $shapes fill shapes on the ground net"
}

# Extraction
# The kit's rules at their nominal corner; cut resistances are the
# technology LEF's.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FILL_RULES)

if {[info exists ::env(FILL_SPEF)]} {
    write_db $::env(FILL_DB)
    write_spef $::env(FILL_SPEF)
}

# Capacitance per signal net (fF): to ground, then coupling
set out [open $::env(FILL_CAPS) w]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    puts $out "[$net getName] [$net getTotalCapacitance] [$net getTotalCouplingCap]"
}
close $out
puts "fill_parasitics: done"
