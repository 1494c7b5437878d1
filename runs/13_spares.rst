Run 13: spare cells in every level and the ECO as a metal-only change
====================================================================

Working builds in the project's build folder at THREADS=8, from commit
1816bc2 to dc48d12, while the flow for release 1.2 was written. Each build
ran every stage from synthesis, since the new settings stamps made every
earlier result stale. Sign-off ran with ``--only`` on single groups, never
as a whole run; the release run (run 15) gives the signed-off figures.

Why the working base differed in runs 10 and 11
------------------------------------------------

The base that runs 10 and 11 found in the working folder (55,623 cells,
112 of 206 pins elsewhere) was synthesised with the kit's own cell
Liberty. The flow moved to the platform's copy, which sign-off reads,
seven minutes after that synthesis (commit 70b5391), and the Liberty path
was no input of any stamp, so the netlist was never made again. A
synthesis of the same RTL with the kit's Liberty now gives that netlist
byte for byte; at 1, 2, 4, 8 and 15 threads the platform's Liberty gives
run 09's netlist, byte for byte too. Every stage now reads a settings
stamp that holds the thread count, the tool version, the Liberty and LEF
paths and the content of every kit view that it reads, and the layout's
stamp also holds the spare sets. Switching the Liberty back now makes
synthesis run again (55,623 cells) and switching it forward again gives
55,190.

Pins and spares
---------------

The pins come from the committed table of release 1.0's pins, and the
floorplan of every level places them from it. The first base with spares
placed the bank groups at x = 200 to 600 um, and the floorplan check's
distance rule failed::

    FAIL spare-read-distance    64 read bits, worst 269.3 um at u_sbuf0.u_macro/B_DOUT[31] (limit 100)

since the read pins of each bank run to 860 um. With the groups at 230,
360, 665 and 795 um it passes at 76.3 um. Spares: 13 known groups and 90
reserve groups, 1,491 spare cells and 520 tie cells, 24,304 um2; revision
2, 90 reserve groups, 1,260 spare cells and 450 tie cells, 20,575 um2.

The ECO's first trial
---------------------

The patch mapped onto spares, with the hold multiplexers at the read pins
that feed them, missed setup by 0.34 ns at the slow corner (flow timing,
extracted)::

    -0.34 ns  u_sbuf0.u_macro/B_DOUT[1] -> rebuffer15912 -> spare_bank0_1_mux2_1_0
              -> six spare inverters -> u_sbuf0.b_dout[1]$_DFF_P_/D

The base had placed the read registers in the channel, up to 370 um from
the pins, so the spare multiplexer at the pin drove that wire into D with
a 0.68 ns slew, and the repair's inverter pairs, mapped onto the nearest
spare inverters, could not mend it. The plan's picture of the change has
the registers at the pins. The base now places the 48 read registers in a
band of 40 um along each bank's read-pin edge. The next ECO met setup by
+0.216 ns at sign-off's slack check.

Figures of the last build (dc48d12's flow)
------------------------------------------

=========================== ================== ===================
Figure                      Base               ECO revision
=========================== ================== ===================
Setup, slow, func           +0.485 ns          +0.216 ns
Hold, worst                 +0.111 ns          +0.111 ns
Spares put to use                              83 (72 patch, 11 repair)
Base cells changed                             0 (fill unchanged)
Nets rerouted (sign-off)                       268
Layers below Metal1                            9 of 9 equal
Insertion, skew             2.472, 0.561 ns
=========================== ================== ===================

Sign-off's ``--only`` run on the ECO passed frozen (base_layers, ports,
pins, pin_order, outline, clock_tree), structure, crossings, equiv,
antenna, routing, electrical and slack. Its goals check could not judge
figures that a partial run does not measure; eco_cells_disturbed read 0.
That run also read cells_removed 4: the ECO had destroyed the nets of
four tie cells whose loads it took, and the netlist comparison counted
them. The ties now keep their nets.

What was not run here
---------------------

No whole sign-off run, no DRC, LVS, power or IR drop, no gate-level bench;
those are the release run's.
