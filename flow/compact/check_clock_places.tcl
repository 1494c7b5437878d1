# The compact level's check of the clock tree's places: no trunk, loop or branch buffer of the
# tree (clock_trunk_*, clock_branch_*) and no delay cell ahead of one (clock_pad_*) stands inside
# a macro or within its keep-out. CLOCK_PLACES_STAGE names another database for the check's own
# test. Writes clock_places_check.rpt in the results folder.
source flow/rev2_156/config.tcl
source flow/procs.tcl

set stage [expr {[info exists ::env(CLOCK_PLACES_STAGE)] ? $::env(CLOCK_PLACES_STAGE) : $final_stage}]
read_db $results/$stage.odb
set block [ord::get_db_block]

set out [open $results/clock_places_check.rpt w]
set failures 0
proc verdict {ok text} {
    set line "[expr {$ok ? {PASS} : {FAIL}}] $text"
    puts $line
    puts $::out $line
    if {!$ok} {
        incr ::failures
    }
}

set halo [dbu $macro_halo]
set keep_outs {}
foreach inst [macros] {
    set box [$inst getBBox]
    lappend keep_outs [list [plain_name $inst] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
if {[llength $keep_outs] != 8} {
    error "check_clock_places: [llength $keep_outs] macros in $stage, not 8"
}

set counted 0
set inside {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![regexp {^clock_(trunk|branch|pad)_} $name]} continue
    incr counted
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
        lassign $keep_out macro x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            lappend inside [format "%s at (%.2f, %.2f) in %s" $name [um [$box xMin]] [um [$box yMin]] $macro]
        }
    }
}
if {$counted == 0} {
    error "check_clock_places: no trunk or branch buffer in $stage"
}
verdict [expr {![llength $inside]}] [format "clock-places %d trunk, branch and lead cells, %d inside a macro or its %.1f um keep-out%s" \
    $counted [llength $inside] $macro_halo [expr {[llength $inside] ? ": [join $inside {; }]" : ""}]]

close $out
if {$failures} {
    puts "check_clock_places: $failures checks failed"
    exit 1
}
puts "check_clock_places: all checks passed"
