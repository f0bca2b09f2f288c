# ============================================================================
# synth.tcl   Synthesis of the whole chip with gatesyn
# ============================================================================

set top      $::env(SYNTH_TOP)
set sources  $::env(SYNTH_SOURCES)
set netlist  $::env(SYNTH_NETLIST)
set stages   $::env(SYNTH_STAGES)
set reports  $::env(SYNTH_REPORTS)
set num_tc   $::env(NUM_TC)
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

# The standard cells come first, since the first library sets the units;
# the SRAM macros come last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wire estimates from the kit's layers, not the wire load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Pad cells would otherwise serve as buffers
set_dont_use sg13g2_IOPad*

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top -parameter NUM_TC=$num_tc {*}$sources

# Registers keep their names and stored values, so that the sign-off
# comparison against the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir constraints constraints/flow.sdc

# Pads and supply pads drive nothing inside, so keep them by name
set_dont_touch [get_cells u_pad_*]

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -stages $stages
report_results
report_cell_usage > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 > $reports/timing.rpt
write_netlist $netlist
