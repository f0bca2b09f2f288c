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
# clock pins join the register tree of clk_core.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew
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
