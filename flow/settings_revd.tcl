# ============================================================================
# settings_revd.tcl : revision D settings over revision A's
# ============================================================================

# ============================================================================
# Limits
# ============================================================================

# Revision B's hold uncertainty and transition limit, which the constraints
# read, hold for revision D from its first run
set ::HOLD_UNCERTAINTY   0.06
set ::MAX_TRANSITION     1.0

# ============================================================================
# Floorplan
# ============================================================================

# The chip's slot of at most 3,200,000 um2 at 1.6:1. 368 rows of 4,637 sites
# give a core of 2,225.76 x 1,391.04 um, and the pin margin of revision A a
# die of 2,245.92 x 1,413.72 um (3,175,097 um2).
set core_sites           4637
set core_rows            368
set core_width           [expr {$core_sites * $site_width}]
set core_height          [expr {$core_rows * $row_height}]
set die_width            [expr {$core_width + 2 * $core_left}]
set die_height           [expr {$core_height + 2 * $core_bottom}]
set utilization          62.0

# Tree, hold and repair cells expected after the floorplan, and the spares
set layout_cell_area     45000.0

# The west strip holds only the column writer (about 7,000 um2), so it gives
# 40 um to the vertical channel, which the nets between the channels and the
# north band cross. At 60 um the channel's top still overflowed.
set macro_west_strip     80.0
set macro_column_gap     80.0

# Channel A also takes the nets that come down the vertical channel, and at
# 150 um it overflowed at that junction and at its east mouth. It is made
# 10 um higher and channel B 15 um lower, which gives the north band 5 um.
set channel_a_height     160.0
set channel_b_height     135.0

# ============================================================================
# Pins
# ============================================================================

# The map bytes stand beside the sequencer and parser fence, which fills the
# north band above the array
set pin_groups {
  eq_*      left    channels
  map_*     right   0.88
  llr_*     right   0.50
  s_axi_*   top     0.38
  clk       top     0.50
  rst_n     top     0.50
  scan_*    top     0.50
}

# ============================================================================
# Scan
# ============================================================================

# Flops without QN, where QN is unused. A flop whose QN has a load keeps a
# scan flop with QN.
set scan_flop_map {
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbp_1   sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
  sg13g2_dfrbp_2   sg13g2_sdfrbpq_2
}
set scan_flop_qn_map {
  sg13g2_sdfrbpq_1  sg13g2_sdfrbp_1
  sg13g2_sdfrbpq_2  sg13g2_sdfrbp_2
}

# ============================================================================
# Placement
# ============================================================================

# Each fence is sized from its units' cells after the scan swap. The
# sequencer and parser fence takes the north band from the lane select's
# strip westwards, under and beside the burst table, and reaches west over
# the array as far as this fill needs. The corner east of the strip and
# under the table is left to the packer and the demappers.
set sequencer_fill       0.45
set sequencer_east_edge  lanes

# The lane select keeps revision A's strip of 150 um. At 100 um its pins
# crowded the channels' east mouths, where all read data leaves.
set lane_select_width    150.0

# The demappers and the packer fill the east region and the channels more
# densely than revision A's cells, so that fewer of them spread along the
# channels, whose nets then cross the mouths twice
set place_density        0.65

# ============================================================================
# Routing
# ============================================================================

# Global routing also counts Metal1, which detailed routing uses on every
# level. Without it the channels' horizontal layers overflowed by 48 to 200
# tracks with revision A's reserve.
set signal_layers        Metal1-Metal5

# ============================================================================
# Flow steps
# ============================================================================

# Steps of revision D's own, by the point of the flow where they run
set level_steps {
  global_placement  revd_place_global.tcl
  routed_repair     revd_shift_hold.tcl
}

# ============================================================================
# Tie cells
# ============================================================================

# A tie cell drives at most the Liberty fanout limit of 8 pins, all within a
# box of 80 um half-perimeter, so that its net stays a local route
set tie_fanout           8
set tie_reach            80.0

# ============================================================================
# Core reset tree
# ============================================================================

# Loads are split in halves across their longer side until each group has at
# most the fanout limit, and each group gets a buffer at its centre. Leaf
# buffers drive short nets, the levels above longer ones, and one root
# buffer beside the synchronizer drives the top level across the die.
set reset_fanout         8
set reset_leaf_buffer    sg13g2_buf_4
set reset_upper_buffer   sg13g2_buf_16
set reset_root_buffer    sg13g2_buf_16

# ============================================================================
# Spare cells
# ============================================================================

# One cluster of 17 cells, gates with their inputs tied low and one scan
# flop, at each of 24 places over the regions, about 1% of the placed cells
set spare_cluster {
  sg13g2_nand2_1    4
  sg13g2_nor2_1     4
  sg13g2_inv_1      4
  sg13g2_a21oi_1    1
  sg13g2_mux2_1     1
  sg13g2_buf_1      2
  sg13g2_sdfrbpq_1  1
}

# Places by region: count along the region's long side
set spare_places {
  west_strip   4
  channel_a    4
  channel_b    4
  north_band   5
  east_region  5
  lane_strip   2
}

# ============================================================================
# Hold in shift mode
# ============================================================================

# Revision A's stages repair hold in functional mode only, and the scan
# ports' paths then keep what placement left them
set shift_hold_margin    0.05
