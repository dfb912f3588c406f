# Flow settings by stage. The floorplan values are also read by scripts/check_floorplan.py.

# Floorplan
set utilization 0.45
set notch_width_fraction 0.40
set notch_height_fraction 0.35
set core_margin 20.0
set macro_channel 25.0
set data_channel 60.0
set edge_data_channel 80.0
set north_edge_channel 66.0
set macro_halo 5.0
set macro_orientations {R0 MX}
set clock_reach 3300.0
set pin_layers {met2 met3 met4}
set pin_sides {
    dfe_sync   notch_west
    dfe_*      notch_south
    gap_*      north
    res_*      south
    clk_root   south
    rst_n      south
    scan_*     south
    test_mode  south
    p*         west
}

# Placement
set place_density 0.50
set utilization_limit 0.60
set dont_use_cells {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
                    sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__sedf*}

# Clock network: strip width and sinks, tile height, rib spacing, leaves on one rib inverter and
# rib inverters on one trunk inverter. A gate clone takes up to leaf_size registers within
# leaf_span, and fewer, down to far_leaf_size, as its tile's feed grows from short_feed to
# long_feed. A clone more than leaf_margin ahead of the latest gets a
# buffer in front.
set strip_width 1000.0
set strip_sinks 1500
set tile_height 900.0
set rib_pitch 150.0
set rib_leaves 8
set trunk_ribs 6
set short_feed 1000.0
set long_feed 2500.0
set leaf_size 8
set far_leaf_size 6
set leaf_span 60.0
set leaf_margin 0.3

# Routing
set min_routing_layer met1
set max_routing_layer met4
set max_supply_layer met5
# Global-route capacity held back per layer, most where pin access and the rails crowd
set routing_adjustments {met1 0.5 met2 0.4 met3 0.15 met4 0.15}

# Scan
set scan_chains 8
set scan_stitched 0
