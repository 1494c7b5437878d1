Run 03: first layout to GDS
===========================

The RTL of run 01 with the tree of run 02, taken through repair after
the tree, global route, detailed route, antennas, the ECO stage, fill and
GDS, every stage from the database of the one before. Each stage on four
threads took under half a minute; synthesis to GDS took 3 min 19 s.

Repair at both corners and modes
--------------------------------

From the tree on, each stage loads the slow and fast corners and both modes
(func and shift) at once, so that hold is repaired where sign-off judges it.
One trait of the layout tool showed up here: with several modes loaded, its
``check_setup`` lists the input port htrans[0], which drives nothing, as an
unconstrained endpoint, and with one mode it does not. The flow's check now
passes over input ports without loads; sign-off's structure check judges
them as unread inputs, and htrans[0] stands under [[allow]] with its reason.

Global route on the repaired tree read setup 1.2 ns worse than placement had
(m_axis_tvalid, whose output budget leaves 4.2 ns), and one round of repair
on the routes' parasitics met it again::

    after the tree          worst slack max 0.42  min 0.10
    global route, before    worst slack max -1.22 min -0.07
    global route, repaired  worst slack max 0.41  min 0.10

Routing
-------

With capacity kept back by 0.65 on Metal2, 0.5 on Metal3 and 0.15 above,
70 gcell edges exceed the adjusted capacity by 158 tracks in all, and every
one of them still has free tracks, so the real overflow is 0. The busiest
spots are the band's east end, where u_soft's beats pass the N2 SRAM to the
east edge's pins, and the mouth of channel N at the spine. The router ended
with no violation (538 after the first iteration, 52 after the second), and
no net over the antenna ratio once it had put 149 jumpers on 137 nets. The
trunk nets took their rule (double width and spacing) on Metal4 and Metal5,
with 199 um of taper at pins.

ECO on extracted parasitics
---------------------------

The ECO stage extracts with the kit's rules, scales the capacitance by 1.12
for the slow corner and 0.88 for the fast one (the spread that sign-off
uses), and repairs at every corner and mode. It found no setup miss and four
hold ends under its 0.05 ns aim, and added 215 hold buffers in all; the
reroute left 53 router violations after the first pass and none at the end,
and one new antenna violation, which a jumper cured.

================================ ============================
Figure                           Value
================================ ============================
Worst setup, slow, func (clk)    +0.38 ns (extracted)
Worst hold, fast, func (clk)     +0.10 ns
Worst hold, fast, shift          +0.11 ns
Total negative slack             0
Overflow, real                   0
Router violations, antennas      0, 0
Cell area, utilization           1,613,752 um2, 55%
Insertion delay, slow            2.451 ns (limit 2.7)
Skew over all clk sinks, slow    0.460 ns (limit 0.6)
SRAM clock pins early            0.249 ns (limit 0.3)
Leaves                           694, none over its limit
================================ ============================

The clock figures come from ``flow/check_clock_tree.tcl`` on the filled
database with extracted wires: late arrivals at the slow corner, derates
included, over every clk register and SRAM clock pin. With the skew limit
set to 0.05 ns the same script fails with ``FAIL skew 0.460 ns``, which
``make test-checks`` repeats.
