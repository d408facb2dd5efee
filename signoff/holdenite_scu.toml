# Holdenite-SCU top: sign-off settings that follow the implementation
include = "signoff/holdenite_scu.limits.toml"
design = "design.json"

[files]
synth = "build/holdenite_scu/synth.v"
odb = "build/holdenite_scu/final.odb"
gds = "build/holdenite_scu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/holdenite_scu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/holdenite_scu.shift.sdc"]

# The scan ports sit beside the west links and take the links' budget in
# functional mode, where the tile rows' chain outputs still toggle
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# The job counter's port sits beside the result link and takes the links'
# budget in functional mode
[[timing.port]]
name = ["job_count*"]
modes = ["func"]
output_ns = [0.0, 0.4]

# SRAMs: typical-only Liberty and no layout in the kit, so timing through them is an estimate
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# The hardened tile's hand-off views from its routed database, one timing view
# per corner, each written in its own session
[[macro]]
name = "scu_tile"
lef = "build/scu_tile/views/scu_tile.lef"
gds = "build/scu_tile/views/scu_tile.gds"
lib = { slow = "build/scu_tile/views/scu_tile_SS.lib", typical = "build/scu_tile/views/scu_tile_TT.lib", fast = "build/scu_tile/views/scu_tile_FF.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, taken through the two-stage reset synchronizer"

# Bits that the interface specification reserves (Result link: bits 1:0 of
# each record are 0) or that have no row to address (Fill link: row mask bit 3
# with three rows, and the reserved bits 127:76)
[[allow]]
what = "constant_output"
names = ["res_data[0]", "res_data[1]", "res_data[32]", "res_data[33]"]
reason = "reserved bits 1:0 of each result record, always 0"

[[allow]]
what = "unread_input"
names = [
  "fill_data[75]", "fill_data[76]", "fill_data[77]", "fill_data[78]", "fill_data[79]",
  "fill_data[80]", "fill_data[81]", "fill_data[82]", "fill_data[83]", "fill_data[84]",
  "fill_data[85]", "fill_data[86]", "fill_data[87]", "fill_data[88]", "fill_data[89]",
  "fill_data[90]", "fill_data[91]", "fill_data[92]", "fill_data[93]", "fill_data[94]",
  "fill_data[95]", "fill_data[96]", "fill_data[97]", "fill_data[98]", "fill_data[99]",
  "fill_data[100]", "fill_data[101]", "fill_data[102]", "fill_data[103]", "fill_data[104]",
  "fill_data[105]", "fill_data[106]", "fill_data[107]", "fill_data[108]", "fill_data[109]",
  "fill_data[110]", "fill_data[111]", "fill_data[112]", "fill_data[113]", "fill_data[114]",
  "fill_data[115]", "fill_data[116]", "fill_data[117]", "fill_data[118]", "fill_data[119]",
  "fill_data[120]", "fill_data[121]", "fill_data[122]", "fill_data[123]", "fill_data[124]",
  "fill_data[125]", "fill_data[126]", "fill_data[127]"
]
reason = "fill beat row mask bit 3 (no fourth row) and reserved bits 127:76, ignored"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's two chains are stitched by location after placement"

# Written by scripts/bump_points.py: bumps every 50.4 x 50 um on 20 um pads,
# each taken as three points on every M9 strap of its rail under the pad
[power]
# drop judged at SS, as a share of its 0.63 V
corner = "SS"
sources.VDD = [
  ["M9", 5.0, 17.5], ["M9", 5.0, 25.0], ["M9", 5.0, 32.5], ["M9", 11.0, 17.5], ["M9", 11.0, 25.0], ["M9", 11.0, 32.5],
  ["M9", 5.0, 67.5], ["M9", 5.0, 75.0], ["M9", 5.0, 82.5], ["M9", 11.0, 67.5], ["M9", 11.0, 75.0], ["M9", 11.0, 82.5],
  ["M9", 5.0, 117.5], ["M9", 5.0, 125.0], ["M9", 5.0, 132.5], ["M9", 11.0, 117.5], ["M9", 11.0, 125.0], ["M9", 11.0, 132.5],
  ["M9", 5.0, 167.5], ["M9", 5.0, 175.0], ["M9", 5.0, 182.5], ["M9", 11.0, 167.5], ["M9", 11.0, 175.0], ["M9", 11.0, 182.5],
  ["M9", 5.0, 217.5], ["M9", 5.0, 225.0], ["M9", 5.0, 232.5], ["M9", 11.0, 217.5], ["M9", 11.0, 225.0], ["M9", 11.0, 232.5],
  ["M9", 5.0, 267.5], ["M9", 5.0, 275.0], ["M9", 5.0, 282.5], ["M9", 11.0, 267.5], ["M9", 11.0, 275.0], ["M9", 11.0, 282.5],
  ["M9", 5.0, 317.5], ["M9", 5.0, 325.0], ["M9", 5.0, 332.5], ["M9", 11.0, 317.5], ["M9", 11.0, 325.0], ["M9", 11.0, 332.5],
  ["M9", 47.0, 17.5], ["M9", 47.0, 25.0], ["M9", 47.0, 32.5], ["M9", 53.0, 17.5], ["M9", 53.0, 25.0], ["M9", 53.0, 32.5],
  ["M9", 59.0, 17.5], ["M9", 59.0, 25.0], ["M9", 59.0, 32.5], ["M9", 65.0, 17.5], ["M9", 65.0, 25.0], ["M9", 65.0, 32.5],
  ["M9", 47.0, 67.5], ["M9", 47.0, 75.0], ["M9", 47.0, 82.5], ["M9", 53.0, 67.5], ["M9", 53.0, 75.0], ["M9", 53.0, 82.5],
  ["M9", 59.0, 67.5], ["M9", 59.0, 75.0], ["M9", 59.0, 82.5], ["M9", 65.0, 67.5], ["M9", 65.0, 75.0], ["M9", 65.0, 82.5],
  ["M9", 47.0, 117.5], ["M9", 47.0, 125.0], ["M9", 47.0, 132.5], ["M9", 53.0, 117.5], ["M9", 53.0, 125.0], ["M9", 53.0, 132.5],
  ["M9", 59.0, 117.5], ["M9", 59.0, 125.0], ["M9", 59.0, 132.5], ["M9", 65.0, 117.5], ["M9", 65.0, 125.0], ["M9", 65.0, 132.5],
  ["M9", 47.0, 167.5], ["M9", 47.0, 175.0], ["M9", 47.0, 182.5], ["M9", 53.0, 167.5], ["M9", 53.0, 175.0], ["M9", 53.0, 182.5],
  ["M9", 59.0, 167.5], ["M9", 59.0, 175.0], ["M9", 59.0, 182.5], ["M9", 65.0, 167.5], ["M9", 65.0, 175.0], ["M9", 65.0, 182.5],
  ["M9", 47.0, 217.5], ["M9", 47.0, 225.0], ["M9", 47.0, 232.5], ["M9", 53.0, 217.5], ["M9", 53.0, 225.0], ["M9", 53.0, 232.5],
  ["M9", 59.0, 217.5], ["M9", 59.0, 225.0], ["M9", 59.0, 232.5], ["M9", 65.0, 217.5], ["M9", 65.0, 225.0], ["M9", 65.0, 232.5],
  ["M9", 47.0, 267.5], ["M9", 47.0, 275.0], ["M9", 47.0, 282.5], ["M9", 53.0, 267.5], ["M9", 53.0, 275.0], ["M9", 53.0, 282.5],
  ["M9", 59.0, 267.5], ["M9", 59.0, 275.0], ["M9", 59.0, 282.5], ["M9", 65.0, 267.5], ["M9", 65.0, 275.0], ["M9", 65.0, 282.5],
  ["M9", 47.0, 317.5], ["M9", 47.0, 325.0], ["M9", 47.0, 332.5], ["M9", 53.0, 317.5], ["M9", 53.0, 325.0], ["M9", 53.0, 332.5],
  ["M9", 59.0, 317.5], ["M9", 59.0, 325.0], ["M9", 59.0, 332.5], ["M9", 65.0, 317.5], ["M9", 65.0, 325.0], ["M9", 65.0, 332.5],
  ["M9", 101.0, 17.5], ["M9", 101.0, 25.0], ["M9", 101.0, 32.5], ["M9", 107.0, 17.5], ["M9", 107.0, 25.0], ["M9", 107.0, 32.5],
  ["M9", 113.0, 17.5], ["M9", 113.0, 25.0], ["M9", 113.0, 32.5], ["M9", 101.0, 67.5], ["M9", 101.0, 75.0], ["M9", 101.0, 82.5],
  ["M9", 107.0, 67.5], ["M9", 107.0, 75.0], ["M9", 107.0, 82.5], ["M9", 113.0, 67.5], ["M9", 113.0, 75.0], ["M9", 113.0, 82.5],
  ["M9", 101.0, 117.5], ["M9", 101.0, 125.0], ["M9", 101.0, 132.5], ["M9", 107.0, 117.5], ["M9", 107.0, 125.0], ["M9", 107.0, 132.5],
  ["M9", 113.0, 117.5], ["M9", 113.0, 125.0], ["M9", 113.0, 132.5], ["M9", 101.0, 167.5], ["M9", 101.0, 175.0], ["M9", 101.0, 182.5],
  ["M9", 107.0, 167.5], ["M9", 107.0, 175.0], ["M9", 107.0, 182.5], ["M9", 113.0, 167.5], ["M9", 113.0, 175.0], ["M9", 113.0, 182.5],
  ["M9", 101.0, 217.5], ["M9", 101.0, 225.0], ["M9", 101.0, 232.5], ["M9", 107.0, 217.5], ["M9", 107.0, 225.0], ["M9", 107.0, 232.5],
  ["M9", 113.0, 217.5], ["M9", 113.0, 225.0], ["M9", 113.0, 232.5], ["M9", 101.0, 267.5], ["M9", 101.0, 275.0], ["M9", 101.0, 282.5],
  ["M9", 107.0, 267.5], ["M9", 107.0, 275.0], ["M9", 107.0, 282.5], ["M9", 113.0, 267.5], ["M9", 113.0, 275.0], ["M9", 113.0, 282.5],
  ["M9", 101.0, 317.5], ["M9", 101.0, 325.0], ["M9", 101.0, 332.5], ["M9", 107.0, 317.5], ["M9", 107.0, 325.0], ["M9", 107.0, 332.5],
  ["M9", 113.0, 317.5], ["M9", 113.0, 325.0], ["M9", 113.0, 332.5], ["M9", 149.0, 17.5], ["M9", 149.0, 25.0], ["M9", 149.0, 32.5],
  ["M9", 155.0, 17.5], ["M9", 155.0, 25.0], ["M9", 155.0, 32.5], ["M9", 161.0, 17.5], ["M9", 161.0, 25.0], ["M9", 161.0, 32.5],
  ["M9", 149.0, 67.5], ["M9", 149.0, 75.0], ["M9", 149.0, 82.5], ["M9", 155.0, 67.5], ["M9", 155.0, 75.0], ["M9", 155.0, 82.5],
  ["M9", 161.0, 67.5], ["M9", 161.0, 75.0], ["M9", 161.0, 82.5], ["M9", 149.0, 117.5], ["M9", 149.0, 125.0], ["M9", 149.0, 132.5],
  ["M9", 155.0, 117.5], ["M9", 155.0, 125.0], ["M9", 155.0, 132.5], ["M9", 161.0, 117.5], ["M9", 161.0, 125.0], ["M9", 161.0, 132.5],
  ["M9", 149.0, 167.5], ["M9", 149.0, 175.0], ["M9", 149.0, 182.5], ["M9", 155.0, 167.5], ["M9", 155.0, 175.0], ["M9", 155.0, 182.5],
  ["M9", 161.0, 167.5], ["M9", 161.0, 175.0], ["M9", 161.0, 182.5], ["M9", 149.0, 217.5], ["M9", 149.0, 225.0], ["M9", 149.0, 232.5],
  ["M9", 155.0, 217.5], ["M9", 155.0, 225.0], ["M9", 155.0, 232.5], ["M9", 161.0, 217.5], ["M9", 161.0, 225.0], ["M9", 161.0, 232.5],
  ["M9", 149.0, 267.5], ["M9", 149.0, 275.0], ["M9", 149.0, 282.5], ["M9", 155.0, 267.5], ["M9", 155.0, 275.0], ["M9", 155.0, 282.5],
  ["M9", 161.0, 267.5], ["M9", 161.0, 275.0], ["M9", 161.0, 282.5], ["M9", 149.0, 317.5], ["M9", 149.0, 325.0], ["M9", 149.0, 332.5],
  ["M9", 155.0, 317.5], ["M9", 155.0, 325.0], ["M9", 155.0, 332.5], ["M9", 161.0, 317.5], ["M9", 161.0, 325.0], ["M9", 161.0, 332.5],
  ["M9", 197.0, 17.5], ["M9", 197.0, 25.0], ["M9", 197.0, 32.5], ["M9", 203.0, 17.5], ["M9", 203.0, 25.0], ["M9", 203.0, 32.5],
  ["M9", 209.0, 17.5], ["M9", 209.0, 25.0], ["M9", 209.0, 32.5], ["M9", 215.0, 17.5], ["M9", 215.0, 25.0], ["M9", 215.0, 32.5],
  ["M9", 197.0, 67.5], ["M9", 197.0, 75.0], ["M9", 197.0, 82.5], ["M9", 203.0, 67.5], ["M9", 203.0, 75.0], ["M9", 203.0, 82.5],
  ["M9", 209.0, 67.5], ["M9", 209.0, 75.0], ["M9", 209.0, 82.5], ["M9", 215.0, 67.5], ["M9", 215.0, 75.0], ["M9", 215.0, 82.5],
  ["M9", 197.0, 117.5], ["M9", 197.0, 125.0], ["M9", 197.0, 132.5], ["M9", 203.0, 117.5], ["M9", 203.0, 125.0], ["M9", 203.0, 132.5],
  ["M9", 209.0, 117.5], ["M9", 209.0, 125.0], ["M9", 209.0, 132.5], ["M9", 215.0, 117.5], ["M9", 215.0, 125.0], ["M9", 215.0, 132.5],
  ["M9", 197.0, 167.5], ["M9", 197.0, 175.0], ["M9", 197.0, 182.5], ["M9", 203.0, 167.5], ["M9", 203.0, 175.0], ["M9", 203.0, 182.5],
  ["M9", 209.0, 167.5], ["M9", 209.0, 175.0], ["M9", 209.0, 182.5], ["M9", 215.0, 167.5], ["M9", 215.0, 175.0], ["M9", 215.0, 182.5],
  ["M9", 197.0, 217.5], ["M9", 197.0, 225.0], ["M9", 197.0, 232.5], ["M9", 203.0, 217.5], ["M9", 203.0, 225.0], ["M9", 203.0, 232.5],
  ["M9", 209.0, 217.5], ["M9", 209.0, 225.0], ["M9", 209.0, 232.5], ["M9", 215.0, 217.5], ["M9", 215.0, 225.0], ["M9", 215.0, 232.5],
  ["M9", 197.0, 267.5], ["M9", 197.0, 275.0], ["M9", 197.0, 282.5], ["M9", 203.0, 267.5], ["M9", 203.0, 275.0], ["M9", 203.0, 282.5],
  ["M9", 209.0, 267.5], ["M9", 209.0, 275.0], ["M9", 209.0, 282.5], ["M9", 215.0, 267.5], ["M9", 215.0, 275.0], ["M9", 215.0, 282.5],
  ["M9", 197.0, 317.5], ["M9", 197.0, 325.0], ["M9", 197.0, 332.5], ["M9", 203.0, 317.5], ["M9", 203.0, 325.0], ["M9", 203.0, 332.5],
  ["M9", 209.0, 317.5], ["M9", 209.0, 325.0], ["M9", 209.0, 332.5], ["M9", 215.0, 317.5], ["M9", 215.0, 325.0], ["M9", 215.0, 332.5],
  ["M9", 251.0, 17.5], ["M9", 251.0, 25.0], ["M9", 251.0, 32.5], ["M9", 257.0, 17.5], ["M9", 257.0, 25.0], ["M9", 257.0, 32.5],
  ["M9", 263.0, 17.5], ["M9", 263.0, 25.0], ["M9", 263.0, 32.5], ["M9", 251.0, 67.5], ["M9", 251.0, 75.0], ["M9", 251.0, 82.5],
  ["M9", 257.0, 67.5], ["M9", 257.0, 75.0], ["M9", 257.0, 82.5], ["M9", 263.0, 67.5], ["M9", 263.0, 75.0], ["M9", 263.0, 82.5],
  ["M9", 251.0, 117.5], ["M9", 251.0, 125.0], ["M9", 251.0, 132.5], ["M9", 257.0, 117.5], ["M9", 257.0, 125.0], ["M9", 257.0, 132.5],
  ["M9", 263.0, 117.5], ["M9", 263.0, 125.0], ["M9", 263.0, 132.5], ["M9", 251.0, 167.5], ["M9", 251.0, 175.0], ["M9", 251.0, 182.5],
  ["M9", 257.0, 167.5], ["M9", 257.0, 175.0], ["M9", 257.0, 182.5], ["M9", 263.0, 167.5], ["M9", 263.0, 175.0], ["M9", 263.0, 182.5],
  ["M9", 251.0, 217.5], ["M9", 251.0, 225.0], ["M9", 251.0, 232.5], ["M9", 257.0, 217.5], ["M9", 257.0, 225.0], ["M9", 257.0, 232.5],
  ["M9", 263.0, 217.5], ["M9", 263.0, 225.0], ["M9", 263.0, 232.5], ["M9", 251.0, 267.5], ["M9", 251.0, 275.0], ["M9", 251.0, 282.5],
  ["M9", 257.0, 267.5], ["M9", 257.0, 275.0], ["M9", 257.0, 282.5], ["M9", 263.0, 267.5], ["M9", 263.0, 275.0], ["M9", 263.0, 282.5],
  ["M9", 251.0, 317.5], ["M9", 251.0, 325.0], ["M9", 251.0, 332.5], ["M9", 257.0, 317.5], ["M9", 257.0, 325.0], ["M9", 257.0, 332.5],
  ["M9", 263.0, 317.5], ["M9", 263.0, 325.0], ["M9", 263.0, 332.5], ["M9", 299.0, 17.5], ["M9", 299.0, 25.0], ["M9", 299.0, 32.5],
  ["M9", 305.0, 17.5], ["M9", 305.0, 25.0], ["M9", 305.0, 32.5], ["M9", 311.0, 17.5], ["M9", 311.0, 25.0], ["M9", 311.0, 32.5],
  ["M9", 317.0, 17.5], ["M9", 317.0, 25.0], ["M9", 317.0, 32.5], ["M9", 299.0, 67.5], ["M9", 299.0, 75.0], ["M9", 299.0, 82.5],
  ["M9", 305.0, 67.5], ["M9", 305.0, 75.0], ["M9", 305.0, 82.5], ["M9", 311.0, 67.5], ["M9", 311.0, 75.0], ["M9", 311.0, 82.5],
  ["M9", 317.0, 67.5], ["M9", 317.0, 75.0], ["M9", 317.0, 82.5], ["M9", 299.0, 117.5], ["M9", 299.0, 125.0], ["M9", 299.0, 132.5],
  ["M9", 305.0, 117.5], ["M9", 305.0, 125.0], ["M9", 305.0, 132.5], ["M9", 311.0, 117.5], ["M9", 311.0, 125.0], ["M9", 311.0, 132.5],
  ["M9", 317.0, 117.5], ["M9", 317.0, 125.0], ["M9", 317.0, 132.5], ["M9", 299.0, 167.5], ["M9", 299.0, 175.0], ["M9", 299.0, 182.5],
  ["M9", 305.0, 167.5], ["M9", 305.0, 175.0], ["M9", 305.0, 182.5], ["M9", 311.0, 167.5], ["M9", 311.0, 175.0], ["M9", 311.0, 182.5],
  ["M9", 317.0, 167.5], ["M9", 317.0, 175.0], ["M9", 317.0, 182.5], ["M9", 299.0, 217.5], ["M9", 299.0, 225.0], ["M9", 299.0, 232.5],
  ["M9", 305.0, 217.5], ["M9", 305.0, 225.0], ["M9", 305.0, 232.5], ["M9", 311.0, 217.5], ["M9", 311.0, 225.0], ["M9", 311.0, 232.5],
  ["M9", 317.0, 217.5], ["M9", 317.0, 225.0], ["M9", 317.0, 232.5], ["M9", 299.0, 267.5], ["M9", 299.0, 275.0], ["M9", 299.0, 282.5],
  ["M9", 305.0, 267.5], ["M9", 305.0, 275.0], ["M9", 305.0, 282.5], ["M9", 311.0, 267.5], ["M9", 311.0, 275.0], ["M9", 311.0, 282.5],
  ["M9", 317.0, 267.5], ["M9", 317.0, 275.0], ["M9", 317.0, 282.5], ["M9", 299.0, 317.5], ["M9", 299.0, 325.0], ["M9", 299.0, 332.5],
  ["M9", 305.0, 317.5], ["M9", 305.0, 325.0], ["M9", 305.0, 332.5], ["M9", 311.0, 317.5], ["M9", 311.0, 325.0], ["M9", 311.0, 332.5],
  ["M9", 317.0, 317.5], ["M9", 317.0, 325.0], ["M9", 317.0, 332.5], ["M9", 353.0, 17.5], ["M9", 353.0, 25.0], ["M9", 353.0, 32.5],
  ["M9", 359.0, 17.5], ["M9", 359.0, 25.0], ["M9", 359.0, 32.5], ["M9", 365.0, 17.5], ["M9", 365.0, 25.0], ["M9", 365.0, 32.5],
  ["M9", 353.0, 67.5], ["M9", 353.0, 75.0], ["M9", 353.0, 82.5], ["M9", 359.0, 67.5], ["M9", 359.0, 75.0], ["M9", 359.0, 82.5],
  ["M9", 365.0, 67.5], ["M9", 365.0, 75.0], ["M9", 365.0, 82.5], ["M9", 353.0, 117.5], ["M9", 353.0, 125.0], ["M9", 353.0, 132.5],
  ["M9", 359.0, 117.5], ["M9", 359.0, 125.0], ["M9", 359.0, 132.5], ["M9", 365.0, 117.5], ["M9", 365.0, 125.0], ["M9", 365.0, 132.5],
  ["M9", 353.0, 167.5], ["M9", 353.0, 175.0], ["M9", 353.0, 182.5], ["M9", 359.0, 167.5], ["M9", 359.0, 175.0], ["M9", 359.0, 182.5],
  ["M9", 365.0, 167.5], ["M9", 365.0, 175.0], ["M9", 365.0, 182.5], ["M9", 353.0, 217.5], ["M9", 353.0, 225.0], ["M9", 353.0, 232.5],
  ["M9", 359.0, 217.5], ["M9", 359.0, 225.0], ["M9", 359.0, 232.5], ["M9", 365.0, 217.5], ["M9", 365.0, 225.0], ["M9", 365.0, 232.5],
  ["M9", 353.0, 267.5], ["M9", 353.0, 275.0], ["M9", 353.0, 282.5], ["M9", 359.0, 267.5], ["M9", 359.0, 275.0], ["M9", 359.0, 282.5],
  ["M9", 365.0, 267.5], ["M9", 365.0, 275.0], ["M9", 365.0, 282.5], ["M9", 353.0, 317.5], ["M9", 353.0, 325.0], ["M9", 353.0, 332.5],
  ["M9", 359.0, 317.5], ["M9", 359.0, 325.0], ["M9", 359.0, 332.5], ["M9", 365.0, 317.5], ["M9", 365.0, 325.0], ["M9", 365.0, 332.5],
  ["M9", 401.0, 17.5], ["M9", 401.0, 25.0], ["M9", 401.0, 32.5], ["M9", 407.0, 17.5], ["M9", 407.0, 25.0], ["M9", 407.0, 32.5],
  ["M9", 413.0, 17.5], ["M9", 413.0, 25.0], ["M9", 413.0, 32.5], ["M9", 401.0, 67.5], ["M9", 401.0, 75.0], ["M9", 401.0, 82.5],
  ["M9", 407.0, 67.5], ["M9", 407.0, 75.0], ["M9", 407.0, 82.5], ["M9", 413.0, 67.5], ["M9", 413.0, 75.0], ["M9", 413.0, 82.5],
  ["M9", 401.0, 117.5], ["M9", 401.0, 125.0], ["M9", 401.0, 132.5], ["M9", 407.0, 117.5], ["M9", 407.0, 125.0], ["M9", 407.0, 132.5],
  ["M9", 413.0, 117.5], ["M9", 413.0, 125.0], ["M9", 413.0, 132.5], ["M9", 401.0, 167.5], ["M9", 401.0, 175.0], ["M9", 401.0, 182.5],
  ["M9", 407.0, 167.5], ["M9", 407.0, 175.0], ["M9", 407.0, 182.5], ["M9", 413.0, 167.5], ["M9", 413.0, 175.0], ["M9", 413.0, 182.5],
  ["M9", 401.0, 217.5], ["M9", 401.0, 225.0], ["M9", 401.0, 232.5], ["M9", 407.0, 217.5], ["M9", 407.0, 225.0], ["M9", 407.0, 232.5],
  ["M9", 413.0, 217.5], ["M9", 413.0, 225.0], ["M9", 413.0, 232.5], ["M9", 401.0, 267.5], ["M9", 401.0, 275.0], ["M9", 401.0, 282.5],
  ["M9", 407.0, 267.5], ["M9", 407.0, 275.0], ["M9", 407.0, 282.5], ["M9", 413.0, 267.5], ["M9", 413.0, 275.0], ["M9", 413.0, 282.5],
  ["M9", 401.0, 317.5], ["M9", 401.0, 325.0], ["M9", 401.0, 332.5], ["M9", 407.0, 317.5], ["M9", 407.0, 325.0], ["M9", 407.0, 332.5],
  ["M9", 413.0, 317.5], ["M9", 413.0, 325.0], ["M9", 413.0, 332.5], ["M9", 449.0, 17.5], ["M9", 449.0, 25.0], ["M9", 449.0, 32.5],
  ["M9", 455.0, 17.5], ["M9", 455.0, 25.0], ["M9", 455.0, 32.5], ["M9", 461.0, 17.5], ["M9", 461.0, 25.0], ["M9", 461.0, 32.5],
  ["M9", 467.0, 17.5], ["M9", 467.0, 25.0], ["M9", 467.0, 32.5], ["M9", 449.0, 67.5], ["M9", 449.0, 75.0], ["M9", 449.0, 82.5],
  ["M9", 455.0, 67.5], ["M9", 455.0, 75.0], ["M9", 455.0, 82.5], ["M9", 461.0, 67.5], ["M9", 461.0, 75.0], ["M9", 461.0, 82.5],
  ["M9", 467.0, 67.5], ["M9", 467.0, 75.0], ["M9", 467.0, 82.5], ["M9", 449.0, 117.5], ["M9", 449.0, 125.0], ["M9", 449.0, 132.5],
  ["M9", 455.0, 117.5], ["M9", 455.0, 125.0], ["M9", 455.0, 132.5], ["M9", 461.0, 117.5], ["M9", 461.0, 125.0], ["M9", 461.0, 132.5],
  ["M9", 467.0, 117.5], ["M9", 467.0, 125.0], ["M9", 467.0, 132.5], ["M9", 449.0, 167.5], ["M9", 449.0, 175.0], ["M9", 449.0, 182.5],
  ["M9", 455.0, 167.5], ["M9", 455.0, 175.0], ["M9", 455.0, 182.5], ["M9", 461.0, 167.5], ["M9", 461.0, 175.0], ["M9", 461.0, 182.5],
  ["M9", 467.0, 167.5], ["M9", 467.0, 175.0], ["M9", 467.0, 182.5], ["M9", 449.0, 217.5], ["M9", 449.0, 225.0], ["M9", 449.0, 232.5],
  ["M9", 455.0, 217.5], ["M9", 455.0, 225.0], ["M9", 455.0, 232.5], ["M9", 461.0, 217.5], ["M9", 461.0, 225.0], ["M9", 461.0, 232.5],
  ["M9", 467.0, 217.5], ["M9", 467.0, 225.0], ["M9", 467.0, 232.5], ["M9", 449.0, 267.5], ["M9", 449.0, 275.0], ["M9", 449.0, 282.5],
  ["M9", 455.0, 267.5], ["M9", 455.0, 275.0], ["M9", 455.0, 282.5], ["M9", 461.0, 267.5], ["M9", 461.0, 275.0], ["M9", 461.0, 282.5],
  ["M9", 467.0, 267.5], ["M9", 467.0, 275.0], ["M9", 467.0, 282.5], ["M9", 449.0, 317.5], ["M9", 449.0, 325.0], ["M9", 449.0, 332.5],
  ["M9", 455.0, 317.5], ["M9", 455.0, 325.0], ["M9", 455.0, 332.5], ["M9", 461.0, 317.5], ["M9", 461.0, 325.0], ["M9", 461.0, 332.5],
  ["M9", 467.0, 317.5], ["M9", 467.0, 325.0], ["M9", 467.0, 332.5],
]
sources.VSS = [
  ["M9", 20.0, 17.5], ["M9", 20.0, 25.0], ["M9", 20.0, 32.5], ["M9", 26.0, 17.5], ["M9", 26.0, 25.0], ["M9", 26.0, 32.5],
  ["M9", 32.0, 17.5], ["M9", 32.0, 25.0], ["M9", 32.0, 32.5], ["M9", 20.0, 67.5], ["M9", 20.0, 75.0], ["M9", 20.0, 82.5],
  ["M9", 26.0, 67.5], ["M9", 26.0, 75.0], ["M9", 26.0, 82.5], ["M9", 32.0, 67.5], ["M9", 32.0, 75.0], ["M9", 32.0, 82.5],
  ["M9", 20.0, 117.5], ["M9", 20.0, 125.0], ["M9", 20.0, 132.5], ["M9", 26.0, 117.5], ["M9", 26.0, 125.0], ["M9", 26.0, 132.5],
  ["M9", 32.0, 117.5], ["M9", 32.0, 125.0], ["M9", 32.0, 132.5], ["M9", 20.0, 167.5], ["M9", 20.0, 175.0], ["M9", 20.0, 182.5],
  ["M9", 26.0, 167.5], ["M9", 26.0, 175.0], ["M9", 26.0, 182.5], ["M9", 32.0, 167.5], ["M9", 32.0, 175.0], ["M9", 32.0, 182.5],
  ["M9", 20.0, 217.5], ["M9", 20.0, 225.0], ["M9", 20.0, 232.5], ["M9", 26.0, 217.5], ["M9", 26.0, 225.0], ["M9", 26.0, 232.5],
  ["M9", 32.0, 217.5], ["M9", 32.0, 225.0], ["M9", 32.0, 232.5], ["M9", 20.0, 267.5], ["M9", 20.0, 275.0], ["M9", 20.0, 282.5],
  ["M9", 26.0, 267.5], ["M9", 26.0, 275.0], ["M9", 26.0, 282.5], ["M9", 32.0, 267.5], ["M9", 32.0, 275.0], ["M9", 32.0, 282.5],
  ["M9", 20.0, 317.5], ["M9", 20.0, 325.0], ["M9", 20.0, 332.5], ["M9", 26.0, 317.5], ["M9", 26.0, 325.0], ["M9", 26.0, 332.5],
  ["M9", 32.0, 317.5], ["M9", 32.0, 325.0], ["M9", 32.0, 332.5], ["M9", 68.0, 17.5], ["M9", 68.0, 25.0], ["M9", 68.0, 32.5],
  ["M9", 74.0, 17.5], ["M9", 74.0, 25.0], ["M9", 74.0, 32.5], ["M9", 80.0, 17.5], ["M9", 80.0, 25.0], ["M9", 80.0, 32.5],
  ["M9", 86.0, 17.5], ["M9", 86.0, 25.0], ["M9", 86.0, 32.5], ["M9", 68.0, 67.5], ["M9", 68.0, 75.0], ["M9", 68.0, 82.5],
  ["M9", 74.0, 67.5], ["M9", 74.0, 75.0], ["M9", 74.0, 82.5], ["M9", 80.0, 67.5], ["M9", 80.0, 75.0], ["M9", 80.0, 82.5],
  ["M9", 86.0, 67.5], ["M9", 86.0, 75.0], ["M9", 86.0, 82.5], ["M9", 68.0, 117.5], ["M9", 68.0, 125.0], ["M9", 68.0, 132.5],
  ["M9", 74.0, 117.5], ["M9", 74.0, 125.0], ["M9", 74.0, 132.5], ["M9", 80.0, 117.5], ["M9", 80.0, 125.0], ["M9", 80.0, 132.5],
  ["M9", 86.0, 117.5], ["M9", 86.0, 125.0], ["M9", 86.0, 132.5], ["M9", 68.0, 167.5], ["M9", 68.0, 175.0], ["M9", 68.0, 182.5],
  ["M9", 74.0, 167.5], ["M9", 74.0, 175.0], ["M9", 74.0, 182.5], ["M9", 80.0, 167.5], ["M9", 80.0, 175.0], ["M9", 80.0, 182.5],
  ["M9", 86.0, 167.5], ["M9", 86.0, 175.0], ["M9", 86.0, 182.5], ["M9", 68.0, 217.5], ["M9", 68.0, 225.0], ["M9", 68.0, 232.5],
  ["M9", 74.0, 217.5], ["M9", 74.0, 225.0], ["M9", 74.0, 232.5], ["M9", 80.0, 217.5], ["M9", 80.0, 225.0], ["M9", 80.0, 232.5],
  ["M9", 86.0, 217.5], ["M9", 86.0, 225.0], ["M9", 86.0, 232.5], ["M9", 68.0, 267.5], ["M9", 68.0, 275.0], ["M9", 68.0, 282.5],
  ["M9", 74.0, 267.5], ["M9", 74.0, 275.0], ["M9", 74.0, 282.5], ["M9", 80.0, 267.5], ["M9", 80.0, 275.0], ["M9", 80.0, 282.5],
  ["M9", 86.0, 267.5], ["M9", 86.0, 275.0], ["M9", 86.0, 282.5], ["M9", 68.0, 317.5], ["M9", 68.0, 325.0], ["M9", 68.0, 332.5],
  ["M9", 74.0, 317.5], ["M9", 74.0, 325.0], ["M9", 74.0, 332.5], ["M9", 80.0, 317.5], ["M9", 80.0, 325.0], ["M9", 80.0, 332.5],
  ["M9", 86.0, 317.5], ["M9", 86.0, 325.0], ["M9", 86.0, 332.5], ["M9", 122.0, 17.5], ["M9", 122.0, 25.0], ["M9", 122.0, 32.5],
  ["M9", 128.0, 17.5], ["M9", 128.0, 25.0], ["M9", 128.0, 32.5], ["M9", 134.0, 17.5], ["M9", 134.0, 25.0], ["M9", 134.0, 32.5],
  ["M9", 122.0, 67.5], ["M9", 122.0, 75.0], ["M9", 122.0, 82.5], ["M9", 128.0, 67.5], ["M9", 128.0, 75.0], ["M9", 128.0, 82.5],
  ["M9", 134.0, 67.5], ["M9", 134.0, 75.0], ["M9", 134.0, 82.5], ["M9", 122.0, 117.5], ["M9", 122.0, 125.0], ["M9", 122.0, 132.5],
  ["M9", 128.0, 117.5], ["M9", 128.0, 125.0], ["M9", 128.0, 132.5], ["M9", 134.0, 117.5], ["M9", 134.0, 125.0], ["M9", 134.0, 132.5],
  ["M9", 122.0, 167.5], ["M9", 122.0, 175.0], ["M9", 122.0, 182.5], ["M9", 128.0, 167.5], ["M9", 128.0, 175.0], ["M9", 128.0, 182.5],
  ["M9", 134.0, 167.5], ["M9", 134.0, 175.0], ["M9", 134.0, 182.5], ["M9", 122.0, 217.5], ["M9", 122.0, 225.0], ["M9", 122.0, 232.5],
  ["M9", 128.0, 217.5], ["M9", 128.0, 225.0], ["M9", 128.0, 232.5], ["M9", 134.0, 217.5], ["M9", 134.0, 225.0], ["M9", 134.0, 232.5],
  ["M9", 122.0, 267.5], ["M9", 122.0, 275.0], ["M9", 122.0, 282.5], ["M9", 128.0, 267.5], ["M9", 128.0, 275.0], ["M9", 128.0, 282.5],
  ["M9", 134.0, 267.5], ["M9", 134.0, 275.0], ["M9", 134.0, 282.5], ["M9", 122.0, 317.5], ["M9", 122.0, 325.0], ["M9", 122.0, 332.5],
  ["M9", 128.0, 317.5], ["M9", 128.0, 325.0], ["M9", 128.0, 332.5], ["M9", 134.0, 317.5], ["M9", 134.0, 325.0], ["M9", 134.0, 332.5],
  ["M9", 170.0, 17.5], ["M9", 170.0, 25.0], ["M9", 170.0, 32.5], ["M9", 176.0, 17.5], ["M9", 176.0, 25.0], ["M9", 176.0, 32.5],
  ["M9", 182.0, 17.5], ["M9", 182.0, 25.0], ["M9", 182.0, 32.5], ["M9", 188.0, 17.5], ["M9", 188.0, 25.0], ["M9", 188.0, 32.5],
  ["M9", 170.0, 67.5], ["M9", 170.0, 75.0], ["M9", 170.0, 82.5], ["M9", 176.0, 67.5], ["M9", 176.0, 75.0], ["M9", 176.0, 82.5],
  ["M9", 182.0, 67.5], ["M9", 182.0, 75.0], ["M9", 182.0, 82.5], ["M9", 188.0, 67.5], ["M9", 188.0, 75.0], ["M9", 188.0, 82.5],
  ["M9", 170.0, 117.5], ["M9", 170.0, 125.0], ["M9", 170.0, 132.5], ["M9", 176.0, 117.5], ["M9", 176.0, 125.0], ["M9", 176.0, 132.5],
  ["M9", 182.0, 117.5], ["M9", 182.0, 125.0], ["M9", 182.0, 132.5], ["M9", 188.0, 117.5], ["M9", 188.0, 125.0], ["M9", 188.0, 132.5],
  ["M9", 170.0, 167.5], ["M9", 170.0, 175.0], ["M9", 170.0, 182.5], ["M9", 176.0, 167.5], ["M9", 176.0, 175.0], ["M9", 176.0, 182.5],
  ["M9", 182.0, 167.5], ["M9", 182.0, 175.0], ["M9", 182.0, 182.5], ["M9", 188.0, 167.5], ["M9", 188.0, 175.0], ["M9", 188.0, 182.5],
  ["M9", 170.0, 217.5], ["M9", 170.0, 225.0], ["M9", 170.0, 232.5], ["M9", 176.0, 217.5], ["M9", 176.0, 225.0], ["M9", 176.0, 232.5],
  ["M9", 182.0, 217.5], ["M9", 182.0, 225.0], ["M9", 182.0, 232.5], ["M9", 188.0, 217.5], ["M9", 188.0, 225.0], ["M9", 188.0, 232.5],
  ["M9", 170.0, 267.5], ["M9", 170.0, 275.0], ["M9", 170.0, 282.5], ["M9", 176.0, 267.5], ["M9", 176.0, 275.0], ["M9", 176.0, 282.5],
  ["M9", 182.0, 267.5], ["M9", 182.0, 275.0], ["M9", 182.0, 282.5], ["M9", 188.0, 267.5], ["M9", 188.0, 275.0], ["M9", 188.0, 282.5],
  ["M9", 170.0, 317.5], ["M9", 170.0, 325.0], ["M9", 170.0, 332.5], ["M9", 176.0, 317.5], ["M9", 176.0, 325.0], ["M9", 176.0, 332.5],
  ["M9", 182.0, 317.5], ["M9", 182.0, 325.0], ["M9", 182.0, 332.5], ["M9", 188.0, 317.5], ["M9", 188.0, 325.0], ["M9", 188.0, 332.5],
  ["M9", 224.0, 17.5], ["M9", 224.0, 25.0], ["M9", 224.0, 32.5], ["M9", 230.0, 17.5], ["M9", 230.0, 25.0], ["M9", 230.0, 32.5],
  ["M9", 236.0, 17.5], ["M9", 236.0, 25.0], ["M9", 236.0, 32.5], ["M9", 224.0, 67.5], ["M9", 224.0, 75.0], ["M9", 224.0, 82.5],
  ["M9", 230.0, 67.5], ["M9", 230.0, 75.0], ["M9", 230.0, 82.5], ["M9", 236.0, 67.5], ["M9", 236.0, 75.0], ["M9", 236.0, 82.5],
  ["M9", 224.0, 117.5], ["M9", 224.0, 125.0], ["M9", 224.0, 132.5], ["M9", 230.0, 117.5], ["M9", 230.0, 125.0], ["M9", 230.0, 132.5],
  ["M9", 236.0, 117.5], ["M9", 236.0, 125.0], ["M9", 236.0, 132.5], ["M9", 224.0, 167.5], ["M9", 224.0, 175.0], ["M9", 224.0, 182.5],
  ["M9", 230.0, 167.5], ["M9", 230.0, 175.0], ["M9", 230.0, 182.5], ["M9", 236.0, 167.5], ["M9", 236.0, 175.0], ["M9", 236.0, 182.5],
  ["M9", 224.0, 217.5], ["M9", 224.0, 225.0], ["M9", 224.0, 232.5], ["M9", 230.0, 217.5], ["M9", 230.0, 225.0], ["M9", 230.0, 232.5],
  ["M9", 236.0, 217.5], ["M9", 236.0, 225.0], ["M9", 236.0, 232.5], ["M9", 224.0, 267.5], ["M9", 224.0, 275.0], ["M9", 224.0, 282.5],
  ["M9", 230.0, 267.5], ["M9", 230.0, 275.0], ["M9", 230.0, 282.5], ["M9", 236.0, 267.5], ["M9", 236.0, 275.0], ["M9", 236.0, 282.5],
  ["M9", 224.0, 317.5], ["M9", 224.0, 325.0], ["M9", 224.0, 332.5], ["M9", 230.0, 317.5], ["M9", 230.0, 325.0], ["M9", 230.0, 332.5],
  ["M9", 236.0, 317.5], ["M9", 236.0, 325.0], ["M9", 236.0, 332.5], ["M9", 272.0, 17.5], ["M9", 272.0, 25.0], ["M9", 272.0, 32.5],
  ["M9", 278.0, 17.5], ["M9", 278.0, 25.0], ["M9", 278.0, 32.5], ["M9", 284.0, 17.5], ["M9", 284.0, 25.0], ["M9", 284.0, 32.5],
  ["M9", 272.0, 67.5], ["M9", 272.0, 75.0], ["M9", 272.0, 82.5], ["M9", 278.0, 67.5], ["M9", 278.0, 75.0], ["M9", 278.0, 82.5],
  ["M9", 284.0, 67.5], ["M9", 284.0, 75.0], ["M9", 284.0, 82.5], ["M9", 272.0, 117.5], ["M9", 272.0, 125.0], ["M9", 272.0, 132.5],
  ["M9", 278.0, 117.5], ["M9", 278.0, 125.0], ["M9", 278.0, 132.5], ["M9", 284.0, 117.5], ["M9", 284.0, 125.0], ["M9", 284.0, 132.5],
  ["M9", 272.0, 167.5], ["M9", 272.0, 175.0], ["M9", 272.0, 182.5], ["M9", 278.0, 167.5], ["M9", 278.0, 175.0], ["M9", 278.0, 182.5],
  ["M9", 284.0, 167.5], ["M9", 284.0, 175.0], ["M9", 284.0, 182.5], ["M9", 272.0, 217.5], ["M9", 272.0, 225.0], ["M9", 272.0, 232.5],
  ["M9", 278.0, 217.5], ["M9", 278.0, 225.0], ["M9", 278.0, 232.5], ["M9", 284.0, 217.5], ["M9", 284.0, 225.0], ["M9", 284.0, 232.5],
  ["M9", 272.0, 267.5], ["M9", 272.0, 275.0], ["M9", 272.0, 282.5], ["M9", 278.0, 267.5], ["M9", 278.0, 275.0], ["M9", 278.0, 282.5],
  ["M9", 284.0, 267.5], ["M9", 284.0, 275.0], ["M9", 284.0, 282.5], ["M9", 272.0, 317.5], ["M9", 272.0, 325.0], ["M9", 272.0, 332.5],
  ["M9", 278.0, 317.5], ["M9", 278.0, 325.0], ["M9", 278.0, 332.5], ["M9", 284.0, 317.5], ["M9", 284.0, 325.0], ["M9", 284.0, 332.5],
  ["M9", 320.0, 17.5], ["M9", 320.0, 25.0], ["M9", 320.0, 32.5], ["M9", 326.0, 17.5], ["M9", 326.0, 25.0], ["M9", 326.0, 32.5],
  ["M9", 332.0, 17.5], ["M9", 332.0, 25.0], ["M9", 332.0, 32.5], ["M9", 338.0, 17.5], ["M9", 338.0, 25.0], ["M9", 338.0, 32.5],
  ["M9", 320.0, 67.5], ["M9", 320.0, 75.0], ["M9", 320.0, 82.5], ["M9", 326.0, 67.5], ["M9", 326.0, 75.0], ["M9", 326.0, 82.5],
  ["M9", 332.0, 67.5], ["M9", 332.0, 75.0], ["M9", 332.0, 82.5], ["M9", 338.0, 67.5], ["M9", 338.0, 75.0], ["M9", 338.0, 82.5],
  ["M9", 320.0, 117.5], ["M9", 320.0, 125.0], ["M9", 320.0, 132.5], ["M9", 326.0, 117.5], ["M9", 326.0, 125.0], ["M9", 326.0, 132.5],
  ["M9", 332.0, 117.5], ["M9", 332.0, 125.0], ["M9", 332.0, 132.5], ["M9", 338.0, 117.5], ["M9", 338.0, 125.0], ["M9", 338.0, 132.5],
  ["M9", 320.0, 167.5], ["M9", 320.0, 175.0], ["M9", 320.0, 182.5], ["M9", 326.0, 167.5], ["M9", 326.0, 175.0], ["M9", 326.0, 182.5],
  ["M9", 332.0, 167.5], ["M9", 332.0, 175.0], ["M9", 332.0, 182.5], ["M9", 338.0, 167.5], ["M9", 338.0, 175.0], ["M9", 338.0, 182.5],
  ["M9", 320.0, 217.5], ["M9", 320.0, 225.0], ["M9", 320.0, 232.5], ["M9", 326.0, 217.5], ["M9", 326.0, 225.0], ["M9", 326.0, 232.5],
  ["M9", 332.0, 217.5], ["M9", 332.0, 225.0], ["M9", 332.0, 232.5], ["M9", 338.0, 217.5], ["M9", 338.0, 225.0], ["M9", 338.0, 232.5],
  ["M9", 320.0, 267.5], ["M9", 320.0, 275.0], ["M9", 320.0, 282.5], ["M9", 326.0, 267.5], ["M9", 326.0, 275.0], ["M9", 326.0, 282.5],
  ["M9", 332.0, 267.5], ["M9", 332.0, 275.0], ["M9", 332.0, 282.5], ["M9", 338.0, 267.5], ["M9", 338.0, 275.0], ["M9", 338.0, 282.5],
  ["M9", 320.0, 317.5], ["M9", 320.0, 325.0], ["M9", 320.0, 332.5], ["M9", 326.0, 317.5], ["M9", 326.0, 325.0], ["M9", 326.0, 332.5],
  ["M9", 332.0, 317.5], ["M9", 332.0, 325.0], ["M9", 332.0, 332.5], ["M9", 338.0, 317.5], ["M9", 338.0, 325.0], ["M9", 338.0, 332.5],
  ["M9", 374.0, 17.5], ["M9", 374.0, 25.0], ["M9", 374.0, 32.5], ["M9", 380.0, 17.5], ["M9", 380.0, 25.0], ["M9", 380.0, 32.5],
  ["M9", 386.0, 17.5], ["M9", 386.0, 25.0], ["M9", 386.0, 32.5], ["M9", 374.0, 67.5], ["M9", 374.0, 75.0], ["M9", 374.0, 82.5],
  ["M9", 380.0, 67.5], ["M9", 380.0, 75.0], ["M9", 380.0, 82.5], ["M9", 386.0, 67.5], ["M9", 386.0, 75.0], ["M9", 386.0, 82.5],
  ["M9", 374.0, 117.5], ["M9", 374.0, 125.0], ["M9", 374.0, 132.5], ["M9", 380.0, 117.5], ["M9", 380.0, 125.0], ["M9", 380.0, 132.5],
  ["M9", 386.0, 117.5], ["M9", 386.0, 125.0], ["M9", 386.0, 132.5], ["M9", 374.0, 167.5], ["M9", 374.0, 175.0], ["M9", 374.0, 182.5],
  ["M9", 380.0, 167.5], ["M9", 380.0, 175.0], ["M9", 380.0, 182.5], ["M9", 386.0, 167.5], ["M9", 386.0, 175.0], ["M9", 386.0, 182.5],
  ["M9", 374.0, 217.5], ["M9", 374.0, 225.0], ["M9", 374.0, 232.5], ["M9", 380.0, 217.5], ["M9", 380.0, 225.0], ["M9", 380.0, 232.5],
  ["M9", 386.0, 217.5], ["M9", 386.0, 225.0], ["M9", 386.0, 232.5], ["M9", 374.0, 267.5], ["M9", 374.0, 275.0], ["M9", 374.0, 282.5],
  ["M9", 380.0, 267.5], ["M9", 380.0, 275.0], ["M9", 380.0, 282.5], ["M9", 386.0, 267.5], ["M9", 386.0, 275.0], ["M9", 386.0, 282.5],
  ["M9", 374.0, 317.5], ["M9", 374.0, 325.0], ["M9", 374.0, 332.5], ["M9", 380.0, 317.5], ["M9", 380.0, 325.0], ["M9", 380.0, 332.5],
  ["M9", 386.0, 317.5], ["M9", 386.0, 325.0], ["M9", 386.0, 332.5], ["M9", 422.0, 17.5], ["M9", 422.0, 25.0], ["M9", 422.0, 32.5],
  ["M9", 428.0, 17.5], ["M9", 428.0, 25.0], ["M9", 428.0, 32.5], ["M9", 434.0, 17.5], ["M9", 434.0, 25.0], ["M9", 434.0, 32.5],
  ["M9", 440.0, 17.5], ["M9", 440.0, 25.0], ["M9", 440.0, 32.5], ["M9", 422.0, 67.5], ["M9", 422.0, 75.0], ["M9", 422.0, 82.5],
  ["M9", 428.0, 67.5], ["M9", 428.0, 75.0], ["M9", 428.0, 82.5], ["M9", 434.0, 67.5], ["M9", 434.0, 75.0], ["M9", 434.0, 82.5],
  ["M9", 440.0, 67.5], ["M9", 440.0, 75.0], ["M9", 440.0, 82.5], ["M9", 422.0, 117.5], ["M9", 422.0, 125.0], ["M9", 422.0, 132.5],
  ["M9", 428.0, 117.5], ["M9", 428.0, 125.0], ["M9", 428.0, 132.5], ["M9", 434.0, 117.5], ["M9", 434.0, 125.0], ["M9", 434.0, 132.5],
  ["M9", 440.0, 117.5], ["M9", 440.0, 125.0], ["M9", 440.0, 132.5], ["M9", 422.0, 167.5], ["M9", 422.0, 175.0], ["M9", 422.0, 182.5],
  ["M9", 428.0, 167.5], ["M9", 428.0, 175.0], ["M9", 428.0, 182.5], ["M9", 434.0, 167.5], ["M9", 434.0, 175.0], ["M9", 434.0, 182.5],
  ["M9", 440.0, 167.5], ["M9", 440.0, 175.0], ["M9", 440.0, 182.5], ["M9", 422.0, 217.5], ["M9", 422.0, 225.0], ["M9", 422.0, 232.5],
  ["M9", 428.0, 217.5], ["M9", 428.0, 225.0], ["M9", 428.0, 232.5], ["M9", 434.0, 217.5], ["M9", 434.0, 225.0], ["M9", 434.0, 232.5],
  ["M9", 440.0, 217.5], ["M9", 440.0, 225.0], ["M9", 440.0, 232.5], ["M9", 422.0, 267.5], ["M9", 422.0, 275.0], ["M9", 422.0, 282.5],
  ["M9", 428.0, 267.5], ["M9", 428.0, 275.0], ["M9", 428.0, 282.5], ["M9", 434.0, 267.5], ["M9", 434.0, 275.0], ["M9", 434.0, 282.5],
  ["M9", 440.0, 267.5], ["M9", 440.0, 275.0], ["M9", 440.0, 282.5], ["M9", 422.0, 317.5], ["M9", 422.0, 325.0], ["M9", 422.0, 332.5],
  ["M9", 428.0, 317.5], ["M9", 428.0, 325.0], ["M9", 428.0, 332.5], ["M9", 434.0, 317.5], ["M9", 434.0, 325.0], ["M9", 434.0, 332.5],
  ["M9", 440.0, 317.5], ["M9", 440.0, 325.0], ["M9", 440.0, 332.5], ["M9", 476.0, 17.5], ["M9", 476.0, 25.0], ["M9", 476.0, 32.5],
  ["M9", 482.0, 17.5], ["M9", 482.0, 25.0], ["M9", 482.0, 32.5], ["M9", 488.0, 17.5], ["M9", 488.0, 25.0], ["M9", 488.0, 32.5],
  ["M9", 476.0, 67.5], ["M9", 476.0, 75.0], ["M9", 476.0, 82.5], ["M9", 482.0, 67.5], ["M9", 482.0, 75.0], ["M9", 482.0, 82.5],
  ["M9", 488.0, 67.5], ["M9", 488.0, 75.0], ["M9", 488.0, 82.5], ["M9", 476.0, 117.5], ["M9", 476.0, 125.0], ["M9", 476.0, 132.5],
  ["M9", 482.0, 117.5], ["M9", 482.0, 125.0], ["M9", 482.0, 132.5], ["M9", 488.0, 117.5], ["M9", 488.0, 125.0], ["M9", 488.0, 132.5],
  ["M9", 476.0, 167.5], ["M9", 476.0, 175.0], ["M9", 476.0, 182.5], ["M9", 482.0, 167.5], ["M9", 482.0, 175.0], ["M9", 482.0, 182.5],
  ["M9", 488.0, 167.5], ["M9", 488.0, 175.0], ["M9", 488.0, 182.5], ["M9", 476.0, 217.5], ["M9", 476.0, 225.0], ["M9", 476.0, 232.5],
  ["M9", 482.0, 217.5], ["M9", 482.0, 225.0], ["M9", 482.0, 232.5], ["M9", 488.0, 217.5], ["M9", 488.0, 225.0], ["M9", 488.0, 232.5],
  ["M9", 476.0, 267.5], ["M9", 476.0, 275.0], ["M9", 476.0, 282.5], ["M9", 482.0, 267.5], ["M9", 482.0, 275.0], ["M9", 482.0, 282.5],
  ["M9", 488.0, 267.5], ["M9", 488.0, 275.0], ["M9", 488.0, 282.5], ["M9", 476.0, 317.5], ["M9", 476.0, 325.0], ["M9", 476.0, 332.5],
  ["M9", 482.0, 317.5], ["M9", 482.0, 325.0], ["M9", 482.0, 332.5], ["M9", 488.0, 317.5], ["M9", 488.0, 325.0], ["M9", 488.0, 332.5],
]
