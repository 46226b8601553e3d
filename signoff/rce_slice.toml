include = "signoff/rce_slice.limits.toml"
design = "designs/rce_slice.json"

# The build folder can be set for a run (-D build=...), as make's SLICE can
[vars]
build = "build/rce_slice"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Slice port budgets: every slice pin is registered at the slice edge, so the top keeps 650 ps
# for outputs and 600 ps for inputs, whose valids enable clock gates. An input changes no
# earlier than a top register's clock-to-output at FF.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.025, 0.60]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.025, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[mode]]
name = "func"
sdc = ["constraints/rce_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rce_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the four chains stitched by location after placement"

[[allow]]
what = "constant_output"
names = ["wo_sector_en[0]"]
reason = "every write-out beat writes its low half, so the low sector enable is 1 by the interface's definition"
