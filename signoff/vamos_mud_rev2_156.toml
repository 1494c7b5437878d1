include = "signoff/vamos_mud_rev2_156.limits.toml"
design = "build/vamos_mud_rev2_156/design.json"

# The 156 MHz speed grade: revision 2's RTL unchanged (no patch of its own), a full implementation of its own
[files]
synth = "build/vamos_mud_rev2_156/synth.v"
def = "build/vamos_mud_rev2_156/10_fill.def"
gds = "build/vamos_mud_rev2_156/vamos_mud.gds"

# The outline, the pins and their order are frozen since release 1.0's base. The rest of the
# layout is built again by the same scripts.
[frozen]
start = "build/vamos_mud/10_fill.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade keeps release 1.0's outline and pin placement so that it drops into the same slot of the chip"

# Supply: the chip feeds the block's TopMetal1 straps (north-south, VSS at x = 28.83 + 75 k um,
# VDD at x = 66.33 + 75 k um) from its own TopMetal2 straps, which we take to run east-west at a
# pitch of 100 um, VDD at y = 100 + 200 k um and VSS at y = 200 + 200 k um. The feed points are
# their crossings.
[power]
sources.VDD = [
    ["TopMetal1", 66.33, 100.0], ["TopMetal1", 141.33, 100.0], ["TopMetal1", 216.33, 100.0], ["TopMetal1", 291.33, 100.0], ["TopMetal1", 366.33, 100.0], ["TopMetal1", 441.33, 100.0], ["TopMetal1", 516.33, 100.0], ["TopMetal1", 591.33, 100.0], ["TopMetal1", 666.33, 100.0], ["TopMetal1", 741.33, 100.0], ["TopMetal1", 816.33, 100.0], ["TopMetal1", 891.33, 100.0], ["TopMetal1", 966.33, 100.0], ["TopMetal1", 1041.33, 100.0], ["TopMetal1", 1116.33, 100.0], ["TopMetal1", 1191.33, 100.0], ["TopMetal1", 1266.33, 100.0], ["TopMetal1", 1341.33, 100.0], ["TopMetal1", 1416.33, 100.0], ["TopMetal1", 1491.33, 100.0], ["TopMetal1", 1566.33, 100.0], ["TopMetal1", 1641.33, 100.0], ["TopMetal1", 1716.33, 100.0], ["TopMetal1", 1791.33, 100.0], ["TopMetal1", 1866.33, 100.0], ["TopMetal1", 1941.33, 100.0], ["TopMetal1", 2016.33, 100.0], ["TopMetal1", 2091.33, 100.0], ["TopMetal1", 2166.33, 100.0],
    ["TopMetal1", 66.33, 300.0], ["TopMetal1", 141.33, 300.0], ["TopMetal1", 216.33, 300.0], ["TopMetal1", 291.33, 300.0], ["TopMetal1", 366.33, 300.0], ["TopMetal1", 441.33, 300.0], ["TopMetal1", 516.33, 300.0], ["TopMetal1", 591.33, 300.0], ["TopMetal1", 666.33, 300.0], ["TopMetal1", 741.33, 300.0], ["TopMetal1", 816.33, 300.0], ["TopMetal1", 891.33, 300.0], ["TopMetal1", 966.33, 300.0], ["TopMetal1", 1041.33, 300.0], ["TopMetal1", 1116.33, 300.0], ["TopMetal1", 1191.33, 300.0], ["TopMetal1", 1266.33, 300.0], ["TopMetal1", 1341.33, 300.0], ["TopMetal1", 1416.33, 300.0], ["TopMetal1", 1491.33, 300.0], ["TopMetal1", 1566.33, 300.0], ["TopMetal1", 1641.33, 300.0], ["TopMetal1", 1716.33, 300.0], ["TopMetal1", 1791.33, 300.0], ["TopMetal1", 1866.33, 300.0], ["TopMetal1", 1941.33, 300.0], ["TopMetal1", 2016.33, 300.0], ["TopMetal1", 2091.33, 300.0], ["TopMetal1", 2166.33, 300.0],
    ["TopMetal1", 66.33, 500.0], ["TopMetal1", 141.33, 500.0], ["TopMetal1", 216.33, 500.0], ["TopMetal1", 291.33, 500.0], ["TopMetal1", 366.33, 500.0], ["TopMetal1", 441.33, 500.0], ["TopMetal1", 516.33, 500.0], ["TopMetal1", 591.33, 500.0], ["TopMetal1", 666.33, 500.0], ["TopMetal1", 741.33, 500.0], ["TopMetal1", 816.33, 500.0], ["TopMetal1", 891.33, 500.0], ["TopMetal1", 966.33, 500.0], ["TopMetal1", 1041.33, 500.0], ["TopMetal1", 1116.33, 500.0], ["TopMetal1", 1191.33, 500.0], ["TopMetal1", 1266.33, 500.0], ["TopMetal1", 1341.33, 500.0], ["TopMetal1", 1416.33, 500.0], ["TopMetal1", 1491.33, 500.0], ["TopMetal1", 1566.33, 500.0], ["TopMetal1", 1641.33, 500.0], ["TopMetal1", 1716.33, 500.0], ["TopMetal1", 1791.33, 500.0], ["TopMetal1", 1866.33, 500.0], ["TopMetal1", 1941.33, 500.0], ["TopMetal1", 2016.33, 500.0], ["TopMetal1", 2091.33, 500.0], ["TopMetal1", 2166.33, 500.0],
    ["TopMetal1", 66.33, 700.0], ["TopMetal1", 141.33, 700.0], ["TopMetal1", 216.33, 700.0], ["TopMetal1", 291.33, 700.0], ["TopMetal1", 366.33, 700.0], ["TopMetal1", 441.33, 700.0], ["TopMetal1", 516.33, 700.0], ["TopMetal1", 591.33, 700.0], ["TopMetal1", 666.33, 700.0], ["TopMetal1", 741.33, 700.0], ["TopMetal1", 816.33, 700.0], ["TopMetal1", 891.33, 700.0], ["TopMetal1", 966.33, 700.0], ["TopMetal1", 1041.33, 700.0], ["TopMetal1", 1116.33, 700.0], ["TopMetal1", 1191.33, 700.0], ["TopMetal1", 1266.33, 700.0], ["TopMetal1", 1341.33, 700.0], ["TopMetal1", 1416.33, 700.0], ["TopMetal1", 1491.33, 700.0], ["TopMetal1", 1566.33, 700.0], ["TopMetal1", 1641.33, 700.0], ["TopMetal1", 1716.33, 700.0], ["TopMetal1", 1791.33, 700.0], ["TopMetal1", 1866.33, 700.0], ["TopMetal1", 1941.33, 700.0], ["TopMetal1", 2016.33, 700.0], ["TopMetal1", 2091.33, 700.0], ["TopMetal1", 2166.33, 700.0],
    ["TopMetal1", 66.33, 900.0], ["TopMetal1", 141.33, 900.0], ["TopMetal1", 216.33, 900.0], ["TopMetal1", 291.33, 900.0], ["TopMetal1", 366.33, 900.0], ["TopMetal1", 441.33, 900.0], ["TopMetal1", 516.33, 900.0], ["TopMetal1", 591.33, 900.0], ["TopMetal1", 666.33, 900.0], ["TopMetal1", 741.33, 900.0], ["TopMetal1", 816.33, 900.0], ["TopMetal1", 891.33, 900.0], ["TopMetal1", 966.33, 900.0], ["TopMetal1", 1041.33, 900.0], ["TopMetal1", 1116.33, 900.0], ["TopMetal1", 1191.33, 900.0], ["TopMetal1", 1266.33, 900.0], ["TopMetal1", 1341.33, 900.0], ["TopMetal1", 1416.33, 900.0], ["TopMetal1", 1491.33, 900.0], ["TopMetal1", 1566.33, 900.0], ["TopMetal1", 1641.33, 900.0], ["TopMetal1", 1716.33, 900.0], ["TopMetal1", 1791.33, 900.0], ["TopMetal1", 1866.33, 900.0], ["TopMetal1", 1941.33, 900.0], ["TopMetal1", 2016.33, 900.0], ["TopMetal1", 2091.33, 900.0], ["TopMetal1", 2166.33, 900.0],
    ["TopMetal1", 66.33, 1100.0], ["TopMetal1", 141.33, 1100.0], ["TopMetal1", 216.33, 1100.0], ["TopMetal1", 291.33, 1100.0], ["TopMetal1", 366.33, 1100.0], ["TopMetal1", 441.33, 1100.0], ["TopMetal1", 516.33, 1100.0], ["TopMetal1", 591.33, 1100.0], ["TopMetal1", 666.33, 1100.0], ["TopMetal1", 741.33, 1100.0], ["TopMetal1", 816.33, 1100.0], ["TopMetal1", 891.33, 1100.0], ["TopMetal1", 966.33, 1100.0], ["TopMetal1", 1041.33, 1100.0], ["TopMetal1", 1116.33, 1100.0], ["TopMetal1", 1191.33, 1100.0], ["TopMetal1", 1266.33, 1100.0], ["TopMetal1", 1341.33, 1100.0], ["TopMetal1", 1416.33, 1100.0], ["TopMetal1", 1491.33, 1100.0], ["TopMetal1", 1566.33, 1100.0], ["TopMetal1", 1641.33, 1100.0], ["TopMetal1", 1716.33, 1100.0], ["TopMetal1", 1791.33, 1100.0], ["TopMetal1", 1866.33, 1100.0], ["TopMetal1", 1941.33, 1100.0], ["TopMetal1", 2016.33, 1100.0], ["TopMetal1", 2091.33, 1100.0], ["TopMetal1", 2166.33, 1100.0],
    ["TopMetal1", 66.33, 1300.0], ["TopMetal1", 141.33, 1300.0], ["TopMetal1", 216.33, 1300.0], ["TopMetal1", 291.33, 1300.0], ["TopMetal1", 366.33, 1300.0], ["TopMetal1", 441.33, 1300.0], ["TopMetal1", 516.33, 1300.0], ["TopMetal1", 591.33, 1300.0], ["TopMetal1", 666.33, 1300.0], ["TopMetal1", 741.33, 1300.0], ["TopMetal1", 816.33, 1300.0], ["TopMetal1", 891.33, 1300.0], ["TopMetal1", 966.33, 1300.0], ["TopMetal1", 1041.33, 1300.0], ["TopMetal1", 1116.33, 1300.0], ["TopMetal1", 1191.33, 1300.0], ["TopMetal1", 1266.33, 1300.0], ["TopMetal1", 1341.33, 1300.0], ["TopMetal1", 1416.33, 1300.0], ["TopMetal1", 1491.33, 1300.0], ["TopMetal1", 1566.33, 1300.0], ["TopMetal1", 1641.33, 1300.0], ["TopMetal1", 1716.33, 1300.0], ["TopMetal1", 1791.33, 1300.0], ["TopMetal1", 1866.33, 1300.0], ["TopMetal1", 1941.33, 1300.0], ["TopMetal1", 2016.33, 1300.0], ["TopMetal1", 2091.33, 1300.0], ["TopMetal1", 2166.33, 1300.0]
]
sources.VSS = [
    ["TopMetal1", 28.83, 200.0], ["TopMetal1", 103.83, 200.0], ["TopMetal1", 178.83, 200.0], ["TopMetal1", 253.83, 200.0], ["TopMetal1", 328.83, 200.0], ["TopMetal1", 403.83, 200.0], ["TopMetal1", 478.83, 200.0], ["TopMetal1", 553.83, 200.0], ["TopMetal1", 628.83, 200.0], ["TopMetal1", 703.83, 200.0], ["TopMetal1", 778.83, 200.0], ["TopMetal1", 853.83, 200.0], ["TopMetal1", 928.83, 200.0], ["TopMetal1", 1003.83, 200.0], ["TopMetal1", 1078.83, 200.0], ["TopMetal1", 1153.83, 200.0], ["TopMetal1", 1228.83, 200.0], ["TopMetal1", 1303.83, 200.0], ["TopMetal1", 1378.83, 200.0], ["TopMetal1", 1453.83, 200.0], ["TopMetal1", 1528.83, 200.0], ["TopMetal1", 1603.83, 200.0], ["TopMetal1", 1678.83, 200.0], ["TopMetal1", 1753.83, 200.0], ["TopMetal1", 1828.83, 200.0], ["TopMetal1", 1903.83, 200.0], ["TopMetal1", 1978.83, 200.0], ["TopMetal1", 2053.83, 200.0], ["TopMetal1", 2128.83, 200.0],
    ["TopMetal1", 28.83, 400.0], ["TopMetal1", 103.83, 400.0], ["TopMetal1", 178.83, 400.0], ["TopMetal1", 253.83, 400.0], ["TopMetal1", 328.83, 400.0], ["TopMetal1", 403.83, 400.0], ["TopMetal1", 478.83, 400.0], ["TopMetal1", 553.83, 400.0], ["TopMetal1", 628.83, 400.0], ["TopMetal1", 703.83, 400.0], ["TopMetal1", 778.83, 400.0], ["TopMetal1", 853.83, 400.0], ["TopMetal1", 928.83, 400.0], ["TopMetal1", 1003.83, 400.0], ["TopMetal1", 1078.83, 400.0], ["TopMetal1", 1153.83, 400.0], ["TopMetal1", 1228.83, 400.0], ["TopMetal1", 1303.83, 400.0], ["TopMetal1", 1378.83, 400.0], ["TopMetal1", 1453.83, 400.0], ["TopMetal1", 1528.83, 400.0], ["TopMetal1", 1603.83, 400.0], ["TopMetal1", 1678.83, 400.0], ["TopMetal1", 1753.83, 400.0], ["TopMetal1", 1828.83, 400.0], ["TopMetal1", 1903.83, 400.0], ["TopMetal1", 1978.83, 400.0], ["TopMetal1", 2053.83, 400.0], ["TopMetal1", 2128.83, 400.0],
    ["TopMetal1", 28.83, 600.0], ["TopMetal1", 103.83, 600.0], ["TopMetal1", 178.83, 600.0], ["TopMetal1", 253.83, 600.0], ["TopMetal1", 328.83, 600.0], ["TopMetal1", 403.83, 600.0], ["TopMetal1", 478.83, 600.0], ["TopMetal1", 553.83, 600.0], ["TopMetal1", 628.83, 600.0], ["TopMetal1", 703.83, 600.0], ["TopMetal1", 778.83, 600.0], ["TopMetal1", 853.83, 600.0], ["TopMetal1", 928.83, 600.0], ["TopMetal1", 1003.83, 600.0], ["TopMetal1", 1078.83, 600.0], ["TopMetal1", 1153.83, 600.0], ["TopMetal1", 1228.83, 600.0], ["TopMetal1", 1303.83, 600.0], ["TopMetal1", 1378.83, 600.0], ["TopMetal1", 1453.83, 600.0], ["TopMetal1", 1528.83, 600.0], ["TopMetal1", 1603.83, 600.0], ["TopMetal1", 1678.83, 600.0], ["TopMetal1", 1753.83, 600.0], ["TopMetal1", 1828.83, 600.0], ["TopMetal1", 1903.83, 600.0], ["TopMetal1", 1978.83, 600.0], ["TopMetal1", 2053.83, 600.0], ["TopMetal1", 2128.83, 600.0],
    ["TopMetal1", 28.83, 800.0], ["TopMetal1", 103.83, 800.0], ["TopMetal1", 178.83, 800.0], ["TopMetal1", 253.83, 800.0], ["TopMetal1", 328.83, 800.0], ["TopMetal1", 403.83, 800.0], ["TopMetal1", 478.83, 800.0], ["TopMetal1", 553.83, 800.0], ["TopMetal1", 628.83, 800.0], ["TopMetal1", 703.83, 800.0], ["TopMetal1", 778.83, 800.0], ["TopMetal1", 853.83, 800.0], ["TopMetal1", 928.83, 800.0], ["TopMetal1", 1003.83, 800.0], ["TopMetal1", 1078.83, 800.0], ["TopMetal1", 1153.83, 800.0], ["TopMetal1", 1228.83, 800.0], ["TopMetal1", 1303.83, 800.0], ["TopMetal1", 1378.83, 800.0], ["TopMetal1", 1453.83, 800.0], ["TopMetal1", 1528.83, 800.0], ["TopMetal1", 1603.83, 800.0], ["TopMetal1", 1678.83, 800.0], ["TopMetal1", 1753.83, 800.0], ["TopMetal1", 1828.83, 800.0], ["TopMetal1", 1903.83, 800.0], ["TopMetal1", 1978.83, 800.0], ["TopMetal1", 2053.83, 800.0], ["TopMetal1", 2128.83, 800.0],
    ["TopMetal1", 28.83, 1000.0], ["TopMetal1", 103.83, 1000.0], ["TopMetal1", 178.83, 1000.0], ["TopMetal1", 253.83, 1000.0], ["TopMetal1", 328.83, 1000.0], ["TopMetal1", 403.83, 1000.0], ["TopMetal1", 478.83, 1000.0], ["TopMetal1", 553.83, 1000.0], ["TopMetal1", 628.83, 1000.0], ["TopMetal1", 703.83, 1000.0], ["TopMetal1", 778.83, 1000.0], ["TopMetal1", 853.83, 1000.0], ["TopMetal1", 928.83, 1000.0], ["TopMetal1", 1003.83, 1000.0], ["TopMetal1", 1078.83, 1000.0], ["TopMetal1", 1153.83, 1000.0], ["TopMetal1", 1228.83, 1000.0], ["TopMetal1", 1303.83, 1000.0], ["TopMetal1", 1378.83, 1000.0], ["TopMetal1", 1453.83, 1000.0], ["TopMetal1", 1528.83, 1000.0], ["TopMetal1", 1603.83, 1000.0], ["TopMetal1", 1678.83, 1000.0], ["TopMetal1", 1753.83, 1000.0], ["TopMetal1", 1828.83, 1000.0], ["TopMetal1", 1903.83, 1000.0], ["TopMetal1", 1978.83, 1000.0], ["TopMetal1", 2053.83, 1000.0], ["TopMetal1", 2128.83, 1000.0],
    ["TopMetal1", 28.83, 1200.0], ["TopMetal1", 103.83, 1200.0], ["TopMetal1", 178.83, 1200.0], ["TopMetal1", 253.83, 1200.0], ["TopMetal1", 328.83, 1200.0], ["TopMetal1", 403.83, 1200.0], ["TopMetal1", 478.83, 1200.0], ["TopMetal1", 553.83, 1200.0], ["TopMetal1", 628.83, 1200.0], ["TopMetal1", 703.83, 1200.0], ["TopMetal1", 778.83, 1200.0], ["TopMetal1", 853.83, 1200.0], ["TopMetal1", 928.83, 1200.0], ["TopMetal1", 1003.83, 1200.0], ["TopMetal1", 1078.83, 1200.0], ["TopMetal1", 1153.83, 1200.0], ["TopMetal1", 1228.83, 1200.0], ["TopMetal1", 1303.83, 1200.0], ["TopMetal1", 1378.83, 1200.0], ["TopMetal1", 1453.83, 1200.0], ["TopMetal1", 1528.83, 1200.0], ["TopMetal1", 1603.83, 1200.0], ["TopMetal1", 1678.83, 1200.0], ["TopMetal1", 1753.83, 1200.0], ["TopMetal1", 1828.83, 1200.0], ["TopMetal1", 1903.83, 1200.0], ["TopMetal1", 1978.83, 1200.0], ["TopMetal1", 2053.83, 1200.0], ["TopMetal1", 2128.83, 1200.0]
]

# Scan: muxed-D flip-flops and their chains come in after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in muxed-D flip-flops after the floorplan and stitches eight chains by location after the first placement"

# BURSTS up to bit 15, about 150 s
[[extra_bench]]
top = "vamos_mud_tb"
files = ["build/vamos_mud_rev2_156/src/tb/vamos_mud_tb.sv"]
plusargs = ["+test=burst_count"]

# The bench's runs beyond the twelve of the description: the ECO revision's further stall and
# reset runs, the resets with the per-burst choice on, the timing of LAST_OFFSETS, a trellis held
# while the next estimation ends, and the choice at other gains
[[extra_bench]]
top = "vamos_mud_tb"
files = ["build/vamos_mud_rev2_156/src/tb/vamos_mud_tb.sv"]
plusargs = ["+test=gain", "+test=reset_both +seed=1", "+test=reset_both +seed=5", "+test=stalls +seed=2",
            "+test=stalls +seed=3", "+test=choice_reset_core", "+test=choice_reset_fabric",
            "+test=offsets_timing", "+test=held_taps", "+test=choice_gain"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/vamos_mud_rev2_156.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vamos_mud_rev2_156.sdc"]

# Ports that the logic never reads
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the front end tells an access by htrans[1] alone: NONSEQ and SEQ both have it set, IDLE and BUSY do not"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]",
         "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "a sample is 12-bit I in TDATA 11:0 and Q in 27:16, and the other bits are ignored (interface document, Ports)"

# Crossings: the asynchronous reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stage1_q"]
modes = ["func"]
reason = "rst_n is asynchronous (interface document, Resets) and enters clk through the two stages of u_rst_core, on both edges; in shift mode it is a clocked input"

# Crossings: the bridge between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.br_req", "u_regs.br_ack", "u_regs.br_busy", "u_regs.br_alive"]
reason = "the four-phase bridge's request, acknowledge, busy and alive levels, each through a two-stage synchronizer (u_regs.u_sync_req, u_ahb.u_sync_ack, u_sync_busy, u_sync_alive)"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.br_addr", "u_ahb.br_write", "u_ahb.br_wdata"]
reason = "the request bundle is held from before br_req rises until the acknowledge returns; the core acts on it only at a rise of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.br_rdata", "u_regs.br_error"]
reason = "read data and the error flag are held from before br_ack rises until the request falls; the front end takes them only once the synchronized acknowledge is high"
