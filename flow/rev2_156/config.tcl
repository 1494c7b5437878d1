# Layout settings of the 156 MHz speed grade: revision 2's, with the core clock at 6.410 ns

source flow/rev2/config.tcl

set sdc constraints/vamos_mud_rev2_156.sdc
