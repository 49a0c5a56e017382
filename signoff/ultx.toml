include = ["signoff/ultx.limits.toml", "signoff/ultx.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# the chip grid's feed points, written again by the flow's finishing stage
[[rebuilt]]
committed = "signoff/ultx.power.toml"
built = "build/flow/power.toml"

[[mode]]
name = "func"
sdc = ["flow/sdc/ultx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ultx_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; the RTL declares the scan ports with scan_out tied low"

# scan shift keeps the functional budgets, taken at the 5 ns shift clock
[[timing.port]]
name = "qam_*"
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "dfe_*"
modes = ["shift"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = "sym_strobe"
modes = ["shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# scan ports are timed in both modes, since the chains exist in the functional netlist too
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
