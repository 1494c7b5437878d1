# Layout settings of the compact level (vamos_mud_rev2_156_compact): the speed grade's, in the
# next chip's slot of at most 2,500,000 um2. flow/compact/stage.tcl reads this file on top of the
# speed grade's settings in every script of the level, the speed grade's clock scripts included,
# so every coordinate below replaces the speed grade's. Points are die coordinates in microns.

# Outline: 1999.68 x 1247.40 um (2,494,401 um2, aspect 1.60), its core 1979.52 x 1224.72 um on
# the grid (4,124 sites, 324 rows) inside the block's ring margin. The specification's Compact
# level section gives the derivation.
set core_size {1979.52 1224.72}
set die_size {1999.68 1247.40}
set aspect 1.6

# Planned utilization: the cells after the scan swap and the macros in this core, measured at the
# level's first floorplan (0.657). The slot allows no more room: the block's 52% would need the
# present outline. The floorplan check holds the level to 0.66 within -0.02 and +0.10.
set utilization 0.66

# Columns: the west logic column narrows to the clock entry, the trunk's first buffers, the sample
# input flip-flops and, on the south edge, the clock corner and the test ports below it; the
# spine between the macro columns is 369.92 um wide
set logic_column_width 40.32

# Rows: channel N 448.93 um, band 62.66 um (the trunk corridor and the sample and tap buses),
# channel S 198.74 um, from each unit's placed area by region in the speed grade's final layout
set channel_share {south 0.275 band 0.085 north 0.64}

# Pins of the level's own, written once by flow/compact/write_pins.py from release 1.0's table
set pin_table constraints/vamos_mud_rev2_156_compact_pins.csv

# Spares: the reserve keeps its 160 um grid; inside the trellis loop's region of channel N only
# every other point
set spare_trellis_region {761 650 1273 1099}

# Clock trunk: from the southwest corner north along the west column to the band. The corner
# buffer feeds band_1, band_2 and the spine side by side along the band's middle (y 479), and the
# spine feeds the east, so that no branch lies more than six trunk stages deep: the speed grade's
# chain of eight along the band put the latest branch at 2.235 ns and the final mean register
# arrival at 2.312 ns, over the limit (run records, compact floorplan attempts). The two southern
# buffers serve the estimator's gates.
set clock_trunk {
    root        12   40 clk
    column      12  280 root
    corner      12  479 column
    band_1     331  479 corner
    band_2     701  479 corner
    spine     1020  479 corner
    band_3    1363  479 spine
    band_4    1763  479 band_3
    offset     581  245 band_1
    estimator 1042  245 spine
}

# Branches: the speed grade's, their points moved onto the new rows and columns (SRAM branches
# and the loop buffer are placed from their sinks)
set clock_branches {
    column_north   12  853 corner  8 0.0 {}
    channel_nw    381  767 band_1  8 0.0 {}
    channel_sw    231  245 column  8 0.0 {}
    channel_s     681  245 band_2  8 0.0 {}
    spine_south  1008  197 spine   8 0.0 {}
    channel_ne   1513  896 band_3  8 0.0 {}
    channel_se   1563  245 band_3  8 0.0 {}
    band_east    1763  479 band_4  8 0.0 {}
    control      1020  350 loop    8 0.0 {u_seq.* spare_ctl_*}
    output       1600  479 band_3  8 0.0 {u_soft.* spare_out_*}
}

# Placement regions (flow/compact/global_place.tcl): units by instance name, the band split at this
# distance east of the spine's west edge, and the depth of the backward walk from the registers
set compact_region_units {
    trellis_side   {u_acs.* u_bmu.* u_soft.* u_vram0.* u_vram1.* u_sbuf0.* u_sbuf1.* u_intake.*
                    u_cg_select.* u_cg_even.* u_cg_rename.* u_cg_trellis.* u_cg_survivor0.* u_cg_survivor1.*
                    u_seq.* u_cg_bank.*}
    estimator_side {u_est.* g_wram* u_cg_weights* u_regs.* u_ahb.*}
}
set compact_band_split 0.0
set compact_region_depth 12
