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
set corner slow_1p08V_125C
set libs [concat $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib \
    [lmap master $macro_masters { string cat $kit/sg13g2_sram/lib/${master}_$corner.lib }]]
set sdc constraints/vamos_mud.sdc
set rc_script $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set site CoreSite
set row_height 3.78
set site_width 0.48
set supply_pins {VDD VDD! VDDARRAY!}
set ground_pins {VSS VSS!}

# Floorplan: the outline holds the cells after scan insertion plus the macros at this
# utilization and aspect; core_size, once set, freezes it as {width height}
set utilization 0.52
set aspect 1.6
set core_size {}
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

# Placement
set place_density 0.60
set thread_count 4

# Routing
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5
