# scu_tile sign-off configuration
include = "signoff/scu_tile.limits.toml"
design = "designs/scu_tile.json"

[files]
synth = "build/scu_tile/synth.v"
odb = "build/scu_tile/9_final.odb"
gds = "build/scu_tile/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_tile.shift.sdc"]

# Tile port budgets: 150 ps from an output register to its pin, 450 ps from
# an input pin to its register, and a least input arrival of -55 ps that
# leaves the neighbour's skew and clock variation to the capturing tile's
# hold repair
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [-0.055, 0.55]
output_ns = [0.0, 0.85]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.055, 9.55]
output_ns = [0.0, 9.85]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_east_in*", "scan_east_out*", "scan_west_in*", "scan_west_out*"]
stage = "layout"
reason = "flops become scan flops after synthesis, and the chains through these ports are stitched after placement"

# drop judged at SS, as a share of its 0.63 V
[power]
corner = "SS"
