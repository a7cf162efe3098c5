include = "signoff/ive_base.limits.toml"
design = "designs/base.json"
patience = 4

[files]
synth = "build/base/1_synth.v"
odb = "build/base/6_final.odb"
gds = "build/base/6_final.gds"

# functional mode, with scan_en held low
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# scan shift, both clocks at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# activity from the sustained stream, after the tables are loaded
[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# scan chains are stitched after placement; functional mode holds scan_en low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches 16 chains after placement"
