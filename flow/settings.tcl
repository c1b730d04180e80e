# ==============================================================================
# settings.tcl : layout settings of pdcp_rx_reorder by stage
# ==============================================================================

set design               pdcp_rx_reorder
set platform_dir         /opt/orfs/flow/platforms/asap7
set threads              8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set vt_tags              {L SL}
set macro_masters        {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32}
set site                 asap7sc7p5t
set tap_master           TAPCELL_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The core is 58% full with the seven-walker netlist of the RTL freeze at an
# aspect of 1.4, rounded up to whole sites and rows.
set core_utilization     0.58
set core_aspect          1.4
set core_size            {301.266 215.190}
set core_margin          2.16
set site_width           0.054
set row_height           0.270

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macro_halo           2.0
set macro_y_pitch        0.048
set bank_channel         10.0
set centre_channel       12.0
set south_strip          28.0
set south_strip_least    20.0
set state_channel        10.0
set state_corridor       8.0
set state_pair_gap       4.0

set bank_pattern         {^g_bank\\?\[([0-9]+)\\?\][./]u_bank[./]}
set link_pattern         {link}
set lower_pattern        {_lo[./]}
set state_pattern        {^u_state[./]}
set timer_pattern        {^u_timer[./]}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_layer_h          M4
set pin_layer_v          M5
set south_margin         10.0
set side_pin_span        {2.0 26.0}
set north_pin_span       10.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Sign-off run S3 read 3.05% of static drop on VSS at the bearer-state
# regfiles. M7 straps at half the first pitch and a regfile grid of dense M5
# straps took the same layout to 1.70% in a drop analysis of the grid alone.
set rail_width           0.018
set m5_strap             {0.12  4.32  0.30}
set m6_strap             {0.288 8.64  0.50}
set m7_strap             {0.544 5.4   1.00}
set state_macro_master   fakeregfile_128x64
set state_m5_strap       {0.12  1.08  0.30}
set m8_strap             {1.6   21.6  2.00}
set m9_strap             {1.6   21.6  4.00}
set m6_m7_cut_pitch      0.078
set m8_m9_cut_pitch      0.114
set m8_resistance        8.4e-3
set m9_resistance        8.9e-3
set macro_power          {fakeram_256x64 2.5e-3 fakeregfile_128x64 3.0e-3 fakeram7_256x32 1.2e-3}
set slow_supply          0.63

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The clock range holds the trunk nets, which reach no register or macro
# clock pin. M6 and M7 have 0.6 times the resistance of M5.
set signal_layers        M2-M7
set clock_layers         M6-M7
set route_adjustment     0.25
set place_density        0.60
set place_seed           1
set dont_use_cells       {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}
set max_fanout           32
set place_setup_margin   0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set clock_wire_layer     M5
set clock_root_cell      BUFx12_ASAP7_75t_L
set clock_cells          {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew       30
set clock_max_slew       50
set cts_setup_margin     0
set cts_hold_margin      5
set core_mux_pattern     {^u_core_clk_mux[./]u_cell$}
set ring_mux_pattern     {^u_ring_clk_mux[./]u_cell$}
set scan_clock_pin       B1
set scan_delay_cell      BUFx4_ASAP7_75t_L
set scan_delay_tolerance 15
set scan_delays_most     16
set core_sample_step     16

# Core clock plan (specification, chapter Clock tree). Groups of registers,
# clusters of group drivers and taps are bounded by count, span in um and
# load in fF, and cells are sized by load from the tables {most load, cell}.
set clock_gate_pattern   ICG*
set clock_gate_clock_pin CLK
set clock_wire_cap       0.20
set clock_trunk_cells    {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_offset    3.0
set clock_group_sinks    48
set clock_group_span     50.0
set clock_group_load     33.0
set clock_cluster_sinks  12
set clock_cluster_span   30.0
set clock_cluster_load   30.0
set clock_tap_sinks      12
set clock_tap_load       45.0

# A gate drives up to three leaf buffers. Copies of one gate share a cell,
# which the equivalence proof needs.
set clock_gate_cell      ICGx4_ASAP7_75t_L
set clock_gate_leaves    3
set clock_gate_span      30.0
set clock_gate_load      10.0
set clock_free_cell      BUFx2_ASAP7_75t_L
set clock_leaf_sizes     {0.8 HB1xp67_ASAP7_75t_L 1.2 BUFx2_ASAP7_75t_L 3 BUFx3_ASAP7_75t_L 6 BUFx4_ASAP7_75t_L 12 BUFx6f_ASAP7_75t_L 16 BUFx8_ASAP7_75t_L 23 BUFx12f_ASAP7_75t_L 27 BUFx16f_ASAP7_75t_L 1e9 BUFx24_ASAP7_75t_L}
set clock_cluster_sizes  {1 BUFx2_ASAP7_75t_L 3 BUFx3_ASAP7_75t_L 6 BUFx4_ASAP7_75t_L 12 BUFx6f_ASAP7_75t_L 16 BUFx8_ASAP7_75t_L 23 BUFx12f_ASAP7_75t_L 27 BUFx16f_ASAP7_75t_L 1e9 BUFx24_ASAP7_75t_L}
set clock_tap_sizes      {4 BUFx4_ASAP7_75t_L 8 BUFx6f_ASAP7_75t_L 16 BUFx8_ASAP7_75t_L 30 BUFx12f_ASAP7_75t_L 40 BUFx16f_ASAP7_75t_L 1e9 BUFx24_ASAP7_75t_L}

# Balance: early cells step down while within the margin of the latest
# register and the slew bound, and clusters still earlier than the delay
# margin get a delay cell
set clock_balance_margin 10.0
set clock_balance_slew   40.0
set clock_delay_margin   25.0
set clock_delay_cell     BUFx2_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_bottom_layer   M2
set route_top_layer      M7
set route_setup_margin   0
set route_hold_margin    0
# The last repair on the routed database times the hand-off constraints on
# sign-off's extraction. Sign-off read setup 3.7 ps below the flow on layout
# run 14, where a setup margin of 12 ps took the worst port path from 5.2 to
# 9.7 ps. Hold keeps 5 ps for a chip that times the block flat, and 1 ps for
# the gap between the flow's reference registers and sign-off's.
set eco_setup_margin     12
set eco_hold_margin      6
set fill_cells           {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chains          8
set scan_band_flops      6
set scan_map             {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set scan_vt              L
set scan_excluded        {DFFASRHQN*}
set scan_domain_order    {{^u_core_clk_mux[./]} {^u_ring_clk_mux[./]}}
set sync_first_stage     {[./]meta(\\?\[|\$|$)}
set scan_end_excluded    {^u_cdc[./]}
set scan_port_cell       BUFx2_ASAP7_75t_L
set scan_port_prefix     scan_out_buffer_
