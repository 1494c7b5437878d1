# Revision 2's layout shapes, with a line for each clock gate
source flow/picture.tcl

# The base's picture script reads the base's settings, so the gate list comes from revision 2's
# configuration read after it
source flow/rev2/config.tcl

# Clock gates: exactly those of the configuration, each a clock gate cell
set gate_master sg13g2_slgcp_1
set gate_names [dict create]
foreach {branch name from leaf early} $clock_gate_branches {
    dict set gate_names $name $branch
}
set out [open $shapes_file a]
set gates 0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    set master [[$inst getMaster] getName]
    set listed [dict exists $gate_names $name]
    if {$master ne $gate_master && !$listed} continue
    if {$master ne $gate_master} {
        error "picture: $name is a $master, not a clock gate"
    }
    if {!$listed} {
        error "picture: clock gate $name is not in revision 2's configuration"
    }
    puts $out [box_line gate $name [$inst getBBox]]
    incr gates
}
close $out
if {$gates != [dict size $gate_names]} {
    error "picture: $gates of the [dict size $gate_names] clock gates of the configuration in $stage"
}
puts "picture: $gates clock gates"
