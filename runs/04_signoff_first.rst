Run 04: first whole sign-off
============================

The sign-off command's whole run on the layout of run 03, with the
configuration's files, feed points, scan entry, crossings and
the unread htrans[0] filled in. It took 50 minutes, 40 of them in DRC.

Feed points
-----------

The chip feeds the block's TopMetal1 straps (north-south, 5 um wide, VSS at
x = 28.83 + 75 k um and VDD at x = 66.33 + 75 k um) from its own TopMetal2
straps. We take these to run east-west at a 100 um pitch, VDD at
y = 100 + 200 k um and VSS at y = 200 + 200 k um, and give their crossings
to sign-off as power.sources: 203 points on VDD, 174 on VSS. At 33.8 mW
(typical corner, the bench's workload) the static drop is 0.66 mV, 0.06% of
the supply, against the specification's 3%.

Result
------

================================ ===============================
Check                            Result
================================ ===============================
placement, grid, macros          pass
routing                          pass, 0 router violations
antenna                          pass
drc (main and extra rules)       pass, 0 markers
lvs                              pass (SRAMs as black boxes)
ir                               pass, 0.06% on VDD
slack                            pass: setup +0.381 ns (func,
                                 slow), hold +0.115 ns (fast)
clocks, electrical               pass: mean latency 2.262 ns,
                                 register skew 0.200 ns, clock
                                 slew 57 ps
crossings, structure, equiv      pass
sdc, exceptions                  fail
rtl                              fail
mutants                          fail
record                           error: no runs/signoff.csv
================================ ===============================

Diagnosis of the failures:

- rtl: 151 registers' next states differ. The RTL of the trellis and the
  AHB reset changed after this layout's synthesis (run 05), so the layout
  is older than the RTL; equivalence with its own synthesis passed.
- sdc: ``input_delay/func: hresetn: [0, 0] ns`` against the AHB ports'
  0 to 5 ns. The SDC of this layout clocked hresetn at the edge as an
  asynchronous reset; the new RTL takes hresetn as an AHB input, and the
  SDC now times it so (run 05).
- exceptions: the two crossing bounds shared one comment, so the second
  bound and the last false path counted as without reason; and eight
  exceptions matched no path on this netlist, the ones on hresetn among
  them. Both were gone on the layout of run 05.
- mutants: 22 of 30 mutants caught (at least 85% needed): a bench item,
  not the layout's.
- record: the first run has no figures to compare with; run 06 records
  them.
