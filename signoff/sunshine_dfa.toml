include = "signoff/sunshine_dfa.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/sunshine_dfa.v"
def = "build/flow/def/6_final.def"
gds = "build/flow/results/asap7/sunshine_dfa/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sunshine_dfa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sunshine_dfa_shift.sdc"]

# Macros, with the project's own simulation models
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and stitched after placement; the RTL has the ports only"
