include = ["signoff/alterf_rce.limits.toml", "signoff/alterf_rce.bumps.toml"]
design = "designs/alterf_rce.json"

[files]
synth = "build/alterf_rce/synth.v"
odb = "build/alterf_rce/final.odb"
gds = "build/alterf_rce/final.gds"

# Scan ports in functional mode: each chain is timed on its own domain's clock, and the tester
# holds the pins, so 100 ps are given outside
# Power and IR at full load: the workload run's window in which every slice encodes, fed from the
# bumps (their sources are in the bumps file)
[power]
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_clk"]
modes = ["func"]
input_ns = [0.0, 0.10]
output_ns = [0.0, 0.10]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[mode]]
name = "func"
sdc = ["constraints/alterf_rce.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alterf_rce.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "rce_slice"
lef = "build/rce_slice/abstract/rce_slice.lef"
gds = "build/rce_slice/final.gds"
lib = { slow = "build/rce_slice/abstract/rce_slice_ss.lib", typical = "build/rce_slice/abstract/rce_slice_tt.lib", fast = "build/rce_slice/abstract/rce_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's four chains stitched by location after placement"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "outside reset pins, asserted and released through two-flop synchronizers"
