# ultx: the specification's limits for the flat block on the seven-metal ASAP7 stack

kind = "block"
kit = "asap7"

# planned cells: the first synthesis came to about 100,000 with two twiddle multipliers,
# twice the early estimate of 50,000, and signoff's size check allows 1.5 times this
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.904
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# port budgets, functional mode
[[timing.port]]
name = "qam_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "dfe_*"
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = "sym_strobe"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads, every port and mode
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# macro power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64 = 3.0

# sustained throughput: cycles spent on one symbol, against 4384 samples x 9 cycles
[[goal]]
figure = "bench_symbol_cycles"
max = 39456

# outline frozen with the RTL: 52% utilization of the synthesized cells and macros,
# a 1.5:1 core of 302.13 x 201.42 um and 2.16 um margins, so a die of 306.45 x 205.74 um
[[goal]]
figure = "die_area_um2"
min = 62900
max = 63100
