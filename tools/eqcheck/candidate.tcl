# Netlist of a candidate RTL for the revision 2 proofs; prove_rev2.sh passes the design through the environment
set out_dir $::env(PROOF_SYNTH_DIR)
set_thread_count $::env(PROOF_THREADS)

foreach lib $::env(PROOF_LIBS) {
    read_liberty $lib
}
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Every register of the golden stays under its name, also those that nothing reads, so that
# the check can pair them one to one. Without a list the flow's policy applies.
if {$::env(PROOF_LIKE) ne ""} {
    set_register_policy -like $::env(PROOF_LIKE) keep
} else {
    set_register_policy keep
}
set_keep_registers
set_design_rules -same_polarity

set rtl_options [list -top $::env(PROOF_TOP)]
foreach folder $::env(PROOF_INCLUDES) {
    lappend rtl_options -include $folder
}
read_rtl {*}$rtl_options {*}$::env(PROOF_FILES)

# No constraints: the netlist only carries the logic into the check, so it is built for area
synthesize -stages $::env(PROOF_STAGES) -removed $out_dir/removed.txt

write_netlist $out_dir/candidate.v
report_cell_usage -flat > $out_dir/cells.rpt
