source flow/config.tcl
source flow/procs.tcl
set_thread_count $thread_count

# Reads a revision's views back as the chip will. HANDOFF_CHECK names the part, abstract for the
# LEF and the timing views, or a mode for the netlist, the parasitics and that mode's SDC.
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set part $::env(HANDOFF_CHECK)

set out [open $work/check_$part.rpt w]
set failures 0
proc verdict {ok text} {
    set line "[expr {$ok ? {PASS} : {FAIL}}] $text"
    puts $line
    puts $::out $line
    if {!$ok} {
        incr ::failures
    }
}

if {$part eq "abstract"} {
    read_lef $tech_lef
    read_lef $handoff/$design.lef
    set master [[ord::get_db] findMaster $design]
    verdict [expr {$master ne "NULL"}] "LEF: macro $design"
    set lef_pins {}
    if {$master ne "NULL"} {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                lappend lef_pins [$mterm getName]
            }
        }
        set lef_pins [lsort $lef_pins]
        verdict [expr {[llength $lef_pins] > 0}] "LEF: [llength $lef_pins] signal pins, [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"
    }

    # Each timing view has the cell, exactly the LEF's pins and the insertion delay of both clocks
    dict for {corner library_corner} $handoff_corners {
        set file $handoff/${design}_$library_corner.lib
        read_liberty $file
        set cell [get_lib_cells -quiet ${design}_$library_corner/$design]
        verdict [llength $cell] "$library_corner: cell $design"
        if {![llength $cell]} continue
        set lib_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]]
        set missing [lmap pin $lef_pins { if {$pin in $lib_pins} continue; set pin }]
        set extra [lmap pin $lib_pins { if {$pin in $lef_pins} continue; set pin }]
        verdict [expr {![llength $missing] && ![llength $extra]}] \
            "$library_corner: [llength $lib_pins] pins; not in the view [lrange $missing 0 4], not in the LEF [lrange $extra 0 4]"
        set in [open $file]
        set text [read $in]
        close $in
        set latencies [regexp -all {timing_type : max_clock_tree_path} $text]
        verdict [expr {$latencies == 2}] "$library_corner: clock tree delay of $latencies clocks (clk and hclk)"
    }
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_libraries $analysis_corners
    read_verilog $handoff/$design.v
    link_design $design

    # Every net of the SPEF is found by its name, and every driver of a loaded wire has parasitics.
    # The reader finds a net of another name by its pins and only warns, where other timers skip it.
    foreach corner [dict keys $analysis_corners] {
        set file $handoff/${design}_$corner.spef
        set in [open $file]
        set nets [regexp -all -line {^\*D_NET } [read $in]]
        close $in
        with_output_to_variable messages { read_spef -corner $corner $file }
        puts -nonewline $messages
        set warnings [regexp -all -line {^\[(WARNING|ERROR) } $messages]
        verdict [expr {$nets > 0 && !$warnings}] "$corner: $nets nets in the SPEF, $warnings warnings in reading it"
    }
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unannotated {}
    foreach line [lrange [split $annotation \n] 1 end] {
        set name [lindex $line 0]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $pin] || ([llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
            lappend unannotated $name
        }
    }
    verdict [expr {![llength $unannotated]}] "drivers of loaded wires without parasitics: [llength $unannotated] [lrange $unannotated 0 4]"

    # The written SDC alone gives the worst slacks that the project's SDC gave on the same layout
    strict_queries
    read_sdc $handoff/${design}_$part.sdc
    set slacks {}
    foreach corner [dict keys $analysis_corners] {
        foreach side {max min} {
            with_output_to_variable report { report_checks -path_delay $side -scenes $corner -format slack_only -digits 4 }
            append slacks "== $corner $side\n[string trim $report]\n"
        }
    }
    set in [open $work/sdc_${part}_slacks.txt]
    set expected [read $in]
    close $in
    puts $out $slacks
    verdict [expr {$slacks eq $expected}] "$part: worst slacks by corner and path group equal those of the project's SDC"
}

close $out
if {$failures} {
    error "check_handoff: $failures checks failed in $part"
}
puts "check_handoff: $part passed"
