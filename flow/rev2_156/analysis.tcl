# Setup at the slow corner in func mode, by class of start and end register, with the share of
# each class's worst slack that the clock paths' derate takes. ANALYSIS_SPEF names sign-off's
# parasitics; without it the flow's own extraction is read.
source flow/rev2_156/config.tcl
source flow/procs.tcl
set_thread_count $thread_count

set stage [expr {[info exists ::env(ANALYSIS_STAGE)] ? $::env(ANALYSIS_STAGE) : $final_stage}]
set window [expr {[info exists ::env(ANALYSIS_WINDOW)] ? $::env(ANALYSIS_WINDOW) : 0.3}]
foreach lib [corner_libraries [dict get $analysis_corners slow]] {
    read_liberty $lib
}
read_db $results/$stage.odb
set clock_tree_built 1
read_constraints func
if {[info exists ::env(ANALYSIS_SPEF)]} {
    read_spef $::env(ANALYSIS_SPEF)
    set source "sign-off parasitics $::env(ANALYSIS_SPEF)"
} else {
    read_extracted_parasitics analysis_func slow
    set source "flow extraction"
}

proc register_class {pin} {
    set name [get_full_name $pin]
    regsub {/[A-Z_0-9]+$} $name {} name
    regsub -all {\[[0-9]+\]} $name {} name
    regsub -all {_[0-9]+_$} $name {} name
    return $name
}

proc slack_of {from to} {
    set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
    if {![llength $paths]} {
        error "analysis: no path from [get_full_name $from] to [get_full_name $to]"
    }
    get_property [lindex $paths 0] slack
}

# Endpoints within the window, their worst path each
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $window -sort_by_slack]
set failing 0
set total 0.0
set classes [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
        incr failing
        set total [expr {$total + $slack}]
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set key "[register_class $start] -> [register_class $end]"
    if {![dict exists $classes $key]} {
        dict set classes $key [list $slack 0 $start $end]
    }
    dict set classes $key [lreplace [dict get $classes $key] 1 1 [expr {[lindex [dict get $classes $key] 1] + 1}]]
}
puts [format "ANALYSIS %s, stage %s, %s" [file tail $results] $stage $source]
puts [format "ANALYSIS worst %.3f ns, total %.2f ns over %d failing endpoints, %d endpoints under %.2f ns" \
    [get_property [lindex $paths 0] slack] $total $failing [llength $paths] $window]

# Each class's worst path again with the clock paths underated; the difference is the derate's
# share on the launch and capture clocks beyond their common point
set_timing_derate -clock -early 1.0 -cell_delay
set_timing_derate -clock -late 1.0 -cell_delay
set_timing_derate -clock -early 1.0 -net_delay
set_timing_derate -clock -late 1.0 -net_delay
dict for {key entry} $classes {
    lassign $entry slack count start end
    if {$slack > 0.0 && $count < 4 && [dict size $classes] > 40} continue
    set underated [slack_of $start $end]
    puts [format "CLASS %7.3f %6.3f %5d %s (%s to %s)" $slack [expr {$underated - $slack}] $count $key \
        [get_full_name $start] [get_full_name $end]]
}
