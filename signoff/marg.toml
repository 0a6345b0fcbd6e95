include = "signoff/marg.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/marg/base/1_2_yosys.v"
odb = "build/flow/results/asap7/marg/base/6_final.odb"
gds = "build/flow/results/asap7/marg/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# Power is read over the update passes alone, where all lanes issue every
# cycle; the bench prints the window's ends.
[power]
from_ns = "update_start_ns"
to_ns = "update_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chained after global placement"
