# Bad copies of the placed or final database for the spare checks' own test
source flow/config.tcl
source flow/procs.tcl

set mutation $::env(SPARE_MUTATION)
set targets $::env(SPARE_CELLS)
set stage [expr {$mutation eq "clock" ? $final_stage : "placed"}]
read_db $results/$stage.odb
set block [ord::get_db_block]

proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "test_spares: no instance $name"
    }
    return $inst
}

switch $mutation {
    groups {
        # The first moves 40 rows south, so that it stays on a row of its own orientation and on
        # the site grid and only its distance from the group's point is wrong; the second loses
        # its fixed status
        lassign $targets moved loose
        set inst [instance $moved]
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setLocation [$box xMin] [expr {[$box yMin] - 40 * [dbu $row_height]}]
        $inst setPlacementStatus FIRM
        [instance $loose] setPlacementStatus PLACED
    }
    ties {
        # An input on a read bit of the sample bank, as a careless change would wire it. The
        # spare and its tie net are dont_touch, which stops the change until it is lifted.
        lassign [split $targets /] name pin
        set inst [instance $name]
        set iterm [$inst findITerm $pin]
        set tie_net [$iterm getNet]
        $inst setDoNotTouch 0
        $tie_net setDoNotTouch 0
        $iterm disconnect
        $iterm connect [[[macro_named u_sbuf1.u_macro] findITerm B_DOUT\[5\]] getNet]
        $inst setDoNotTouch 1
        $tie_net setDoNotTouch 1
    }
    used {
        # Every multiplexer of the group drives a net, so none of them is free
        set used 0
        foreach inst [$block getInsts] {
            if {![string match spare_${targets}_mux2_1_* [$inst getName]]} continue
            $inst setDoNotTouch 0
            [$inst findITerm X] connect [odb::dbNet_create $block [$inst getName]_used]
            $inst setDoNotTouch 1
            incr used
        }
        if {!$used} {
            error "test_spares: no multiplexer in group $targets"
        }
    }
    clock {
        # The routes stay as they were, so extraction of this copy stops on two open nets
        set net [[[instance u_cg_trellis.u_cell] getFirstOutput] getNet]
        set iterm [[instance $targets] findITerm CLK]
        $iterm disconnect
        $iterm connect $net
    }
    default {
        error "test_spares: unknown mutation $mutation"
    }
}
puts "test_spares: $mutation on $targets"
write_db $results/$stage.odb
