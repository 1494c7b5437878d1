# VAMOS joint detector, revision 2: the block's limits and its power

include = "signoff/vamos_mud.limits.toml"

# Power on the testbench's workload, typical corner

[[goal]]
figure = "power_mw"
max = 30.0
