Runs
====

One line per run that decided something. Slack is setup at the slow corner
in the functional mode unless the record says otherwise; hold is the worst
over corners and modes. From run 03 on, slack is on extracted parasitics
(runs 04 and 05 as sign-off read it), overflow is global route's past the
real capacity, DRC counts the router's markers (run 04: the kit's deck too)
and area is that of the standard cells.

=== =========================== ============ ========== ========= ======= ========== ===== =================== ===========
Run Record                      Stage        WNS (ns)   TNS (ns)  Hold    Overflow   DRC   Area (um2, cells)   Commit
=== =========================== ============ ========== ========= ======= ========== ===== =================== ===========
01  01_trial_placement.rst      placement    +0.54      0         n/a     3 edges    n/a   714,536             before 4b14485
02  02_clock_tree.rst           clock tree   +0.38      0         +0.10   n/a        n/a   851,573             on d0f250b
03  03_first_route.rst          GDS          +0.38      0         +0.10   0          0     862,136             on d0f250b
04  04_signoff_first.rst        sign-off     +0.381     0         +0.115  0          0     862,136, 63,476     on d0f250b
05  05_rtl_update.rst           GDS          +0.205     0         +0.116  0          0     859,766, 63,278     on a97ade9
06  06_signoff_final.rst        sign-off     +0.396     0         +0.046  0          0     859,953, 63,558     on 1b6a235
07  07_flow_correlation.rst     sign-off     +0.165     0         +0.118  0          0     857,400, 63,087     on 70a863d
08  08_eco_revision.rst         ECO          +0.424     0         +0.114  0          n/a   ECO: 82 cells       on ec089fc
09  09_release.rst              sign-off     +0.165     0         +0.118  0          0     857,400, 63,087     a29c492
    (ECO revision)              sign-off     +0.150     0         +0.118  0          0     858,772, 63,174     a29c492
10  10_revision2.rst            sign-off     +0.156     0         +0.096  0          0     61,134 at synth.    2f13d4b
11  11_revision2_signoff.rst    sign-off     +0.156     0         +0.096  0          0     961,812, 69,652     0cf5110
12  12_release_1_1.rst          sign-off     +0.165     0         +0.118  0          0     857,400, 63,087     46691da
    (ECO revision)              sign-off     +0.150     0         +0.118  0          0     858,772, 63,174     46691da
    (revision 2)                sign-off     +0.284     0         +0.107  0          0     963,907, 69,503     46691da
13  13_spares.rst               ECO          +0.216     0         +0.111  0          n/a   ECO: 83 spares      dc48d12
14  14_release_1_1_check.rst    sign-off     +0.165     0         +0.118  0          0     857,400, 63,087     eba0357
    (ECO revision)              sign-off     +0.150     0         +0.118  0          0     858,772, 63,174     eba0357
15  15_release_1_2.rst          sign-off     +0.485     0         +0.111  0          0     885,404, 65,208     53a531e
    (ECO revision)              sign-off     +0.216     0         +0.111  0          0     885,404, 65,208     53a531e
    (revision 2)                sign-off     +0.328     0         +0.104  0          0     985,698, 71,715     53a531e
16  16_power_analysis.rst       power        n/a        n/a       n/a     n/a        n/a   40.56 mW (rev. 2)   f629f52
17  17_power_gating.rst         sign-off     +0.302     0         +0.108  0          0     951,517, 66,791     on ac565c7
18  18_release_1_3.rst          sign-off     +0.485     0         +0.111  0          0     885,404, 65,208     4c548ec
    (ECO revision)              sign-off     +0.216     0         +0.111  0          0     885,404, 65,208     4c548ec
    (revision 2)                sign-off     +0.302     0         +0.108  0          0     951,517, 66,791     4c548ec
19  19_speed_grade_analysis.rst sign-off     -0.282     -4.52     n/a     n/a        n/a   951,517, 66,791     on d9ff206
20  20_speed_grade_layout.rst   sign-off     +0.206     0         +0.104  0          0     969,058, 68,613     on 4cd71be
21  21_release_1_4.rst          sign-off     +0.206     0         +0.104  0          0     969,058, 68,613     46049fa
    (revision 2)                sign-off     +0.302     0         +0.108  0          0     951,517, 66,791     46049fa
    (base)                      sign-off     +0.485     0         +0.111  0          0     885,404, 65,208     46049fa
    (ECO revision)              sign-off     +0.216     0         +0.111  0          0     885,404, 65,208     46049fa
22  22_compact_floorplan.rst    sign-off     +0.099     0         +0.103  0          0     952,034, 67,507     on 7234861
23  23_release_1_5.rst          sign-off     +0.099     0         +0.103  0          0     952,034, 67,507     883077e
    (speed grade)               sign-off     +0.206     0         +0.104  0          0     969,058, 68,613     883077e
    (revision 2)                sign-off     +0.302     0         +0.108  0          0     951,517, 66,791     883077e
    (base)                      sign-off     +0.485     0         +0.111  0          0     885,404, 65,208     883077e
    (ECO revision)              sign-off     +0.216     0         +0.111  0          0     885,404, 65,208     883077e
24  24_release_1_6.rst          sign-off     +0.425     0         +0.097  0          0     883,177, 65,119     4dfb9a0
    (ECO revision)              sign-off     +0.093     0         +0.097  0          0     883,177, 65,119     4dfb9a0
    (revision 2)                sign-off     +0.206     0         +0.117  0          0     952,957, 66,970     4dfb9a0
    (speed grade)               sign-off     +0.132     0         +0.106  0          0     966,707, 68,391     4dfb9a0
    (compact level)             sign-off     +0.149     0         +0.072  0          0     957,932, 67,909     4dfb9a0
=== =========================== ============ ========== ========= ======= ========== ===== =================== ===========
