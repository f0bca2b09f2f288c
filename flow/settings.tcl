# ============================================================================
# settings.tcl   Floorplan, pad ring and scan settings of the chip
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Standard-cell area, with every flop counted as its scan flop, over the core
# less macros, halos and the keep-out
set utilization_target    0.53

# Outline frozen with the RTL: core origin, width and height, and the die
set core_outline          {355.20 355.32 2429.28 2430.54}
set die_side              3141.0

# Bond pad (70 um) and seal-ring offset (70 um) outside the pad ring
set pad_ring_offset       140.0
set pad_depth             180.0
set pad_width             80.0
set core_to_pads          35.0

# Least flank and channel widths that the north-south traffic needs
set flank_min             120.0
set channel_min           100.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Side that each macro's pin edge faces. Banks 0 and 1 face the spine from
# above and banks 2 and 3 from below. The others face the logic that uses
# them: the gate engines below the gate lists, the queue logic above the
# copy descriptors and cell links, the classifier above the history and
# stream table. The floorplan derives every position from the outline.
set macro_halo            20.0
set macro_facing {
    u_bank0         south
    u_bank1         south
    u_bank2         north
    u_bank3         north
    u_gate_list     south
    u_copy_desc     north
    u_cell_link     north
    u_history       north
    u_stream_table  north
}

# Width of the north and south channels between the bank columns, before
# the east flank gives them part of its width. Most north-south wires take
# the north channel, which global routing found the most crowded strip at
# 131 um. The copy descriptors and cell links above bank 1 turn the rest to
# the west flank, and the east flank beside bank 1 carries the fewest.
set channel_width         191.0
set east_flank_trim       60.0

# Least heights of the spine and of the logic bands between macro rows
set spine_min             200.0
set band_min              100.0

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Units of each region by the instance name below the core. A MAC belongs to
# the region beside its pads. The spine and bands are sized so that each
# region's cells fill its free area alike, and none may pass the limit.
set region_units {
    north  {u_gate_engine u_gate_memory u_queue_manager u_buffer_manager
            u_eligibility u_csr u_spi_target u_tod_clock}
    spine  {u_ingress u_egress u_crossbar u_mdio u_core_reset}
    south  {u_classifier u_seq_recovery}
}
set mac_unit              u_mac
set region_limit          0.60

# Each MAC is held to a region beside its pads, sized for this share of
# cells. Its registers must then lie within the reach of the nearest of its
# pads: 35 um to the core, about 190 um of region and the pad span's ends.
set mac_utilization       0.50
set mac_reach             300.0

# Process monitor and ESD clamp area at the core's north-east corner
set keepout_size          300.0
set keepout_margin        10.0

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------

# Pads of each side in row order: north and south from west to east, east
# and west from south to north. VDD, VSS, IOVDD and IOVSS stand for the next
# free supply pad of that kind. GAP takes an equal share of the spare length.
# Supply pads stand in front of the keep-out and of the macros on the edge.
set rmii_pins {rxd[0] rxd[1] crs_dv rx_er txd[0] txd[1] tx_en}

proc rmii_pads {port} {
    lmap pin $::rmii_pins { string cat rmii${port}_ $pin }
}

set pads_north [list {*}[rmii_pads 0] spi_sck spi_cs_n spi_mosi spi_miso GAP \
                     {*}[rmii_pads 1] VDD VSS IOVDD IOVSS]
set pads_east  [list {*}[rmii_pads 3] pps_in pps_out GAP \
                     {*}[rmii_pads 2] VDD VSS IOVDD IOVSS]
set pads_south [list {*}[rmii_pads 5] VDD VSS GAP \
                     clk_core ref_clk rst_n scan_en test_mode GAP {*}[rmii_pads 4]]
set pads_west  [list {*}[rmii_pads 6] GAP mdc mdio irq VDD VSS IOVDD IOVSS GAP \
                     {*}[rmii_pads 7]]

# Some supply pads break the kit's rules where they abut another pad
set pad_spacing           2.0

set supply_masters {
    VDD    sg13g2_IOPadVdd
    VSS    sg13g2_IOPadVss
    IOVDD  sg13g2_IOPadIOVdd
    IOVSS  sg13g2_IOPadIOVss
}
set corner_master         sg13g2_Corner
set io_fillers            {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                           sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set bond_pad_master       bondpad_70x70

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers         {Metal2 Metal5}
set keepout_layers        {Metal1 Metal2 Metal3 Metal4 Metal5}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains           8
set scan_balance          4
set scan_flops {
    sg13g2_dfrbp_1    sg13g2_sdfrbp_1
    sg13g2_dfrbp_2    sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1   sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2   sg13g2_sdfrbpq_2
}
set scan_mux              sg13g2_mux2_1
