# Parowan-DME, revision A
include = "signoff/parowan_dme.limits.toml"
design = "design.json"

[files]
synth = "build/synth/parowan_dme.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
