# ============================================================================
# settings.tcl : layout settings of pbex by stage
# ============================================================================

# ============================================================================
# Kit
# ============================================================================

set platform_dir         $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef             $platform_dir/lef/sg13g2_tech.lef
set cell_lef             $platform_dir/lef/sg13g2_stdcell.lef
set column_macro         RM_IHPSG13_1P_512x64_c2_bm_bist
set table_macro          RM_IHPSG13_1P_64x64_c2_bm_bist
set macro_lefs           [list $platform_dir/lef/$column_macro.lef $platform_dir/lef/$table_macro.lef]

set slow_libs            [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs            [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set slow_macro_libs [list \
  $platform_dir/lib/${column_macro}_slow_1p08V_125C.lib \
  $platform_dir/lib/${table_macro}_slow_1p08V_125C.lib]
set fast_macro_libs [list \
  $platform_dir/lib/${column_macro}_fast_1p32V_m55C.lib \
  $platform_dir/lib/${table_macro}_fast_1p32V_m55C.lib]

set rc_script            $platform_dir/setRC.tcl
set site                 CoreSite
set site_width           0.48
set row_height           3.78

# Clock gates and probes stay out of repair; the netlist's own gates remain
set dont_use_cells       {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ============================================================================
# Floorplan
# ============================================================================

# Core of 1.6:1 at 53% utilization, from the first full synthesis. Its
# cells (0.514 mm2), the scan swap of 5,132 flops at 16.3 um2 (0.084 mm2),
# tie cells on the macros' unused pins (0.033 mm2), repair in placement
# (0.034 mm2), an estimated 0.035 mm2 of tree and hold cells and the nine
# macros (1.251 mm2) give 3.68 mm2.
set core_sites           5056
set core_rows            401
set core_width           [expr {$core_sites * $site_width}]
set core_height          [expr {$core_rows * $row_height}]
set core_aspect          1.6
set utilization          53.0

# Pin margin between die and core, on the site and row grid
set margin_sites         21
set margin_rows          3
set core_left            [expr {$margin_sites * $site_width}]
set core_bottom          [expr {$margin_rows * $row_height}]
set die_width            [expr {$core_width + 2 * $core_left}]
set die_height           [expr {$core_height + 2 * $core_bottom}]

# Cell area that placement, the tree and hold repair add after the floorplan
set layout_cell_area     69000.0

# ============================================================================
# Tracks
# ============================================================================

# Metal1 to Metal5 on the cells' grid, TopMetal1 as in the kit, TopMetal2 none
# Layer, x pitch, y pitch, x offset, y offset
set tracks {
  Metal1     0.48  0.42  0.00  0.00
  Metal2     0.48  0.42  0.00  0.00
  Metal3     0.48  0.42  0.00  0.00
  Metal4     0.48  0.42  0.00  0.00
  Metal5     0.48  0.42  0.00  0.00
  TopMetal1  2.28  2.28  1.46  1.46
}

set signal_layers        Metal2-Metal5
set clock_layers         Metal2-Metal5
set top_signal_layer     Metal5
set supply_pin_layer     TopMetal1
set unused_layers        {TopMetal2}

# ============================================================================
# Macros
# ============================================================================

set macro_west_strip     120.0
set macro_column_gap     40.0
set channel_height       150.0
set back_to_back_gap     20.0
set south_margin         10.0
set macro_halo           4.0

# Column macros: row from the north, pair, bank and orientation
set macro_rows {
  1  0  0  R0
  2  0  1  MX
  3  1  0  R0
  4  1  1  MX
}

# Hard keep-out in the vertical channel leaves it to the clock trunk wires,
# since repair buffers placed there pull the read data of both channels into it
set channel_keepout      hard

# ============================================================================
# Pins
# ============================================================================

set pin_layer_ns         Metal2
set pin_layer_ew         Metal3
set pin_pitch_tracks     2
set pin_corner_keep      40.0

# Prefix, edge and where on it (fraction of the edge, or a channel anchor)
set pin_groups {
  eq_*      left    channels
  map_*     right   0.75
  llr_*     right   0.50
  s_axi_*   top     0.38
  clk       top     0.50
  rst_n     top     0.50
  scan_*    top     0.50
}

# ============================================================================
# Power grid
# ============================================================================

set power_net            VDD
set ground_net           VSS

set rail_layer           Metal1
set rail_width           0.44

# Straps of 2.2 um every 75.6 um (20 rows). The placed logic takes about
# 20 mW/mm2 (fast corner, 10% activity), so a rail carries 5 uA between two
# straps and drops well under 1 mV against the 36 mV of the 3% limit. The
# pitch is therefore set by routing room.
set strap_layer          TopMetal1
set strap_width          2.2
set strap_pitch          75.6
set strap_offset         13.6

# Macro straps cross the Metal4 supply pins. Half a pitch between nets puts
# both nets over the 38.8 um band of VDD! pins at the pin edge.
set macro_strap_layer    Metal5
set macro_strap_width    2.0
set macro_strap_pitch    20.16
set macro_strap_space    [expr {$macro_strap_pitch / 2 - $macro_strap_width}]
set macro_strap_offset   5.0
set macro_power_pins     {VDD! VDDARRAY!}
set macro_ground_pins    {VSS!}

# ============================================================================
# Scan
# ============================================================================

# Plain flop, scan flop
set scan_flop_map {
  sg13g2_dfrbpq_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbp_2
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
}

set scan_enable_port     scan_en
set scan_in_port         scan_in
set scan_out_port        scan_out
set scan_chains          8
set core_clock_port      clk
set axi_clock_port       s_axi_aclk
set axi_chain            7
set clock_gate_cell      sg13g2_slgcp_1
set tie_high_cell        sg13g2_tiehi
set tie_low_cell         sg13g2_tielo
set tie_separation       10.0
set scan_band_height     60.0
set scan_enable_fanout   8

# ============================================================================
# Placement
# ============================================================================

# Logic fills about 30% of the free core, so a target of 0.55 packs units
# near their pins and channels and still leaves room for the tree and hold
set place_density        0.55
set place_pad_left       1
set place_pad_right      1

# Units by register name, first match first. Flat synthesis names only the
# registers and macros. Other cells join the unit whose registers they feed,
# and cells that feed none the unit of most of their neighbours over signal
# nets of at most unit_net_limit pins.
set units {
  column_writer   u_column_writer.*
  lane_select     u_column_memory.g_lane*
  read_capture    u_column_memory.*
  map_parser      u_map_parser.*
  slot_sequencer  u_slot_sequencer.*
  permutation     g_lane*u_permutation.*
  demapper        g_lane*u_soft_demapper.*
  packer          u_llr_packer.*
  axi_registers   u_axi_registers.*
}
set unit_net_limit       40
set unit_skipped_pins    {SCD SCE CLK RESET_B GATE A_CLK B_CLK}

# Fences, each found from the placed macros. The lane select stands in a
# strip east of the array, across both channel mouths, so that no read data
# crosses the vertical channel. The map parser and slot sequencer stand north
# of the array's east column, under and beside the burst table. Placement
# keeps other cells out of a fence, so the demappers, packer and permutation
# are left free: fenced east with the lane select they filled it to 55%, and
# repair then buffered 2,046 reset and macro input nets against crosstalk.
set unit_regions {
  lanes      {lane_select}
  sequencer  {map_parser slot_sequencer}
}
set region_gap           20.0
set lane_select_width    150.0

# The lane select muxes take the read data of all eight macros where the
# channels open east. Wider spacing there thins the pins that those nets'
# routes must reach.
set lane_select_pad      3

# Port buffers, and margins that repair keeps under the SDC's limits
set port_buffer_cell     sg13g2_buf_4
set repair_slew_margin   10
set repair_cap_margin    10

# Cells of the paths reported after placement
set sequencer_cells      u_slot_sequencer?*

# ============================================================================
# Clock tree
# ============================================================================

# Via resistance of the kit's technology LEF, in ohms, from the clock tree
# on. The platform's RC script sets a tenth of it, while sign-off extracts
# with the kit's values, which put a long detoured net at 1.99 ns of slew
# where the flow saw 1.11 ns.
set via_resistance {
  Via1     20.0
  Via2     20.0
  Via3     20.0
  Via4     20.0
  TopVia1   4.0
  TopVia2   2.2
}

# The Liberty fanout limit of 8 holds on clock nets too
set clock_root_buffer    sg13g2_buf_16
set clock_buffers        {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size   8

# Skew of the tree itself. The 0.6 ns limit also holds the macro pins and
# the routed wires. With the sequencer fenced in the north-east corner, a
# bound of 0.35 ns gave 0.611 ns over every sink once routed, and 0.30 gives
# about 0.50 ns.
set clock_skew_target    0.30

# Delay chain at the root of the AXI tree, sized to the core tree's mean at
# the fast corner, where the crossings have the least hold margin. The chain
# has no wire delay, so at the slow corner it lands about 0.12 ns later than
# the core tree, and hold repair covers the few paths that this affects.
set gap_corner           fast
set axi_delay_cell       sg13g2_buf_8
set axi_delay_max_cells  40

# Repair after the tree. The SRAM inputs need the hold margin.
set setup_margin         0.10
set hold_margin          0.10
set hold_buffer_percent  20

# ============================================================================
# Routing
# ============================================================================

# Share of each layer's tracks that global routing leaves free. With the
# units in their regions, the usual reserve (0.65 on Metal2, 0.5 on Metal3)
# still overflows in the vertical channel, which read data crosses where the
# lane select joins the two channels.
set layer_adjustments {
  Metal2  0.30
  Metal3  0.30
  Metal4  0.15
  Metal5  0.15
}

set route_setup_margin   0.05
set mode_ports           {scan_en scan_mode}
set antenna_cell         sg13g2_antennanp
set antenna_margin       10
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set bottom_route_layer   Metal1
set route_seed           1

# Sign-off's slow corner extracts about 11% more resistance and capacitance
# than the flow, so a wire's slew grows about a quarter. Repair on the routed
# design keeps that much of the limit in hand.
set routed_slew_margin   25

# ============================================================================
# Revision B
# ============================================================================

# Limits of the stepping, which the constraints read in place of revision A's
set revb_hold_uncertainty  0.06
set revb_max_transition    1.0

# Hold repair pads only the ends under this slack. Sign-off reads the hold of
# the SRAM data inputs at the fast corner about 30 ps below the flow, on both
# revisions, so this leaves about 20 ps. Slew repair keeps the routed margin
# of revision A in hand, for the same extraction gap.
set revb_hold_margin       0.05

# Rounds of sizing, repair and routing. A buffer placed by estimate can
# land off the path of a detoured wire, and the next round sees the result.
set revb_repair_rounds     4

# Budgets in percent: cells added, resized or moved against the placed
# cells, and hold cell area against standard-cell area
set revb_edit_budget       3.0
set revb_hold_area_limit   10.0
