# Cell count and area from a flat cell report, with and without buffers and macros

$3 == "cells" { cells = $1; area = $2 }
$3 ~ /^RM_IHPSG13_/ { macros += $1; macro_area += $2 }
$3 ~ /^sg13g2_.*df/ { flops += $1; flop_area += $2 }
$3 ~ /^sg13g2_(buf|dlygate)/ { buffers += $1; buffer_area += $2 }

END {
    if (cells == "") {
        print "cell_summary: no total line in the report" > "/dev/stderr"
        exit 1
    }
    printf "cells                       %8d\n", cells
    printf "standard cells              %8d\n", cells - macros
    printf "standard cells, no buffers  %8d\n", cells - macros - buffers
    printf "flip-flops                  %8d\n", flops
    printf "macros                      %8d\n", macros
    printf "standard cell area um2      %10.0f\n", area - macro_area
    printf "  without buffers um2       %10.0f\n", area - macro_area - buffer_area
    printf "macro area um2              %10.0f\n", macro_area
}
