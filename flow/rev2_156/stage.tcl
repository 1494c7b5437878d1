# Runs one of the block's stage scripts, named by STAGE_SCRIPT, with the speed grade's settings.
# The block's scripts read flow/config.tcl or flow/rev2/config.tcl first; once a stage has read
# either, our own settings are read on top, so the released scripts serve unchanged.
rename source source_file
set settings_depth 0
proc source {args} {
    incr ::settings_depth
    try {
        uplevel 1 [list source_file {*}$args]
        if {$::settings_depth == 1 && [lindex $args end] in {flow/config.tcl flow/rev2/config.tcl}} {
            uplevel #0 [list source_file flow/rev2_156/config.tcl]
        }
    } finally {
        incr ::settings_depth -1
    }
}

source_file $::env(STAGE_SCRIPT)
