# Parowan-DME, revision A1: revision A with the block sequence number in
# header bits 47:44, made in metal alone on revision A's spare cells
include = "signoff/parowan_dme.limits.toml"
name = "parowan_dme-reva1"
design = "design_reva1.json"

[files]
synth = "build/reva1/synth/parowan_dme.v"
def = "build/reva1/layout/final.def"
gds = "build/reva1/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/parowan_dme.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/parowan_dme.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.sv"]

# The same bench with checkers bound inside the lanes and on the clock gate
# cells, which the bench itself may not do. Coverage and mutants run it.
[[extra_bench]]
top = "parowan_dme_tb"
files = ["build/reva1/src/tb/dme_bench_pkg.sv", "build/reva1/src/tb/parowan_dme_tb.sv", "build/reva1/src/tb/dme_index_checks.sv", "build/reva1/src/tb/dme_lane_checks.sv"]
plusargs = [
  "+test=workload",
  "+test=workload_shared",
  "+test=mixed",
  "+test=config",
  "+test=edges",
  "+test=stalls +seed=1",
  "+test=stalls +seed=2",
  "+test=fill",
  "+test=errors",
  "+test=reset",
  "+test=reset_random +verilator+rand+reset+2 +verilator+seed+7",
  "+test=sequence +verilator+rand+reset+2 +verilator+seed+3",
]

# Scan is stitched in the layout, so equivalence compares mode func only.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# Bits 127:110 of a south beat are reserved in every packet: headers end at
# bit 68 and payload beats at bit 109.
[[allow]]
what = "unread_input"
names = ["s_data[110]", "s_data[111]", "s_data[112]", "s_data[113]", "s_data[114]", "s_data[115]", "s_data[116]", "s_data[117]", "s_data[118]", "s_data[119]", "s_data[120]", "s_data[121]", "s_data[122]", "s_data[123]", "s_data[124]", "s_data[125]", "s_data[126]", "s_data[127]"]
reason = "reserved bits of the south stream, ignored by the specification"

# Hand-off views: the committed ones must equal those that make handoff
# builds from the routed layout.
[[rebuilt]]
committed = "views/revision_a1/*.lef"
built = "build/handoff/revision_a1/*.lef"

[[rebuilt]]
committed = "views/revision_a1/*.lib"
built = "build/handoff/revision_a1/*.lib"

[[rebuilt]]
committed = "views/revision_a1/*.sdc"
built = "build/handoff/revision_a1/*.sdc"

# The large views are compared by their checksums.
[[rebuilt]]
committed = "views/revision_a1/MANIFEST.sha256"
built = "build/handoff/revision_a1/MANIFEST.sha256"

# Revision A1 changes only wires and vias of revision A's final layout: the
# change's gates are spare cells that revision A already holds, connected in
# metal. The changed nets route on M2 to M5. M1 and V1 change where the new
# wires land on cell pins, and V5 and M6 at one via stack of a count flop's
# scan net, whose old route goes with it; every mask from V6 up is held.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "outline", "pin_order", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]

# Bumps
# Written by scripts/bump_sources.py from the final layout's bump points
# (make bump-sources). C4 bumps stand in columns 50 um apart from x = 10 um,
# and VDD and VSS alternate every 25 um along each column from y = 9.375 um.
# A bump is a 16 um pad, given as three points along each M9 strap of its net
# under the pad; a point past the end of a strap is moved onto it.
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_64x256 = 2.0
sources.VDD = [
  ["M9", 3, 2.651], ["M9", 3, 9.375], ["M9", 3, 16.875],
  ["M9", 3, 51.875], ["M9", 3, 59.375], ["M9", 3, 66.875],
  ["M9", 3, 101.875], ["M9", 3, 109.375], ["M9", 3, 116.875],
  ["M9", 3, 151.875], ["M9", 3, 159.375], ["M9", 3, 161.509],
  ["M9", 7, 2.651], ["M9", 7, 9.375], ["M9", 7, 16.875],
  ["M9", 7, 51.875], ["M9", 7, 59.375], ["M9", 7, 66.875],
  ["M9", 7, 101.875], ["M9", 7, 109.375], ["M9", 7, 116.875],
  ["M9", 7, 151.875], ["M9", 7, 159.375], ["M9", 7, 161.509],
  ["M9", 11, 2.651], ["M9", 11, 9.375], ["M9", 11, 16.875],
  ["M9", 11, 51.875], ["M9", 11, 59.375], ["M9", 11, 66.875],
  ["M9", 11, 101.875], ["M9", 11, 109.375], ["M9", 11, 116.875],
  ["M9", 11, 151.875], ["M9", 11, 159.375], ["M9", 11, 161.509],
  ["M9", 15, 2.651], ["M9", 15, 9.375], ["M9", 15, 16.875],
  ["M9", 15, 51.875], ["M9", 15, 59.375], ["M9", 15, 66.875],
  ["M9", 15, 101.875], ["M9", 15, 109.375], ["M9", 15, 116.875],
  ["M9", 15, 151.875], ["M9", 15, 159.375], ["M9", 15, 161.509],
  ["M9", 55, 2.651], ["M9", 55, 9.375], ["M9", 55, 16.875],
  ["M9", 55, 51.875], ["M9", 55, 59.375], ["M9", 55, 66.875],
  ["M9", 55, 101.875], ["M9", 55, 109.375], ["M9", 55, 116.875],
  ["M9", 55, 151.875], ["M9", 55, 159.375], ["M9", 55, 161.509],
  ["M9", 59, 2.651], ["M9", 59, 9.375], ["M9", 59, 16.875],
  ["M9", 59, 51.875], ["M9", 59, 59.375], ["M9", 59, 66.875],
  ["M9", 59, 101.875], ["M9", 59, 109.375], ["M9", 59, 116.875],
  ["M9", 59, 151.875], ["M9", 59, 159.375], ["M9", 59, 161.509],
  ["M9", 63, 2.651], ["M9", 63, 9.375], ["M9", 63, 16.875],
  ["M9", 63, 51.875], ["M9", 63, 59.375], ["M9", 63, 66.875],
  ["M9", 63, 101.875], ["M9", 63, 109.375], ["M9", 63, 116.875],
  ["M9", 63, 151.875], ["M9", 63, 159.375], ["M9", 63, 161.509],
  ["M9", 67, 2.651], ["M9", 67, 9.375], ["M9", 67, 16.875],
  ["M9", 67, 51.875], ["M9", 67, 59.375], ["M9", 67, 66.875],
  ["M9", 67, 101.875], ["M9", 67, 109.375], ["M9", 67, 116.875],
  ["M9", 67, 151.875], ["M9", 67, 159.375], ["M9", 67, 161.509],
  ["M9", 103, 2.651], ["M9", 103, 9.375], ["M9", 103, 16.875],
  ["M9", 103, 51.875], ["M9", 103, 59.375], ["M9", 103, 66.875],
  ["M9", 103, 101.875], ["M9", 103, 109.375], ["M9", 103, 116.875],
  ["M9", 103, 151.875], ["M9", 103, 159.375], ["M9", 103, 161.509],
  ["M9", 107, 2.651], ["M9", 107, 9.375], ["M9", 107, 16.875],
  ["M9", 107, 51.875], ["M9", 107, 59.375], ["M9", 107, 66.875],
  ["M9", 107, 101.875], ["M9", 107, 109.375], ["M9", 107, 116.875],
  ["M9", 107, 151.875], ["M9", 107, 159.375], ["M9", 107, 161.509],
  ["M9", 111, 2.651], ["M9", 111, 9.375], ["M9", 111, 16.875],
  ["M9", 111, 51.875], ["M9", 111, 59.375], ["M9", 111, 66.875],
  ["M9", 111, 101.875], ["M9", 111, 109.375], ["M9", 111, 116.875],
  ["M9", 111, 151.875], ["M9", 111, 159.375], ["M9", 111, 161.509],
  ["M9", 115, 2.651], ["M9", 115, 9.375], ["M9", 115, 16.875],
  ["M9", 115, 51.875], ["M9", 115, 59.375], ["M9", 115, 66.875],
  ["M9", 115, 101.875], ["M9", 115, 109.375], ["M9", 115, 116.875],
  ["M9", 115, 151.875], ["M9", 115, 159.375], ["M9", 115, 161.509],
  ["M9", 155, 2.651], ["M9", 155, 9.375], ["M9", 155, 16.875],
  ["M9", 155, 51.875], ["M9", 155, 59.375], ["M9", 155, 66.875],
  ["M9", 155, 101.875], ["M9", 155, 109.375], ["M9", 155, 116.875],
  ["M9", 155, 151.875], ["M9", 155, 159.375], ["M9", 155, 161.509],
  ["M9", 159, 2.651], ["M9", 159, 9.375], ["M9", 159, 16.875],
  ["M9", 159, 51.875], ["M9", 159, 59.375], ["M9", 159, 66.875],
  ["M9", 159, 101.875], ["M9", 159, 109.375], ["M9", 159, 116.875],
  ["M9", 159, 151.875], ["M9", 159, 159.375], ["M9", 159, 161.509],
  ["M9", 163, 2.651], ["M9", 163, 9.375], ["M9", 163, 16.875],
  ["M9", 163, 51.875], ["M9", 163, 59.375], ["M9", 163, 66.875],
  ["M9", 163, 101.875], ["M9", 163, 109.375], ["M9", 163, 116.875],
  ["M9", 163, 151.875], ["M9", 163, 159.375], ["M9", 163, 161.509],
  ["M9", 167, 2.651], ["M9", 167, 9.375], ["M9", 167, 16.875],
  ["M9", 167, 51.875], ["M9", 167, 59.375], ["M9", 167, 66.875],
  ["M9", 167, 101.875], ["M9", 167, 109.375], ["M9", 167, 116.875],
  ["M9", 167, 151.875], ["M9", 167, 159.375], ["M9", 167, 161.509],
  ["M9", 203, 2.651], ["M9", 203, 9.375], ["M9", 203, 16.875],
  ["M9", 203, 51.875], ["M9", 203, 59.375], ["M9", 203, 66.875],
  ["M9", 203, 101.875], ["M9", 203, 109.375], ["M9", 203, 116.875],
  ["M9", 203, 151.875], ["M9", 203, 159.375], ["M9", 203, 161.509],
  ["M9", 207, 2.651], ["M9", 207, 9.375], ["M9", 207, 16.875],
  ["M9", 207, 51.875], ["M9", 207, 59.375], ["M9", 207, 66.875],
  ["M9", 207, 101.875], ["M9", 207, 109.375], ["M9", 207, 116.875],
  ["M9", 207, 151.875], ["M9", 207, 159.375], ["M9", 207, 161.509],
  ["M9", 211, 2.651], ["M9", 211, 9.375], ["M9", 211, 16.875],
  ["M9", 211, 51.875], ["M9", 211, 59.375], ["M9", 211, 66.875],
  ["M9", 211, 101.875], ["M9", 211, 109.375], ["M9", 211, 116.875],
  ["M9", 211, 151.875], ["M9", 211, 159.375], ["M9", 211, 161.509],
  ["M9", 215, 2.651], ["M9", 215, 9.375], ["M9", 215, 16.875],
  ["M9", 215, 51.875], ["M9", 215, 59.375], ["M9", 215, 66.875],
  ["M9", 215, 101.875], ["M9", 215, 109.375], ["M9", 215, 116.875],
  ["M9", 215, 151.875], ["M9", 215, 159.375], ["M9", 215, 161.509],
  ["M9", 255, 2.651], ["M9", 255, 9.375], ["M9", 255, 16.875],
  ["M9", 255, 51.875], ["M9", 255, 59.375], ["M9", 255, 66.875],
  ["M9", 255, 101.875], ["M9", 255, 109.375], ["M9", 255, 116.875],
  ["M9", 255, 151.875], ["M9", 255, 159.375], ["M9", 255, 161.509],
  ["M9", 259, 2.651], ["M9", 259, 9.375], ["M9", 259, 16.875],
  ["M9", 259, 51.875], ["M9", 259, 59.375], ["M9", 259, 66.875],
  ["M9", 259, 101.875], ["M9", 259, 109.375], ["M9", 259, 116.875],
  ["M9", 259, 151.875], ["M9", 259, 159.375], ["M9", 259, 161.509],
]
sources.VSS = [
  ["M9", 5, 26.875], ["M9", 5, 34.375], ["M9", 5, 41.875],
  ["M9", 5, 76.875], ["M9", 5, 84.375], ["M9", 5, 91.875],
  ["M9", 5, 126.875], ["M9", 5, 134.375], ["M9", 5, 141.875],
  ["M9", 9, 26.875], ["M9", 9, 34.375], ["M9", 9, 41.875],
  ["M9", 9, 76.875], ["M9", 9, 84.375], ["M9", 9, 91.875],
  ["M9", 9, 126.875], ["M9", 9, 134.375], ["M9", 9, 141.875],
  ["M9", 13, 26.875], ["M9", 13, 34.375], ["M9", 13, 41.875],
  ["M9", 13, 76.875], ["M9", 13, 84.375], ["M9", 13, 91.875],
  ["M9", 13, 126.875], ["M9", 13, 134.375], ["M9", 13, 141.875],
  ["M9", 17, 26.875], ["M9", 17, 34.375], ["M9", 17, 41.875],
  ["M9", 17, 76.875], ["M9", 17, 84.375], ["M9", 17, 91.875],
  ["M9", 17, 126.875], ["M9", 17, 134.375], ["M9", 17, 141.875],
  ["M9", 53, 26.875], ["M9", 53, 34.375], ["M9", 53, 41.875],
  ["M9", 53, 76.875], ["M9", 53, 84.375], ["M9", 53, 91.875],
  ["M9", 53, 126.875], ["M9", 53, 134.375], ["M9", 53, 141.875],
  ["M9", 57, 26.875], ["M9", 57, 34.375], ["M9", 57, 41.875],
  ["M9", 57, 76.875], ["M9", 57, 84.375], ["M9", 57, 91.875],
  ["M9", 57, 126.875], ["M9", 57, 134.375], ["M9", 57, 141.875],
  ["M9", 61, 26.875], ["M9", 61, 34.375], ["M9", 61, 41.875],
  ["M9", 61, 76.875], ["M9", 61, 84.375], ["M9", 61, 91.875],
  ["M9", 61, 126.875], ["M9", 61, 134.375], ["M9", 61, 141.875],
  ["M9", 65, 26.875], ["M9", 65, 34.375], ["M9", 65, 41.875],
  ["M9", 65, 76.875], ["M9", 65, 84.375], ["M9", 65, 91.875],
  ["M9", 65, 126.875], ["M9", 65, 134.375], ["M9", 65, 141.875],
  ["M9", 105, 26.875], ["M9", 105, 34.375], ["M9", 105, 41.875],
  ["M9", 105, 76.875], ["M9", 105, 84.375], ["M9", 105, 91.875],
  ["M9", 105, 126.875], ["M9", 105, 134.375], ["M9", 105, 141.875],
  ["M9", 109, 26.875], ["M9", 109, 34.375], ["M9", 109, 41.875],
  ["M9", 109, 76.875], ["M9", 109, 84.375], ["M9", 109, 91.875],
  ["M9", 109, 126.875], ["M9", 109, 134.375], ["M9", 109, 141.875],
  ["M9", 113, 26.875], ["M9", 113, 34.375], ["M9", 113, 41.875],
  ["M9", 113, 76.875], ["M9", 113, 84.375], ["M9", 113, 91.875],
  ["M9", 113, 126.875], ["M9", 113, 134.375], ["M9", 113, 141.875],
  ["M9", 117, 26.875], ["M9", 117, 34.375], ["M9", 117, 41.875],
  ["M9", 117, 76.875], ["M9", 117, 84.375], ["M9", 117, 91.875],
  ["M9", 117, 126.875], ["M9", 117, 134.375], ["M9", 117, 141.875],
  ["M9", 153, 26.875], ["M9", 153, 34.375], ["M9", 153, 41.875],
  ["M9", 153, 76.875], ["M9", 153, 84.375], ["M9", 153, 91.875],
  ["M9", 153, 126.875], ["M9", 153, 134.375], ["M9", 153, 141.875],
  ["M9", 157, 26.875], ["M9", 157, 34.375], ["M9", 157, 41.875],
  ["M9", 157, 76.875], ["M9", 157, 84.375], ["M9", 157, 91.875],
  ["M9", 157, 126.875], ["M9", 157, 134.375], ["M9", 157, 141.875],
  ["M9", 161, 26.875], ["M9", 161, 34.375], ["M9", 161, 41.875],
  ["M9", 161, 76.875], ["M9", 161, 84.375], ["M9", 161, 91.875],
  ["M9", 161, 126.875], ["M9", 161, 134.375], ["M9", 161, 141.875],
  ["M9", 165, 26.875], ["M9", 165, 34.375], ["M9", 165, 41.875],
  ["M9", 165, 76.875], ["M9", 165, 84.375], ["M9", 165, 91.875],
  ["M9", 165, 126.875], ["M9", 165, 134.375], ["M9", 165, 141.875],
  ["M9", 205, 26.875], ["M9", 205, 34.375], ["M9", 205, 41.875],
  ["M9", 205, 76.875], ["M9", 205, 84.375], ["M9", 205, 91.875],
  ["M9", 205, 126.875], ["M9", 205, 134.375], ["M9", 205, 141.875],
  ["M9", 209, 26.875], ["M9", 209, 34.375], ["M9", 209, 41.875],
  ["M9", 209, 76.875], ["M9", 209, 84.375], ["M9", 209, 91.875],
  ["M9", 209, 126.875], ["M9", 209, 134.375], ["M9", 209, 141.875],
  ["M9", 213, 26.875], ["M9", 213, 34.375], ["M9", 213, 41.875],
  ["M9", 213, 76.875], ["M9", 213, 84.375], ["M9", 213, 91.875],
  ["M9", 213, 126.875], ["M9", 213, 134.375], ["M9", 213, 141.875],
  ["M9", 217, 26.875], ["M9", 217, 34.375], ["M9", 217, 41.875],
  ["M9", 217, 76.875], ["M9", 217, 84.375], ["M9", 217, 91.875],
  ["M9", 217, 126.875], ["M9", 217, 134.375], ["M9", 217, 141.875],
  ["M9", 253, 26.875], ["M9", 253, 34.375], ["M9", 253, 41.875],
  ["M9", 253, 76.875], ["M9", 253, 84.375], ["M9", 253, 91.875],
  ["M9", 253, 126.875], ["M9", 253, 134.375], ["M9", 253, 141.875],
  ["M9", 257, 26.875], ["M9", 257, 34.375], ["M9", 257, 41.875],
  ["M9", 257, 76.875], ["M9", 257, 84.375], ["M9", 257, 91.875],
  ["M9", 257, 126.875], ["M9", 257, 134.375], ["M9", 257, 141.875],
]
