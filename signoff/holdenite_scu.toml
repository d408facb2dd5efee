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
sources.VDD = [
  ["M9", 5.2, 17.5], ["M9", 5.2, 25.0], ["M9", 5.2, 32.5], ["M9", 13.6, 17.5], ["M9", 13.6, 25.0], ["M9", 13.6, 32.5],
  ["M9", 5.2, 67.5], ["M9", 5.2, 75.0], ["M9", 5.2, 82.5], ["M9", 13.6, 67.5], ["M9", 13.6, 75.0], ["M9", 13.6, 82.5],
  ["M9", 5.2, 117.5], ["M9", 5.2, 125.0], ["M9", 5.2, 132.5], ["M9", 13.6, 117.5], ["M9", 13.6, 125.0], ["M9", 13.6, 132.5],
  ["M9", 5.2, 167.5], ["M9", 5.2, 175.0], ["M9", 5.2, 182.5], ["M9", 13.6, 167.5], ["M9", 13.6, 175.0], ["M9", 13.6, 182.5],
  ["M9", 5.2, 217.5], ["M9", 5.2, 225.0], ["M9", 5.2, 232.5], ["M9", 13.6, 217.5], ["M9", 13.6, 225.0], ["M9", 13.6, 232.5],
  ["M9", 5.2, 267.5], ["M9", 5.2, 275.0], ["M9", 5.2, 282.5], ["M9", 13.6, 267.5], ["M9", 13.6, 275.0], ["M9", 13.6, 282.5],
  ["M9", 5.2, 317.5], ["M9", 5.2, 325.0], ["M9", 5.2, 332.5], ["M9", 13.6, 317.5], ["M9", 13.6, 325.0], ["M9", 13.6, 332.5],
  ["M9", 47.2, 17.5], ["M9", 47.2, 25.0], ["M9", 47.2, 32.5], ["M9", 55.6, 17.5], ["M9", 55.6, 25.0], ["M9", 55.6, 32.5],
  ["M9", 64.0, 17.5], ["M9", 64.0, 25.0], ["M9", 64.0, 32.5], ["M9", 47.2, 67.5], ["M9", 47.2, 75.0], ["M9", 47.2, 82.5],
  ["M9", 55.6, 67.5], ["M9", 55.6, 75.0], ["M9", 55.6, 82.5], ["M9", 64.0, 67.5], ["M9", 64.0, 75.0], ["M9", 64.0, 82.5],
  ["M9", 47.2, 117.5], ["M9", 47.2, 125.0], ["M9", 47.2, 132.5], ["M9", 55.6, 117.5], ["M9", 55.6, 125.0], ["M9", 55.6, 132.5],
  ["M9", 64.0, 117.5], ["M9", 64.0, 125.0], ["M9", 64.0, 132.5], ["M9", 47.2, 167.5], ["M9", 47.2, 175.0], ["M9", 47.2, 182.5],
  ["M9", 55.6, 167.5], ["M9", 55.6, 175.0], ["M9", 55.6, 182.5], ["M9", 64.0, 167.5], ["M9", 64.0, 175.0], ["M9", 64.0, 182.5],
  ["M9", 47.2, 217.5], ["M9", 47.2, 225.0], ["M9", 47.2, 232.5], ["M9", 55.6, 217.5], ["M9", 55.6, 225.0], ["M9", 55.6, 232.5],
  ["M9", 64.0, 217.5], ["M9", 64.0, 225.0], ["M9", 64.0, 232.5], ["M9", 47.2, 267.5], ["M9", 47.2, 275.0], ["M9", 47.2, 282.5],
  ["M9", 55.6, 267.5], ["M9", 55.6, 275.0], ["M9", 55.6, 282.5], ["M9", 64.0, 267.5], ["M9", 64.0, 275.0], ["M9", 64.0, 282.5],
  ["M9", 47.2, 317.5], ["M9", 47.2, 325.0], ["M9", 47.2, 332.5], ["M9", 55.6, 317.5], ["M9", 55.6, 325.0], ["M9", 55.6, 332.5],
  ["M9", 64.0, 317.5], ["M9", 64.0, 325.0], ["M9", 64.0, 332.5], ["M9", 97.6, 17.5], ["M9", 97.6, 25.0], ["M9", 97.6, 32.5],
  ["M9", 106.0, 17.5], ["M9", 106.0, 25.0], ["M9", 106.0, 32.5], ["M9", 114.4, 17.5], ["M9", 114.4, 25.0], ["M9", 114.4, 32.5],
  ["M9", 97.6, 67.5], ["M9", 97.6, 75.0], ["M9", 97.6, 82.5], ["M9", 106.0, 67.5], ["M9", 106.0, 75.0], ["M9", 106.0, 82.5],
  ["M9", 114.4, 67.5], ["M9", 114.4, 75.0], ["M9", 114.4, 82.5], ["M9", 97.6, 117.5], ["M9", 97.6, 125.0], ["M9", 97.6, 132.5],
  ["M9", 106.0, 117.5], ["M9", 106.0, 125.0], ["M9", 106.0, 132.5], ["M9", 114.4, 117.5], ["M9", 114.4, 125.0], ["M9", 114.4, 132.5],
  ["M9", 97.6, 167.5], ["M9", 97.6, 175.0], ["M9", 97.6, 182.5], ["M9", 106.0, 167.5], ["M9", 106.0, 175.0], ["M9", 106.0, 182.5],
  ["M9", 114.4, 167.5], ["M9", 114.4, 175.0], ["M9", 114.4, 182.5], ["M9", 97.6, 217.5], ["M9", 97.6, 225.0], ["M9", 97.6, 232.5],
  ["M9", 106.0, 217.5], ["M9", 106.0, 225.0], ["M9", 106.0, 232.5], ["M9", 114.4, 217.5], ["M9", 114.4, 225.0], ["M9", 114.4, 232.5],
  ["M9", 97.6, 267.5], ["M9", 97.6, 275.0], ["M9", 97.6, 282.5], ["M9", 106.0, 267.5], ["M9", 106.0, 275.0], ["M9", 106.0, 282.5],
  ["M9", 114.4, 267.5], ["M9", 114.4, 275.0], ["M9", 114.4, 282.5], ["M9", 97.6, 317.5], ["M9", 97.6, 325.0], ["M9", 97.6, 332.5],
  ["M9", 106.0, 317.5], ["M9", 106.0, 325.0], ["M9", 106.0, 332.5], ["M9", 114.4, 317.5], ["M9", 114.4, 325.0], ["M9", 114.4, 332.5],
  ["M9", 148.0, 17.5], ["M9", 148.0, 25.0], ["M9", 148.0, 32.5], ["M9", 156.4, 17.5], ["M9", 156.4, 25.0], ["M9", 156.4, 32.5],
  ["M9", 164.8, 17.5], ["M9", 164.8, 25.0], ["M9", 164.8, 32.5], ["M9", 148.0, 67.5], ["M9", 148.0, 75.0], ["M9", 148.0, 82.5],
  ["M9", 156.4, 67.5], ["M9", 156.4, 75.0], ["M9", 156.4, 82.5], ["M9", 164.8, 67.5], ["M9", 164.8, 75.0], ["M9", 164.8, 82.5],
  ["M9", 148.0, 117.5], ["M9", 148.0, 125.0], ["M9", 148.0, 132.5], ["M9", 156.4, 117.5], ["M9", 156.4, 125.0], ["M9", 156.4, 132.5],
  ["M9", 164.8, 117.5], ["M9", 164.8, 125.0], ["M9", 164.8, 132.5], ["M9", 148.0, 167.5], ["M9", 148.0, 175.0], ["M9", 148.0, 182.5],
  ["M9", 156.4, 167.5], ["M9", 156.4, 175.0], ["M9", 156.4, 182.5], ["M9", 164.8, 167.5], ["M9", 164.8, 175.0], ["M9", 164.8, 182.5],
  ["M9", 148.0, 217.5], ["M9", 148.0, 225.0], ["M9", 148.0, 232.5], ["M9", 156.4, 217.5], ["M9", 156.4, 225.0], ["M9", 156.4, 232.5],
  ["M9", 164.8, 217.5], ["M9", 164.8, 225.0], ["M9", 164.8, 232.5], ["M9", 148.0, 267.5], ["M9", 148.0, 275.0], ["M9", 148.0, 282.5],
  ["M9", 156.4, 267.5], ["M9", 156.4, 275.0], ["M9", 156.4, 282.5], ["M9", 164.8, 267.5], ["M9", 164.8, 275.0], ["M9", 164.8, 282.5],
  ["M9", 148.0, 317.5], ["M9", 148.0, 325.0], ["M9", 148.0, 332.5], ["M9", 156.4, 317.5], ["M9", 156.4, 325.0], ["M9", 156.4, 332.5],
  ["M9", 164.8, 317.5], ["M9", 164.8, 325.0], ["M9", 164.8, 332.5], ["M9", 198.4, 17.5], ["M9", 198.4, 25.0], ["M9", 198.4, 32.5],
  ["M9", 206.8, 17.5], ["M9", 206.8, 25.0], ["M9", 206.8, 32.5], ["M9", 215.2, 17.5], ["M9", 215.2, 25.0], ["M9", 215.2, 32.5],
  ["M9", 198.4, 67.5], ["M9", 198.4, 75.0], ["M9", 198.4, 82.5], ["M9", 206.8, 67.5], ["M9", 206.8, 75.0], ["M9", 206.8, 82.5],
  ["M9", 215.2, 67.5], ["M9", 215.2, 75.0], ["M9", 215.2, 82.5], ["M9", 198.4, 117.5], ["M9", 198.4, 125.0], ["M9", 198.4, 132.5],
  ["M9", 206.8, 117.5], ["M9", 206.8, 125.0], ["M9", 206.8, 132.5], ["M9", 215.2, 117.5], ["M9", 215.2, 125.0], ["M9", 215.2, 132.5],
  ["M9", 198.4, 167.5], ["M9", 198.4, 175.0], ["M9", 198.4, 182.5], ["M9", 206.8, 167.5], ["M9", 206.8, 175.0], ["M9", 206.8, 182.5],
  ["M9", 215.2, 167.5], ["M9", 215.2, 175.0], ["M9", 215.2, 182.5], ["M9", 198.4, 217.5], ["M9", 198.4, 225.0], ["M9", 198.4, 232.5],
  ["M9", 206.8, 217.5], ["M9", 206.8, 225.0], ["M9", 206.8, 232.5], ["M9", 215.2, 217.5], ["M9", 215.2, 225.0], ["M9", 215.2, 232.5],
  ["M9", 198.4, 267.5], ["M9", 198.4, 275.0], ["M9", 198.4, 282.5], ["M9", 206.8, 267.5], ["M9", 206.8, 275.0], ["M9", 206.8, 282.5],
  ["M9", 215.2, 267.5], ["M9", 215.2, 275.0], ["M9", 215.2, 282.5], ["M9", 198.4, 317.5], ["M9", 198.4, 325.0], ["M9", 198.4, 332.5],
  ["M9", 206.8, 317.5], ["M9", 206.8, 325.0], ["M9", 206.8, 332.5], ["M9", 215.2, 317.5], ["M9", 215.2, 325.0], ["M9", 215.2, 332.5],
  ["M9", 248.8, 17.5], ["M9", 248.8, 25.0], ["M9", 248.8, 32.5], ["M9", 257.2, 17.5], ["M9", 257.2, 25.0], ["M9", 257.2, 32.5],
  ["M9", 265.6, 17.5], ["M9", 265.6, 25.0], ["M9", 265.6, 32.5], ["M9", 248.8, 67.5], ["M9", 248.8, 75.0], ["M9", 248.8, 82.5],
  ["M9", 257.2, 67.5], ["M9", 257.2, 75.0], ["M9", 257.2, 82.5], ["M9", 265.6, 67.5], ["M9", 265.6, 75.0], ["M9", 265.6, 82.5],
  ["M9", 248.8, 117.5], ["M9", 248.8, 125.0], ["M9", 248.8, 132.5], ["M9", 257.2, 117.5], ["M9", 257.2, 125.0], ["M9", 257.2, 132.5],
  ["M9", 265.6, 117.5], ["M9", 265.6, 125.0], ["M9", 265.6, 132.5], ["M9", 248.8, 167.5], ["M9", 248.8, 175.0], ["M9", 248.8, 182.5],
  ["M9", 257.2, 167.5], ["M9", 257.2, 175.0], ["M9", 257.2, 182.5], ["M9", 265.6, 167.5], ["M9", 265.6, 175.0], ["M9", 265.6, 182.5],
  ["M9", 248.8, 217.5], ["M9", 248.8, 225.0], ["M9", 248.8, 232.5], ["M9", 257.2, 217.5], ["M9", 257.2, 225.0], ["M9", 257.2, 232.5],
  ["M9", 265.6, 217.5], ["M9", 265.6, 225.0], ["M9", 265.6, 232.5], ["M9", 248.8, 267.5], ["M9", 248.8, 275.0], ["M9", 248.8, 282.5],
  ["M9", 257.2, 267.5], ["M9", 257.2, 275.0], ["M9", 257.2, 282.5], ["M9", 265.6, 267.5], ["M9", 265.6, 275.0], ["M9", 265.6, 282.5],
  ["M9", 248.8, 317.5], ["M9", 248.8, 325.0], ["M9", 248.8, 332.5], ["M9", 257.2, 317.5], ["M9", 257.2, 325.0], ["M9", 257.2, 332.5],
  ["M9", 265.6, 317.5], ["M9", 265.6, 325.0], ["M9", 265.6, 332.5], ["M9", 299.2, 17.5], ["M9", 299.2, 25.0], ["M9", 299.2, 32.5],
  ["M9", 307.6, 17.5], ["M9", 307.6, 25.0], ["M9", 307.6, 32.5], ["M9", 316.0, 17.5], ["M9", 316.0, 25.0], ["M9", 316.0, 32.5],
  ["M9", 299.2, 67.5], ["M9", 299.2, 75.0], ["M9", 299.2, 82.5], ["M9", 307.6, 67.5], ["M9", 307.6, 75.0], ["M9", 307.6, 82.5],
  ["M9", 316.0, 67.5], ["M9", 316.0, 75.0], ["M9", 316.0, 82.5], ["M9", 299.2, 117.5], ["M9", 299.2, 125.0], ["M9", 299.2, 132.5],
  ["M9", 307.6, 117.5], ["M9", 307.6, 125.0], ["M9", 307.6, 132.5], ["M9", 316.0, 117.5], ["M9", 316.0, 125.0], ["M9", 316.0, 132.5],
  ["M9", 299.2, 167.5], ["M9", 299.2, 175.0], ["M9", 299.2, 182.5], ["M9", 307.6, 167.5], ["M9", 307.6, 175.0], ["M9", 307.6, 182.5],
  ["M9", 316.0, 167.5], ["M9", 316.0, 175.0], ["M9", 316.0, 182.5], ["M9", 299.2, 217.5], ["M9", 299.2, 225.0], ["M9", 299.2, 232.5],
  ["M9", 307.6, 217.5], ["M9", 307.6, 225.0], ["M9", 307.6, 232.5], ["M9", 316.0, 217.5], ["M9", 316.0, 225.0], ["M9", 316.0, 232.5],
  ["M9", 299.2, 267.5], ["M9", 299.2, 275.0], ["M9", 299.2, 282.5], ["M9", 307.6, 267.5], ["M9", 307.6, 275.0], ["M9", 307.6, 282.5],
  ["M9", 316.0, 267.5], ["M9", 316.0, 275.0], ["M9", 316.0, 282.5], ["M9", 299.2, 317.5], ["M9", 299.2, 325.0], ["M9", 299.2, 332.5],
  ["M9", 307.6, 317.5], ["M9", 307.6, 325.0], ["M9", 307.6, 332.5], ["M9", 316.0, 317.5], ["M9", 316.0, 325.0], ["M9", 316.0, 332.5],
  ["M9", 349.6, 17.5], ["M9", 349.6, 25.0], ["M9", 349.6, 32.5], ["M9", 358.0, 17.5], ["M9", 358.0, 25.0], ["M9", 358.0, 32.5],
  ["M9", 366.4, 17.5], ["M9", 366.4, 25.0], ["M9", 366.4, 32.5], ["M9", 349.6, 67.5], ["M9", 349.6, 75.0], ["M9", 349.6, 82.5],
  ["M9", 358.0, 67.5], ["M9", 358.0, 75.0], ["M9", 358.0, 82.5], ["M9", 366.4, 67.5], ["M9", 366.4, 75.0], ["M9", 366.4, 82.5],
  ["M9", 349.6, 117.5], ["M9", 349.6, 125.0], ["M9", 349.6, 132.5], ["M9", 358.0, 117.5], ["M9", 358.0, 125.0], ["M9", 358.0, 132.5],
  ["M9", 366.4, 117.5], ["M9", 366.4, 125.0], ["M9", 366.4, 132.5], ["M9", 349.6, 167.5], ["M9", 349.6, 175.0], ["M9", 349.6, 182.5],
  ["M9", 358.0, 167.5], ["M9", 358.0, 175.0], ["M9", 358.0, 182.5], ["M9", 366.4, 167.5], ["M9", 366.4, 175.0], ["M9", 366.4, 182.5],
  ["M9", 349.6, 217.5], ["M9", 349.6, 225.0], ["M9", 349.6, 232.5], ["M9", 358.0, 217.5], ["M9", 358.0, 225.0], ["M9", 358.0, 232.5],
  ["M9", 366.4, 217.5], ["M9", 366.4, 225.0], ["M9", 366.4, 232.5], ["M9", 349.6, 267.5], ["M9", 349.6, 275.0], ["M9", 349.6, 282.5],
  ["M9", 358.0, 267.5], ["M9", 358.0, 275.0], ["M9", 358.0, 282.5], ["M9", 366.4, 267.5], ["M9", 366.4, 275.0], ["M9", 366.4, 282.5],
  ["M9", 349.6, 317.5], ["M9", 349.6, 325.0], ["M9", 349.6, 332.5], ["M9", 358.0, 317.5], ["M9", 358.0, 325.0], ["M9", 358.0, 332.5],
  ["M9", 366.4, 317.5], ["M9", 366.4, 325.0], ["M9", 366.4, 332.5], ["M9", 400.0, 17.5], ["M9", 400.0, 25.0], ["M9", 400.0, 32.5],
  ["M9", 408.4, 17.5], ["M9", 408.4, 25.0], ["M9", 408.4, 32.5], ["M9", 416.8, 17.5], ["M9", 416.8, 25.0], ["M9", 416.8, 32.5],
  ["M9", 400.0, 67.5], ["M9", 400.0, 75.0], ["M9", 400.0, 82.5], ["M9", 408.4, 67.5], ["M9", 408.4, 75.0], ["M9", 408.4, 82.5],
  ["M9", 416.8, 67.5], ["M9", 416.8, 75.0], ["M9", 416.8, 82.5], ["M9", 400.0, 117.5], ["M9", 400.0, 125.0], ["M9", 400.0, 132.5],
  ["M9", 408.4, 117.5], ["M9", 408.4, 125.0], ["M9", 408.4, 132.5], ["M9", 416.8, 117.5], ["M9", 416.8, 125.0], ["M9", 416.8, 132.5],
  ["M9", 400.0, 167.5], ["M9", 400.0, 175.0], ["M9", 400.0, 182.5], ["M9", 408.4, 167.5], ["M9", 408.4, 175.0], ["M9", 408.4, 182.5],
  ["M9", 416.8, 167.5], ["M9", 416.8, 175.0], ["M9", 416.8, 182.5], ["M9", 400.0, 217.5], ["M9", 400.0, 225.0], ["M9", 400.0, 232.5],
  ["M9", 408.4, 217.5], ["M9", 408.4, 225.0], ["M9", 408.4, 232.5], ["M9", 416.8, 217.5], ["M9", 416.8, 225.0], ["M9", 416.8, 232.5],
  ["M9", 400.0, 267.5], ["M9", 400.0, 275.0], ["M9", 400.0, 282.5], ["M9", 408.4, 267.5], ["M9", 408.4, 275.0], ["M9", 408.4, 282.5],
  ["M9", 416.8, 267.5], ["M9", 416.8, 275.0], ["M9", 416.8, 282.5], ["M9", 400.0, 317.5], ["M9", 400.0, 325.0], ["M9", 400.0, 332.5],
  ["M9", 408.4, 317.5], ["M9", 408.4, 325.0], ["M9", 408.4, 332.5], ["M9", 416.8, 317.5], ["M9", 416.8, 325.0], ["M9", 416.8, 332.5],
  ["M9", 450.4, 17.5], ["M9", 450.4, 25.0], ["M9", 450.4, 32.5], ["M9", 458.8, 17.5], ["M9", 458.8, 25.0], ["M9", 458.8, 32.5],
  ["M9", 467.2, 17.5], ["M9", 467.2, 25.0], ["M9", 467.2, 32.5], ["M9", 450.4, 67.5], ["M9", 450.4, 75.0], ["M9", 450.4, 82.5],
  ["M9", 458.8, 67.5], ["M9", 458.8, 75.0], ["M9", 458.8, 82.5], ["M9", 467.2, 67.5], ["M9", 467.2, 75.0], ["M9", 467.2, 82.5],
  ["M9", 450.4, 117.5], ["M9", 450.4, 125.0], ["M9", 450.4, 132.5], ["M9", 458.8, 117.5], ["M9", 458.8, 125.0], ["M9", 458.8, 132.5],
  ["M9", 467.2, 117.5], ["M9", 467.2, 125.0], ["M9", 467.2, 132.5], ["M9", 450.4, 167.5], ["M9", 450.4, 175.0], ["M9", 450.4, 182.5],
  ["M9", 458.8, 167.5], ["M9", 458.8, 175.0], ["M9", 458.8, 182.5], ["M9", 467.2, 167.5], ["M9", 467.2, 175.0], ["M9", 467.2, 182.5],
  ["M9", 450.4, 217.5], ["M9", 450.4, 225.0], ["M9", 450.4, 232.5], ["M9", 458.8, 217.5], ["M9", 458.8, 225.0], ["M9", 458.8, 232.5],
  ["M9", 467.2, 217.5], ["M9", 467.2, 225.0], ["M9", 467.2, 232.5], ["M9", 450.4, 267.5], ["M9", 450.4, 275.0], ["M9", 450.4, 282.5],
  ["M9", 458.8, 267.5], ["M9", 458.8, 275.0], ["M9", 458.8, 282.5], ["M9", 467.2, 267.5], ["M9", 467.2, 275.0], ["M9", 467.2, 282.5],
  ["M9", 450.4, 317.5], ["M9", 450.4, 325.0], ["M9", 450.4, 332.5], ["M9", 458.8, 317.5], ["M9", 458.8, 325.0], ["M9", 458.8, 332.5],
  ["M9", 467.2, 317.5], ["M9", 467.2, 325.0], ["M9", 467.2, 332.5],
]
sources.VSS = [
  ["M9", 18.8, 17.5], ["M9", 18.8, 25.0], ["M9", 18.8, 32.5], ["M9", 27.2, 17.5], ["M9", 27.2, 25.0], ["M9", 27.2, 32.5],
  ["M9", 35.6, 17.5], ["M9", 35.6, 25.0], ["M9", 35.6, 32.5], ["M9", 18.8, 67.5], ["M9", 18.8, 75.0], ["M9", 18.8, 82.5],
  ["M9", 27.2, 67.5], ["M9", 27.2, 75.0], ["M9", 27.2, 82.5], ["M9", 35.6, 67.5], ["M9", 35.6, 75.0], ["M9", 35.6, 82.5],
  ["M9", 18.8, 117.5], ["M9", 18.8, 125.0], ["M9", 18.8, 132.5], ["M9", 27.2, 117.5], ["M9", 27.2, 125.0], ["M9", 27.2, 132.5],
  ["M9", 35.6, 117.5], ["M9", 35.6, 125.0], ["M9", 35.6, 132.5], ["M9", 18.8, 167.5], ["M9", 18.8, 175.0], ["M9", 18.8, 182.5],
  ["M9", 27.2, 167.5], ["M9", 27.2, 175.0], ["M9", 27.2, 182.5], ["M9", 35.6, 167.5], ["M9", 35.6, 175.0], ["M9", 35.6, 182.5],
  ["M9", 18.8, 217.5], ["M9", 18.8, 225.0], ["M9", 18.8, 232.5], ["M9", 27.2, 217.5], ["M9", 27.2, 225.0], ["M9", 27.2, 232.5],
  ["M9", 35.6, 217.5], ["M9", 35.6, 225.0], ["M9", 35.6, 232.5], ["M9", 18.8, 267.5], ["M9", 18.8, 275.0], ["M9", 18.8, 282.5],
  ["M9", 27.2, 267.5], ["M9", 27.2, 275.0], ["M9", 27.2, 282.5], ["M9", 35.6, 267.5], ["M9", 35.6, 275.0], ["M9", 35.6, 282.5],
  ["M9", 18.8, 317.5], ["M9", 18.8, 325.0], ["M9", 18.8, 332.5], ["M9", 27.2, 317.5], ["M9", 27.2, 325.0], ["M9", 27.2, 332.5],
  ["M9", 35.6, 317.5], ["M9", 35.6, 325.0], ["M9", 35.6, 332.5], ["M9", 69.2, 17.5], ["M9", 69.2, 25.0], ["M9", 69.2, 32.5],
  ["M9", 77.6, 17.5], ["M9", 77.6, 25.0], ["M9", 77.6, 32.5], ["M9", 86.0, 17.5], ["M9", 86.0, 25.0], ["M9", 86.0, 32.5],
  ["M9", 69.2, 67.5], ["M9", 69.2, 75.0], ["M9", 69.2, 82.5], ["M9", 77.6, 67.5], ["M9", 77.6, 75.0], ["M9", 77.6, 82.5],
  ["M9", 86.0, 67.5], ["M9", 86.0, 75.0], ["M9", 86.0, 82.5], ["M9", 69.2, 117.5], ["M9", 69.2, 125.0], ["M9", 69.2, 132.5],
  ["M9", 77.6, 117.5], ["M9", 77.6, 125.0], ["M9", 77.6, 132.5], ["M9", 86.0, 117.5], ["M9", 86.0, 125.0], ["M9", 86.0, 132.5],
  ["M9", 69.2, 167.5], ["M9", 69.2, 175.0], ["M9", 69.2, 182.5], ["M9", 77.6, 167.5], ["M9", 77.6, 175.0], ["M9", 77.6, 182.5],
  ["M9", 86.0, 167.5], ["M9", 86.0, 175.0], ["M9", 86.0, 182.5], ["M9", 69.2, 217.5], ["M9", 69.2, 225.0], ["M9", 69.2, 232.5],
  ["M9", 77.6, 217.5], ["M9", 77.6, 225.0], ["M9", 77.6, 232.5], ["M9", 86.0, 217.5], ["M9", 86.0, 225.0], ["M9", 86.0, 232.5],
  ["M9", 69.2, 267.5], ["M9", 69.2, 275.0], ["M9", 69.2, 282.5], ["M9", 77.6, 267.5], ["M9", 77.6, 275.0], ["M9", 77.6, 282.5],
  ["M9", 86.0, 267.5], ["M9", 86.0, 275.0], ["M9", 86.0, 282.5], ["M9", 69.2, 317.5], ["M9", 69.2, 325.0], ["M9", 69.2, 332.5],
  ["M9", 77.6, 317.5], ["M9", 77.6, 325.0], ["M9", 77.6, 332.5], ["M9", 86.0, 317.5], ["M9", 86.0, 325.0], ["M9", 86.0, 332.5],
  ["M9", 119.6, 17.5], ["M9", 119.6, 25.0], ["M9", 119.6, 32.5], ["M9", 128.0, 17.5], ["M9", 128.0, 25.0], ["M9", 128.0, 32.5],
  ["M9", 136.4, 17.5], ["M9", 136.4, 25.0], ["M9", 136.4, 32.5], ["M9", 119.6, 67.5], ["M9", 119.6, 75.0], ["M9", 119.6, 82.5],
  ["M9", 128.0, 67.5], ["M9", 128.0, 75.0], ["M9", 128.0, 82.5], ["M9", 136.4, 67.5], ["M9", 136.4, 75.0], ["M9", 136.4, 82.5],
  ["M9", 119.6, 117.5], ["M9", 119.6, 125.0], ["M9", 119.6, 132.5], ["M9", 128.0, 117.5], ["M9", 128.0, 125.0], ["M9", 128.0, 132.5],
  ["M9", 136.4, 117.5], ["M9", 136.4, 125.0], ["M9", 136.4, 132.5], ["M9", 119.6, 167.5], ["M9", 119.6, 175.0], ["M9", 119.6, 182.5],
  ["M9", 128.0, 167.5], ["M9", 128.0, 175.0], ["M9", 128.0, 182.5], ["M9", 136.4, 167.5], ["M9", 136.4, 175.0], ["M9", 136.4, 182.5],
  ["M9", 119.6, 217.5], ["M9", 119.6, 225.0], ["M9", 119.6, 232.5], ["M9", 128.0, 217.5], ["M9", 128.0, 225.0], ["M9", 128.0, 232.5],
  ["M9", 136.4, 217.5], ["M9", 136.4, 225.0], ["M9", 136.4, 232.5], ["M9", 119.6, 267.5], ["M9", 119.6, 275.0], ["M9", 119.6, 282.5],
  ["M9", 128.0, 267.5], ["M9", 128.0, 275.0], ["M9", 128.0, 282.5], ["M9", 136.4, 267.5], ["M9", 136.4, 275.0], ["M9", 136.4, 282.5],
  ["M9", 119.6, 317.5], ["M9", 119.6, 325.0], ["M9", 119.6, 332.5], ["M9", 128.0, 317.5], ["M9", 128.0, 325.0], ["M9", 128.0, 332.5],
  ["M9", 136.4, 317.5], ["M9", 136.4, 325.0], ["M9", 136.4, 332.5], ["M9", 170.0, 17.5], ["M9", 170.0, 25.0], ["M9", 170.0, 32.5],
  ["M9", 178.4, 17.5], ["M9", 178.4, 25.0], ["M9", 178.4, 32.5], ["M9", 186.8, 17.5], ["M9", 186.8, 25.0], ["M9", 186.8, 32.5],
  ["M9", 170.0, 67.5], ["M9", 170.0, 75.0], ["M9", 170.0, 82.5], ["M9", 178.4, 67.5], ["M9", 178.4, 75.0], ["M9", 178.4, 82.5],
  ["M9", 186.8, 67.5], ["M9", 186.8, 75.0], ["M9", 186.8, 82.5], ["M9", 170.0, 117.5], ["M9", 170.0, 125.0], ["M9", 170.0, 132.5],
  ["M9", 178.4, 117.5], ["M9", 178.4, 125.0], ["M9", 178.4, 132.5], ["M9", 186.8, 117.5], ["M9", 186.8, 125.0], ["M9", 186.8, 132.5],
  ["M9", 170.0, 167.5], ["M9", 170.0, 175.0], ["M9", 170.0, 182.5], ["M9", 178.4, 167.5], ["M9", 178.4, 175.0], ["M9", 178.4, 182.5],
  ["M9", 186.8, 167.5], ["M9", 186.8, 175.0], ["M9", 186.8, 182.5], ["M9", 170.0, 217.5], ["M9", 170.0, 225.0], ["M9", 170.0, 232.5],
  ["M9", 178.4, 217.5], ["M9", 178.4, 225.0], ["M9", 178.4, 232.5], ["M9", 186.8, 217.5], ["M9", 186.8, 225.0], ["M9", 186.8, 232.5],
  ["M9", 170.0, 267.5], ["M9", 170.0, 275.0], ["M9", 170.0, 282.5], ["M9", 178.4, 267.5], ["M9", 178.4, 275.0], ["M9", 178.4, 282.5],
  ["M9", 186.8, 267.5], ["M9", 186.8, 275.0], ["M9", 186.8, 282.5], ["M9", 170.0, 317.5], ["M9", 170.0, 325.0], ["M9", 170.0, 332.5],
  ["M9", 178.4, 317.5], ["M9", 178.4, 325.0], ["M9", 178.4, 332.5], ["M9", 186.8, 317.5], ["M9", 186.8, 325.0], ["M9", 186.8, 332.5],
  ["M9", 220.4, 17.5], ["M9", 220.4, 25.0], ["M9", 220.4, 32.5], ["M9", 228.8, 17.5], ["M9", 228.8, 25.0], ["M9", 228.8, 32.5],
  ["M9", 237.2, 17.5], ["M9", 237.2, 25.0], ["M9", 237.2, 32.5], ["M9", 220.4, 67.5], ["M9", 220.4, 75.0], ["M9", 220.4, 82.5],
  ["M9", 228.8, 67.5], ["M9", 228.8, 75.0], ["M9", 228.8, 82.5], ["M9", 237.2, 67.5], ["M9", 237.2, 75.0], ["M9", 237.2, 82.5],
  ["M9", 220.4, 117.5], ["M9", 220.4, 125.0], ["M9", 220.4, 132.5], ["M9", 228.8, 117.5], ["M9", 228.8, 125.0], ["M9", 228.8, 132.5],
  ["M9", 237.2, 117.5], ["M9", 237.2, 125.0], ["M9", 237.2, 132.5], ["M9", 220.4, 167.5], ["M9", 220.4, 175.0], ["M9", 220.4, 182.5],
  ["M9", 228.8, 167.5], ["M9", 228.8, 175.0], ["M9", 228.8, 182.5], ["M9", 237.2, 167.5], ["M9", 237.2, 175.0], ["M9", 237.2, 182.5],
  ["M9", 220.4, 217.5], ["M9", 220.4, 225.0], ["M9", 220.4, 232.5], ["M9", 228.8, 217.5], ["M9", 228.8, 225.0], ["M9", 228.8, 232.5],
  ["M9", 237.2, 217.5], ["M9", 237.2, 225.0], ["M9", 237.2, 232.5], ["M9", 220.4, 267.5], ["M9", 220.4, 275.0], ["M9", 220.4, 282.5],
  ["M9", 228.8, 267.5], ["M9", 228.8, 275.0], ["M9", 228.8, 282.5], ["M9", 237.2, 267.5], ["M9", 237.2, 275.0], ["M9", 237.2, 282.5],
  ["M9", 220.4, 317.5], ["M9", 220.4, 325.0], ["M9", 220.4, 332.5], ["M9", 228.8, 317.5], ["M9", 228.8, 325.0], ["M9", 228.8, 332.5],
  ["M9", 237.2, 317.5], ["M9", 237.2, 325.0], ["M9", 237.2, 332.5], ["M9", 270.8, 17.5], ["M9", 270.8, 25.0], ["M9", 270.8, 32.5],
  ["M9", 279.2, 17.5], ["M9", 279.2, 25.0], ["M9", 279.2, 32.5], ["M9", 287.6, 17.5], ["M9", 287.6, 25.0], ["M9", 287.6, 32.5],
  ["M9", 270.8, 67.5], ["M9", 270.8, 75.0], ["M9", 270.8, 82.5], ["M9", 279.2, 67.5], ["M9", 279.2, 75.0], ["M9", 279.2, 82.5],
  ["M9", 287.6, 67.5], ["M9", 287.6, 75.0], ["M9", 287.6, 82.5], ["M9", 270.8, 117.5], ["M9", 270.8, 125.0], ["M9", 270.8, 132.5],
  ["M9", 279.2, 117.5], ["M9", 279.2, 125.0], ["M9", 279.2, 132.5], ["M9", 287.6, 117.5], ["M9", 287.6, 125.0], ["M9", 287.6, 132.5],
  ["M9", 270.8, 167.5], ["M9", 270.8, 175.0], ["M9", 270.8, 182.5], ["M9", 279.2, 167.5], ["M9", 279.2, 175.0], ["M9", 279.2, 182.5],
  ["M9", 287.6, 167.5], ["M9", 287.6, 175.0], ["M9", 287.6, 182.5], ["M9", 270.8, 217.5], ["M9", 270.8, 225.0], ["M9", 270.8, 232.5],
  ["M9", 279.2, 217.5], ["M9", 279.2, 225.0], ["M9", 279.2, 232.5], ["M9", 287.6, 217.5], ["M9", 287.6, 225.0], ["M9", 287.6, 232.5],
  ["M9", 270.8, 267.5], ["M9", 270.8, 275.0], ["M9", 270.8, 282.5], ["M9", 279.2, 267.5], ["M9", 279.2, 275.0], ["M9", 279.2, 282.5],
  ["M9", 287.6, 267.5], ["M9", 287.6, 275.0], ["M9", 287.6, 282.5], ["M9", 270.8, 317.5], ["M9", 270.8, 325.0], ["M9", 270.8, 332.5],
  ["M9", 279.2, 317.5], ["M9", 279.2, 325.0], ["M9", 279.2, 332.5], ["M9", 287.6, 317.5], ["M9", 287.6, 325.0], ["M9", 287.6, 332.5],
  ["M9", 321.2, 17.5], ["M9", 321.2, 25.0], ["M9", 321.2, 32.5], ["M9", 329.6, 17.5], ["M9", 329.6, 25.0], ["M9", 329.6, 32.5],
  ["M9", 338.0, 17.5], ["M9", 338.0, 25.0], ["M9", 338.0, 32.5], ["M9", 321.2, 67.5], ["M9", 321.2, 75.0], ["M9", 321.2, 82.5],
  ["M9", 329.6, 67.5], ["M9", 329.6, 75.0], ["M9", 329.6, 82.5], ["M9", 338.0, 67.5], ["M9", 338.0, 75.0], ["M9", 338.0, 82.5],
  ["M9", 321.2, 117.5], ["M9", 321.2, 125.0], ["M9", 321.2, 132.5], ["M9", 329.6, 117.5], ["M9", 329.6, 125.0], ["M9", 329.6, 132.5],
  ["M9", 338.0, 117.5], ["M9", 338.0, 125.0], ["M9", 338.0, 132.5], ["M9", 321.2, 167.5], ["M9", 321.2, 175.0], ["M9", 321.2, 182.5],
  ["M9", 329.6, 167.5], ["M9", 329.6, 175.0], ["M9", 329.6, 182.5], ["M9", 338.0, 167.5], ["M9", 338.0, 175.0], ["M9", 338.0, 182.5],
  ["M9", 321.2, 217.5], ["M9", 321.2, 225.0], ["M9", 321.2, 232.5], ["M9", 329.6, 217.5], ["M9", 329.6, 225.0], ["M9", 329.6, 232.5],
  ["M9", 338.0, 217.5], ["M9", 338.0, 225.0], ["M9", 338.0, 232.5], ["M9", 321.2, 267.5], ["M9", 321.2, 275.0], ["M9", 321.2, 282.5],
  ["M9", 329.6, 267.5], ["M9", 329.6, 275.0], ["M9", 329.6, 282.5], ["M9", 338.0, 267.5], ["M9", 338.0, 275.0], ["M9", 338.0, 282.5],
  ["M9", 321.2, 317.5], ["M9", 321.2, 325.0], ["M9", 321.2, 332.5], ["M9", 329.6, 317.5], ["M9", 329.6, 325.0], ["M9", 329.6, 332.5],
  ["M9", 338.0, 317.5], ["M9", 338.0, 325.0], ["M9", 338.0, 332.5], ["M9", 371.6, 17.5], ["M9", 371.6, 25.0], ["M9", 371.6, 32.5],
  ["M9", 380.0, 17.5], ["M9", 380.0, 25.0], ["M9", 380.0, 32.5], ["M9", 388.4, 17.5], ["M9", 388.4, 25.0], ["M9", 388.4, 32.5],
  ["M9", 371.6, 67.5], ["M9", 371.6, 75.0], ["M9", 371.6, 82.5], ["M9", 380.0, 67.5], ["M9", 380.0, 75.0], ["M9", 380.0, 82.5],
  ["M9", 388.4, 67.5], ["M9", 388.4, 75.0], ["M9", 388.4, 82.5], ["M9", 371.6, 117.5], ["M9", 371.6, 125.0], ["M9", 371.6, 132.5],
  ["M9", 380.0, 117.5], ["M9", 380.0, 125.0], ["M9", 380.0, 132.5], ["M9", 388.4, 117.5], ["M9", 388.4, 125.0], ["M9", 388.4, 132.5],
  ["M9", 371.6, 167.5], ["M9", 371.6, 175.0], ["M9", 371.6, 182.5], ["M9", 380.0, 167.5], ["M9", 380.0, 175.0], ["M9", 380.0, 182.5],
  ["M9", 388.4, 167.5], ["M9", 388.4, 175.0], ["M9", 388.4, 182.5], ["M9", 371.6, 217.5], ["M9", 371.6, 225.0], ["M9", 371.6, 232.5],
  ["M9", 380.0, 217.5], ["M9", 380.0, 225.0], ["M9", 380.0, 232.5], ["M9", 388.4, 217.5], ["M9", 388.4, 225.0], ["M9", 388.4, 232.5],
  ["M9", 371.6, 267.5], ["M9", 371.6, 275.0], ["M9", 371.6, 282.5], ["M9", 380.0, 267.5], ["M9", 380.0, 275.0], ["M9", 380.0, 282.5],
  ["M9", 388.4, 267.5], ["M9", 388.4, 275.0], ["M9", 388.4, 282.5], ["M9", 371.6, 317.5], ["M9", 371.6, 325.0], ["M9", 371.6, 332.5],
  ["M9", 380.0, 317.5], ["M9", 380.0, 325.0], ["M9", 380.0, 332.5], ["M9", 388.4, 317.5], ["M9", 388.4, 325.0], ["M9", 388.4, 332.5],
  ["M9", 422.0, 17.5], ["M9", 422.0, 25.0], ["M9", 422.0, 32.5], ["M9", 430.4, 17.5], ["M9", 430.4, 25.0], ["M9", 430.4, 32.5],
  ["M9", 438.8, 17.5], ["M9", 438.8, 25.0], ["M9", 438.8, 32.5], ["M9", 422.0, 67.5], ["M9", 422.0, 75.0], ["M9", 422.0, 82.5],
  ["M9", 430.4, 67.5], ["M9", 430.4, 75.0], ["M9", 430.4, 82.5], ["M9", 438.8, 67.5], ["M9", 438.8, 75.0], ["M9", 438.8, 82.5],
  ["M9", 422.0, 117.5], ["M9", 422.0, 125.0], ["M9", 422.0, 132.5], ["M9", 430.4, 117.5], ["M9", 430.4, 125.0], ["M9", 430.4, 132.5],
  ["M9", 438.8, 117.5], ["M9", 438.8, 125.0], ["M9", 438.8, 132.5], ["M9", 422.0, 167.5], ["M9", 422.0, 175.0], ["M9", 422.0, 182.5],
  ["M9", 430.4, 167.5], ["M9", 430.4, 175.0], ["M9", 430.4, 182.5], ["M9", 438.8, 167.5], ["M9", 438.8, 175.0], ["M9", 438.8, 182.5],
  ["M9", 422.0, 217.5], ["M9", 422.0, 225.0], ["M9", 422.0, 232.5], ["M9", 430.4, 217.5], ["M9", 430.4, 225.0], ["M9", 430.4, 232.5],
  ["M9", 438.8, 217.5], ["M9", 438.8, 225.0], ["M9", 438.8, 232.5], ["M9", 422.0, 267.5], ["M9", 422.0, 275.0], ["M9", 422.0, 282.5],
  ["M9", 430.4, 267.5], ["M9", 430.4, 275.0], ["M9", 430.4, 282.5], ["M9", 438.8, 267.5], ["M9", 438.8, 275.0], ["M9", 438.8, 282.5],
  ["M9", 422.0, 317.5], ["M9", 422.0, 325.0], ["M9", 422.0, 332.5], ["M9", 430.4, 317.5], ["M9", 430.4, 325.0], ["M9", 430.4, 332.5],
  ["M9", 438.8, 317.5], ["M9", 438.8, 325.0], ["M9", 438.8, 332.5], ["M9", 472.4, 17.5], ["M9", 472.4, 25.0], ["M9", 472.4, 32.5],
  ["M9", 480.8, 17.5], ["M9", 480.8, 25.0], ["M9", 480.8, 32.5], ["M9", 489.2, 17.5], ["M9", 489.2, 25.0], ["M9", 489.2, 32.5],
  ["M9", 472.4, 67.5], ["M9", 472.4, 75.0], ["M9", 472.4, 82.5], ["M9", 480.8, 67.5], ["M9", 480.8, 75.0], ["M9", 480.8, 82.5],
  ["M9", 489.2, 67.5], ["M9", 489.2, 75.0], ["M9", 489.2, 82.5], ["M9", 472.4, 117.5], ["M9", 472.4, 125.0], ["M9", 472.4, 132.5],
  ["M9", 480.8, 117.5], ["M9", 480.8, 125.0], ["M9", 480.8, 132.5], ["M9", 489.2, 117.5], ["M9", 489.2, 125.0], ["M9", 489.2, 132.5],
  ["M9", 472.4, 167.5], ["M9", 472.4, 175.0], ["M9", 472.4, 182.5], ["M9", 480.8, 167.5], ["M9", 480.8, 175.0], ["M9", 480.8, 182.5],
  ["M9", 489.2, 167.5], ["M9", 489.2, 175.0], ["M9", 489.2, 182.5], ["M9", 472.4, 217.5], ["M9", 472.4, 225.0], ["M9", 472.4, 232.5],
  ["M9", 480.8, 217.5], ["M9", 480.8, 225.0], ["M9", 480.8, 232.5], ["M9", 489.2, 217.5], ["M9", 489.2, 225.0], ["M9", 489.2, 232.5],
  ["M9", 472.4, 267.5], ["M9", 472.4, 275.0], ["M9", 472.4, 282.5], ["M9", 480.8, 267.5], ["M9", 480.8, 275.0], ["M9", 480.8, 282.5],
  ["M9", 489.2, 267.5], ["M9", 489.2, 275.0], ["M9", 489.2, 282.5], ["M9", 472.4, 317.5], ["M9", 472.4, 325.0], ["M9", 472.4, 332.5],
  ["M9", 480.8, 317.5], ["M9", 480.8, 325.0], ["M9", 480.8, 332.5], ["M9", 489.2, 317.5], ["M9", 489.2, 325.0], ["M9", 489.2, 332.5],
]
