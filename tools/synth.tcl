# Synthesis of vamos_mud with gatesyn; tools.mk passes the design through the environment
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Libraries: the first Liberty file sets the units, so the cells come before the macros
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Scan flip-flops come in after the floorplan, so synthesis maps to plain ones. The flip-flop
# with both set and reset has no plain twin and stays allowed.
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Registers stay as written, in their polarity, so that the RTL check can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set rtl_options [list -top $::env(SYNTH_TOP)]
foreach folder $::env(SYNTH_INCLUDES) {
    lappend rtl_options -include $folder
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

# Results
write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_memories > $out_dir/synth_memories.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/synth_paths.rpt
report_self_check > $out_dir/synth_self_check.rpt
