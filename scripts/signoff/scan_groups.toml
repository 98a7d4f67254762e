[rxp_slice]
chain_limit = 400
unscanned = []

# Chains first_chain to first_chain + chains - 1, with the flops under
# instance and clocked from clock, a port or a clock gate instance
[[rxp_slice.group]]
name = "slice"
first_chain = 0
chains = 16
instance = ""
clock = "clk"

[rxp_top]
chain_limit = 400
# Design review DR-7 and the synchronizers' first stages
unscanned = ["u_tap.*", "u_clock_control.*", "u_reset_sync.*", "*.first_stage*"]

# Groups stand in the order of their shift edges, one clk cycle apart.
[[rxp_top.group]]
name = "slice0"
first_chain = 0
chains = 16
instance = "u_slice0"
clock = "u_clock_control.u_gate_slice0.u_gate"

[[rxp_top.group]]
name = "slice1"
first_chain = 16
chains = 16
instance = "u_slice1"
clock = "u_clock_control.u_gate_slice1.u_gate"

[[rxp_top.group]]
name = "slice2"
first_chain = 32
chains = 16
instance = "u_slice2"
clock = "u_clock_control.u_gate_slice2.u_gate"

[[rxp_top.group]]
name = "slice3"
first_chain = 48
chains = 16
instance = "u_slice3"
clock = "u_clock_control.u_gate_slice3.u_gate"

[[rxp_top.group]]
name = "top"
first_chain = 64
chains = 32
instance = ""
clock = "u_clock_control.u_gate_top.u_gate"
