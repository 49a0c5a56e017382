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

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.capture"]
modes = ["func"]
reason = "the core reset pin enters only the two-flop synchronizer of ultx_reset_sync, which takes both edges"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.u_sync.capture"]
modes = ["func"]
reason = "the register reset pin enters only the two-flop synchronizer of ultx_reset_sync, which takes both edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.done", "u_bridge.redo"]
reason = "the register bridge's request and acknowledge form a four-phase handshake, and its request to repeat an access undone by a core reset is a level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_we", "u_bridge.hold_addr", "u_bridge.hold_wdata"]
reason = "the register side holds the access while its request is high, and the core side copies it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.done_rdata"]
reason = "the core side holds the read data while its acknowledge is high, and the register side copies them only on the synchronized acknowledge"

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

# coverage exclusions: code that no input can reach
[[coverage.exclude]]
module = "ultx_agu"
text = ["default: location = base;"]
reason = "factor is the stage factor code from the transform control, which issues only FACTOR2, FACTOR3 and FACTOR5 (0 to 2), so the default arm of the placement case never runs"

[[coverage.exclude]]
module = "ultx_csr"
text = ["desc_index < 4'(SYMBOLS)"]
reason = "desc_index is the sequencer's cursor, which wraps from 13 to 0, so the zero word for indices 14 and 15 is never selected"

[[coverage.exclude]]
module = "ultx_remap"
text = ["default: begin"]
reason = "the mapper state is only ever assigned the six codes IDLE to DRAIN (0 to 5), so the default arm for codes 6 and 7 never runs"

[[coverage.exclude]]
module = "ultx_seq"
text = ["if (!map_busy) begin"]
reason = "the mapper returns to IDLE on the edge at which RUN is seen clear, the same edge that moves the sequencer into STOP, so map_busy is always 0 in STOP"

[[coverage.exclude]]
module = "ultx_transform"
text = ["end else if (start_size.q != '0) begin"]
reason = "a DIT start is always a DFT of 12 * N_RB points, which has the factor 3, so start_size.q is never 0 there and the pure power-of-two arm never runs"

[[coverage.exclude]]
module = "ultx_zc"
text = ["if (length == 12'd0) begin"]
reason = "the generator is started only for a valid reference allocation, whose length is at least 6"
