# ============================================================================
# repair_settings.tcl   Clock tree, repair and routing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Pads, the hold-keeper and the clock gates are never used for repair; the
# clock gates stand only where the RTL puts them.
set repair_dont_use       {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1
                           sg13g2_antennanp}

proc limit_repair_cells {} {
    foreach pattern $::repair_dont_use {
        set_dont_use [get_lib_cells */$pattern]
    }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set clock_buffers         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer     sg13g2_buf_16
set clock_cluster_size    8
set clock_max_skew        0.30
set clock_slew            0.13

# A buffer behind a clock gate or a clock pad further from it than this
# (um) is moved to it after the tree is built
set clock_root_reach      20
set clock_pad_buffer_cell sg13g2_buf_8

# ----------------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------------

# Setup reads worse at global routing than behind the tree, and hold into
# the SRAMs needs a margin at the fast corner.
set setup_margin          0.20
set hold_margin           0.10

# Routing moves slews and loads a little past the estimate, and the routed
# repair leaves limits alone, so these are kept in hand (percent).
set slew_margin           15
set cap_margin            15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Share of each layer's tracks held back in global routing. Metal2 carries
# the cell pins, so it is held back most. Half of Metal2 serves the vertical
# traffic through the channels and flanks beside the banks, where few cells
# stand.
set layer_adjustments {
    Metal2  0.50
    Metal3  0.35
    Metal4  0.15
    Metal5  0.15
}

set filler_cells          {sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------

# The sign-off reads the slow corner with 12% more wire capacitance than the
# extraction rules give, so setup keeps a margin here too
set eco_rounds            3
set eco_setup_margin      0.25
set eco_hold_margin       0.10
set eco_limit_margin      15
set eco_antenna_rounds    3
set eco_antenna_margin    10
set antenna_diode         sg13g2_antennanp
