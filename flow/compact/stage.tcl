# Runs one of the block's or the speed grade's stage and check scripts, named by STAGE_SCRIPT,
# with the compact level's settings. The scripts read flow/config.tcl, flow/rev2/config.tcl or
# flow/rev2_156/config.tcl first; once a script has read one of them, the speed grade's settings
# (where not read already) and then the compact level's are read on top, so that the released
# scripts, the speed grade's clock scripts among them, serve unchanged in the level's coordinates.
rename source source_file
set settings_depth 0
proc source {args} {
    incr ::settings_depth
    try {
        uplevel 1 [list source_file {*}$args]
        set file [lindex $args end]
        if {$::settings_depth == 1 && $file in {flow/config.tcl flow/rev2/config.tcl flow/rev2_156/config.tcl}} {
            if {$file ne "flow/rev2_156/config.tcl"} {
                uplevel #0 [list source_file flow/rev2_156/config.tcl]
            }
            uplevel #0 [list source_file flow/compact/config.tcl]
        }
    } finally {
        incr ::settings_depth -1
    }
}

source_file $::env(STAGE_SCRIPT)
