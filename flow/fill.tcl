source flow/config.tcl
source flow/procs.tcl
set_thread_count $thread_count

read_libraries
read_db $results/9_eco.odb

# Plain fill cells only: the kit's decap cells break the Metal1 spacing rule beside wires
filler_placement $filler_cells
connect_supplies
check_supplies
check_placement -verbose

save_stage 10_fill
write_verilog -remove_cells $filler_cells $results/final.v
