Integration notes
=================

These notes are for the chip team that places two instances of
``vamos_mud`` (one per receive branch) next to the channel decoder.

Views
-----

``make handoff`` builds every view from a clean checkout into
``build/handoff``. Nothing in that folder is committed.

================== ===============================================================
View               Contents
================== ===============================================================
vamos_mud.gds      the layout, cells and SRAMs merged, with pins on their text layers
vamos_mud.lef      the abstract: outline, pins, obstructions on Metal1 to Metal5
vamos_mud.v        the final netlist, scan chains stitched
vamos_mud_*.lib    timing views at the slow, typical and fast corners, one run each
vamos_mud_*.spef   parasitics at the slow and fast corners
vamos_mud.sdc      the block's constraints, functional and shift modes
================== ===============================================================

Clock
-----

The clk pin sits at the southwest corner of the block, next to the chip's
clock root. The block's tree is built to at most 2.7 ns of insertion delay
and 0.6 ns of skew at the slow corner. Its port budgets count from the
mean clock arrival at the block's registers, so the chip must balance that
mean arrival against the decoder's registers and the other instance. The
timing views carry the measured latency.

Power
-----

The supply pins are the TopMetal1 straps (VDD and VSS). TopMetal2 stays
with the chip, which crosses the TopMetal1 straps and feeds them there.
The block's static drop is held to 3% per rail at the crossings stated in
the sign-off configuration (``power.sources``). The chip's own drop adds to
the block's, so the chip must share the budget between the levels.

Resets and test
---------------

Both resets are asynchronous inputs and must stay low for at least 100 ns
(see the interface document). rst_n is synchronized inside the block on
both edges, and hresetn is released synchronously. In scan shift mode
test_mode is 1, scan_en shifts, both clocks run at 25 MHz and the reset
synchronizers pass the reset ports through.
