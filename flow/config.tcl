# Layout settings of vamos_mud, by stage of the flow

# Design and kit
set design vamos_mud
set results $::env(RESULTS_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The technology LEF is the one that sign-off reads, whose via rules the grid's DEF names
set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set macro_lefs [lmap master $macro_masters { string cat $kit/sg13g2_sram/lef/$master.lef }]
# The cells' Liberty is the flow platform's copy, which sign-off reads; the kit's own release
# differs in its tables. The SRAMs' Liberty is the kit's.
set cell_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner slow_1p08V_125C
set libs [concat $cell_lib_dir/sg13g2_stdcell_$corner.lib \
    [lmap master $macro_masters { string cat $kit/sg13g2_sram/lib/${master}_$corner.lib }]]
set sdc constraints/vamos_mud.sdc
set rc_script $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set site CoreSite
set row_height 3.78
set site_width 0.48
set supply_pins {VDD VDD! VDDARRAY!}
set ground_pins {VSS VSS!}

# Floorplan: the outline was derived at RTL freeze from the cells after scan insertion plus the
# macros at this utilization and aspect, and is now fixed as {width height}. The floorplan stops,
# and its check fails, if the rows would give another core or die.
set utilization 0.52
set aspect 1.6
set core_size {2166.72 1360.80}
set die_size {2186.88 1383.48}
# The margin keeps the tracks on the cells' grid: 21 sites in x, 3 rows (27 tracks) in y
set core_margin {10.08 11.34}

# Columns and rows of the macro array. Channel N holds the intake, trellis and traceback, some
# 510,000 um2 at synthesis against 135,000 um2 of estimator in channel S, and sets the shares
# of the height that the macro rows leave
set logic_column_width 150.0
set channel_share {south 0.24 band 0.14 north 0.62}
set macro_rows {
    N1 {west u_sbuf0.u_macro           east u_vram0.u_macro           orient R0}
    N2 {west u_sbuf1.u_macro           east u_vram1.u_macro           orient MX}
    S1 {west g_wram[0].u_wram.u_macro  east g_wram[2].u_wram.u_macro  orient R0}
    S2 {west g_wram[1].u_wram.u_macro  east g_wram[3].u_wram.u_macro  orient MX}
}
set macro_halo 10.0

# Pins: every level places its pins from release 1.0's, written once into this table
set pin_table constraints/vamos_mud_pins.csv

# Pins: the west edge takes the sample stream beside channel N, the east edge the soft
# stream beside channel N, the south edge the clock corner, the test ports and the AHB spine
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_spacing_tracks 4
set clock_corner_pins {clk rst_n}
set west_pins {s_axis_*}
set east_pins {m_axis_*}
set test_pins {scan_en test_mode scan_in* scan_out*}
set ahb_pins {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata*}

# Tracks: the kit's cells sit on a 0.48 um by 0.42 um grid
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Scan
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_cells {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set scan_chains {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 hclk}
set synchronizer_first_stages {*stage1_q*}

# Power grid
set rail_width 0.44
set core_strap_layer Metal5
set core_strap_width 2.2
# Thirteen row pairs, so that every Metal5 strap of either net lies mid-row like the first
set core_strap_pitch 98.28
set pin_strap_layer TopMetal1
set pin_strap_width 5.0
set pin_strap_pitch 75.0
set macro_strap_width 2.2
set macro_strap_pitch 25.2

# Spare cells: groups at fixed sites, placed after the grid and before global placement, so that
# a later change can be made in metal alone. Inputs are tied low within the group and outputs are
# open. Spare flip-flops have their reset tied high, sit in the scan chains and hang on ungated
# clock leaves: below u_cg_trellis one would stop the trellis for good at its first hold.
set spare_tie_fanout 8
set spare_row_width 30.0
set spare_mixes {
    bank    {sg13g2_mux2_1 9 sg13g2_nor2b_1 1 sg13g2_buf_2 2 sg13g2_buf_4 1 sg13g2_inv_1 1 sg13g2_dlygate4sd3_1 1}
    control {sg13g2_or2_1 3 sg13g2_and2_1 1 sg13g2_nor2b_1 3 sg13g2_nor2_1 2 sg13g2_nand2_1 2 sg13g2_a21oi_1 1
             sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_inv_1 2 sg13g2_buf_2 2 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 2
             sg13g2_sdfrbpq_1 1}
    output  {sg13g2_or2_1 3 sg13g2_and2_1 1 sg13g2_nor2b_1 3 sg13g2_nor2_1 2 sg13g2_nand2_1 2 sg13g2_a21oi_1 1
             sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_inv_1 2 sg13g2_buf_2 2 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 2
             sg13g2_sdfrbpq_1 2}
    reserve {sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_and2_1 1 sg13g2_or2_1 1 sg13g2_nor2b_1 1 sg13g2_a21oi_1 1
             sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_inv_1 2 sg13g2_buf_2 1 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1
             sg13g2_sdfrbpq_1 1}
}

# Groups for the decoder stepping's known change (the 12-beat hold): four along the read-pin
# edge of each sample bank, so that every read bit has a free multiplexer within 100 um, and
# groups at the trellis enable logic, the traceback enable and the output buffer. Points are
# die coordinates in microns. Names starting ctl_ and out_ put their flip-flops on the control
# and output branches of the clock tree.
set spare_known_groups {
    bank0_1        bank    230 1212
    bank0_2        bank    360 1212
    bank0_3        bank    665 1212
    bank0_4        bank    795 1212
    bank1_1        bank    230  731
    bank1_2        bank    360  731
    bank1_3        bank    665  731
    bank1_4        bank    795  731
    ctl_enable_1   control 1225  500
    ctl_enable_2   control 1240  385
    ctl_sequencer  control 1330  460
    ctl_traceback  control 1035  625
    out_buffer     output  1495  520
}
set spare_read_distance 100.0

# General reserve on a regular grid over the logic channels; inside the trellis loop's region,
# where the add-compare-select timing is closest, only every other point
set spare_reserve_pitch {160.0 160.0}
set spare_reserve_offset {80.0 80.0}
set spare_trellis_region {880 715 1460 1235}

# Which sets a level gets: revision 2 holds the 12-beat hold in its RTL, so it takes the reserve alone
set spare_sets [expr {[info exists ::env(SPARE_SETS)] ? $::env(SPARE_SETS) : {known reserve}}]

# The registers that take each sample bank's read data stand in a band along its read-pin edge,
# beside the spare multiplexers that the stepping's hold puts between them and the pins; a band's
# depth is given from the edge outwards, beyond the keep-out
set read_register_banks {u_sbuf0.u_macro u_sbuf1.u_macro}
set read_register_band 40.0

# Placement
set place_density 0.60
set thread_count 4

# Timing corners from the clock tree on: slow with maximum RC, fast with minimum RC, as the
# extraction rules' capacitance spread gives them
set analysis_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
# The SRAMs' fast view is characterized at -55 C
set macro_corners {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
set rc_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set modes {func shift}

# Clock tree: a trunk of strong buffers, placed by script, from the southwest corner north along
# the west logic column and east along the band between N2 and S1; each entry names the trunk
# buffer that drives it. Points are die coordinates in microns.
set clock_trunk_cell sg13g2_buf_16
set clock_trunk {
    root     40   40  clk
    column   80  280  root
    corner   80  505  column
    band_1  450  505  corner
    band_2  820  505  band_1
    spine  1160  505  band_2
    band_3 1550  505  spine
    band_4 1950  505  band_3
}
set clock_trunk_layers {Metal4 Metal5}

# Branches: a buffer at the centre of its sinks, fed from a trunk buffer. A sink joins the branch
# that names its unit, else the nearest branch point. Leaves of the trellis control and of the
# output buffer hold 6 sinks, so that a later metal change can hang a spare flip-flop from
# another group on one; all others hold 8. The
# SRAMs' clock pins are scheduled early by the amount given, which their read paths and the
# hold of their inputs (up to 1.1 ns at the slow corner) both want.
set clock_branches {
    column_north   80  950 corner  8 0.0  {}
    channel_nw    500  850 band_1  8 0.0  {}
    channel_sw    350  250 column  8 0.0  {}
    channel_s     800  250 band_2  8 0.0  {}
    spine_south  1160  200 spine   8 0.0  {}
    channel_ne   1700 1000 band_3  8 0.0  {}
    channel_se   1750  250 band_3  8 0.0  {}
    band_east    1950  620 band_4  8 0.0  {}
    control      1160  350 spine   6 0.0  {u_seq.* spare_ctl_*}
    output       1860  620 band_3  6 0.0  {u_soft.* spare_out_*}
    sram_nw       520 1000 band_1  8 0.25 {u_sbuf*.u_macro}
    sram_ne      1780 1000 band_3  8 0.25 {u_vram*.u_macro}
    sram_sw       550  250 column  8 0.25 {g_wram?0?.u_wram.u_macro g_wram?1?.u_wram.u_macro}
    sram_se      1780  250 band_3  8 0.25 {g_wram?2?.u_wram.u_macro g_wram?3?.u_wram.u_macro}
}
# All trellis registers hang below this gate, which takes its clock from the trunk at the spine
set clock_gate_branches {
    trellis u_cg_trellis.u_cell spine 8 0.0
}
set clock_branch_cell sg13g2_buf_16
set clock_leaf_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set clock_max_skew 0.1

# Branches are balanced to the latest one's mean arrival by delay cells ahead of their buffers.
# Each cell's delay is the most that it gave at the slow corner, so that a branch does not
# overshoot and pull the others after it.
set clock_balance_cells {sg13g2_dlygate4sd3_1 0.75 sg13g2_dlygate4sd1_1 0.40 sg13g2_buf_2 0.12}
set clock_balance_tolerance 0.1
set clock_balance_rounds 12

# Repair after the tree: setup aims at a margin, since the flow's timing now reads within about
# 0.03 ns of sign-off's; the SRAMs' inputs need hold margin beyond the cells' own
set setup_margin 0.15
set hold_margin 0.1

# Hold at the SRAM inputs is repaired against this much more clock uncertainty than the SDC's,
# so that sign-off reads at least 0.1 ns there at every corner and mode
set macro_hold_margin 0.1

# Routing
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5
# Capacity kept back by layer for the detailed router: Metal2 holds the cells' pin access
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# The ECO on extracted parasitics aims at a smaller hold margin than the estimates needed
set eco_hold_margin 0.05

# Fill
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Hand-off views: timing models at three corners, parasitics at two
set handoff_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set handoff_spef_corners {slow fast}

# Checks of our own on the final layout, the specification's limits at the slow corner
set final_stage 10_fill
set clock_insertion_limit 2.7
set clock_skew_limit 0.6
set macro_clock_early_limit 0.3
