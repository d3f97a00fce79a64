# ------------------------------------------------------------------
# settings.tcl   Flow settings of lpm, by stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The outline was fixed at RTL freeze: 53.0% of the frozen RTL's 17,143.9 um2
# of synthesized cells and macros, widened to the channel minimum at 1.415
set fp(core_width)    213.948
set fp(core_height)   151.2
set fp(utilization)   0.53
set fp(utilization_tolerance) 0.005
set fp(utilization_max)  0.75
set fp(aspect)        1.4
set fp(aspect_tolerance) 0.02
# 8 rows of 0.27 um, and 45 M4 tracks, so the SRAM pins sit on tracks
set fp(height_grid)   2.16
# sites of 0.054 um with equal channels on the 1 nm grid
set fp(width_grid)    0.108
set fp(channel_min)   20.0
set fp(margin)        4.32
set fp(halo)          2.0
set fp(tap_distance)  25
set fp(pin_inset)     2.0
set fp(centre_span)   6.0
set fp(pin_pitch)     4

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set pdn(rail_width)   0.018
set pdn(rail_pitch)   0.54
set pdn(m5_width)     0.408
set pdn(m5_spacing)   0.072
set pdn(m5_pitch)     5.4
set pdn(m5_offset)    0.3
# keeps the SRAM straps off the macro edges, where the M4 bars stop
set pdn(sram_m5_offset) 1.0
set pdn(m6_width)     0.288
set pdn(m6_spacing)   0.096
set pdn(m6_pitch)     5.4
set pdn(m6_offset)    0.513
set pdn(m7_width)     0.544
set pdn(m7_spacing)   0.128
set pdn(m7_pitch)     2.7
set pdn(m7_offset)    1.0
# supply pins at each end of every M7 strap
set pdn(pin_length)   2.0
# IR estimate: SS supply, 4 mW per SRAM, cells at the default activity
set pdn(sram_power_w)   0.004
set pdn(input_activity) 0.2
# V6 cuts 78 nm apart keep the 45 nm spacing that pdngen's default breaks
set pdn(v6_cut_pitch) 0.078

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place(density)        0.62
# ps kept by repair, since legalization takes back a few
set place(setup_margin)   30
set place(slvt_limit_pct) 28
# scan_en tree: a leaf buffer per 10 um tile and at most 32 loads, a trunk
# buffer per 40 um tile and at most 16 leaves
set place(scan_tile)       10.0
set place(scan_leaf_loads) 32
set place(scan_trunk_loads) 16
set place(scan_buffer)     BUFx4_ASAP7_75t_L

# Spare groups: 7 columns over the row below the SRAMs and 2 groups in each
# level's pin channel, so that every row site lies within 20 um in x and y of
# every type. Rows of groups are in um above the core's lower edge.
set spare(band_columns) 7
set spare(band_rows)    {17.78 55.97}
set spare(channel_rows) {94.15 132.34}
set spare(types) {
    flop0  SDFHx1_ASAP7_75t_L
    inv    INVx2_ASAP7_75t_L
    buf    BUFx2_ASAP7_75t_L
    flop1  SDFHx1_ASAP7_75t_L
    buf4   BUFx4_ASAP7_75t_L
    delay  HB1xp67_ASAP7_75t_L
    nand2  NAND2xp5_ASAP7_75t_L
    nor2   NOR2xp33_ASAP7_75t_L
    xor2   XOR2xp5_ASAP7_75t_L
    xnor2  XNOR2xp5_ASAP7_75t_L
    aoi22  AOI22xp5_ASAP7_75t_L
    oai22  OAI22xp5_ASAP7_75t_L
    and2   AND2x2_ASAP7_75t_L
    or2    OR2x2_ASAP7_75t_L
    nand3  NAND3xp33_ASAP7_75t_L
    nor3   NOR3xp33_ASAP7_75t_L
    tiehi  TIEHIx1_ASAP7_75t_L
    tielo  TIELOx1_ASAP7_75t_L
}
# beside the register file, enough for the change of ECC_LOCATION even
# when its cone is rebuilt from register outputs alone
set spare(rf_types) {
    nand3_1 NAND3xp33_ASAP7_75t_L
    nand3_2 NAND3xp33_ASAP7_75t_L
    nand3_3 NAND3xp33_ASAP7_75t_L
    nand3_4 NAND3xp33_ASAP7_75t_L
    nand3_5 NAND3xp33_ASAP7_75t_L
    nand3_6 NAND3xp33_ASAP7_75t_L
    nand3_7 NAND3xp33_ASAP7_75t_L
    and2_1  AND2x2_ASAP7_75t_L
    and2_2  AND2x2_ASAP7_75t_L
    and2_3  AND2x2_ASAP7_75t_L
    and2_4  AND2x2_ASAP7_75t_L
    nor3_1  NOR3xp33_ASAP7_75t_L
    nor3_2  NOR3xp33_ASAP7_75t_L
    nor3_3  NOR3xp33_ASAP7_75t_L
    nor3_4  NOR3xp33_ASAP7_75t_L
    nor2_1  NOR2xp33_ASAP7_75t_L
    nor2_2  NOR2xp33_ASAP7_75t_L
    nor2_3  NOR2xp33_ASAP7_75t_L
    nor2_4  NOR2xp33_ASAP7_75t_L
    nand2_1 NAND2xp5_ASAP7_75t_L
    nand2_2 NAND2xp5_ASAP7_75t_L
    nand2_3 NAND2xp5_ASAP7_75t_L
    inv_1   INVx2_ASAP7_75t_L
    inv_2   INVx2_ASAP7_75t_L
    inv_3   INVx2_ASAP7_75t_L
    or2_1   OR2x2_ASAP7_75t_L
    aoi22_1 AOI22xp5_ASAP7_75t_L
    oai22_1 OAI22xp5_ASAP7_75t_L
}

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# serpentine bands of 20 rows
set scan(band)        5.4
set scan(port_buffer) BUFx2_ASAP7_75t_L

# ------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------

set cts(root_buffer)      BUFx12_ASAP7_75t_L
set cts(buffers)          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts(cluster_size)     30
set cts(cluster_diameter) 50
# leaf nets whose sinks span more (width plus height, um) get a second driver
set cts(leaf_span)        70.0
# tree buffers that drive registers alone stay within this of their mean (um)
set cts(driver_reach)     20.0
# delay buffers of the tree with at most this many loads and no SRAM
set cts(delay_buffer)       BUFx4_ASAP7_75t_L
set cts(delay_buffer_loads) 4
set cts(setup_margin)     20
set cts(hold_margin)      10
set cts(hold_buffer_pct)  25
# cfg_clk root buffers, and the gap at the exchange registers they may leave
set cts(balance_buffer)    BUFx2_ASAP7_75t_L
set cts(balance_tolerance) 15
set cts(balance_limit)     40
# registers on port paths within 40 ps of the mean, against the 50 ps limit
set cts(port_skew_limit)   40.0
set cts(skew_buffer)       BUFx2_ASAP7_75t_L
# gated groups within 10 ps of the mean, and every leaf's registers within
# 45 ps of the latest one at SS, against 50 ps of register skew
set cts(gate_skew_limit)   10.0
set cts(leaf_window)       45.0
# the leaf window counts from this share of the registers, not the latest one
set cts(leaf_percentile)   0.97

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set route(layer_adjustment) 0.25
# The margins of the repair at global route are set in grt.tcl, so that
# trials of them restage from global route alone.
set route(end_iteration)    64
# half widths in um of the windows rerouted around router markers, a round each
set route(fix_windows)      {1.0 2.0 4.0}
set route(port_buffer)      BUFx4_ASAP7_75t_L

# ------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------

set final(fill_cells) {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
