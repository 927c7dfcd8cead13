# Valladolid-NQE sign-off limits for the coalescing-time ECO, from the specification (the same limits as the block)
kind = "block"
kit = "asap7"
cells = 48000                        # the planned standard cells; sign-off allows 1.5 times this

[limits]
ir_drop_pct = 3                      # static drop on each rail

[routing]
top_layer = "M7"                     # signals on M1 to M7; M8 and M9 carry power only

[power.macro_mw]                     # SRAM power assumed for the drop
fakeram_256x128 = 1.6
fakeram7_64x256 = 1.6
fakeram7_256x34 = 0.7
fakeram7_256x32 = 0.7

# Core clock, 850 MHz; scan shift, 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets, from the mean clock arrival at the port registers
[[timing.port]]
name = ["hrq_*", "hrd_*", "hwr_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["ftx_*", "frx_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["dbc_*", "msi_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Sustained throughput and fixed latencies, from the bench's FIGURE lines
[[goal]]
figure = "bench_cycles_per_command"
max = 8.0

[[goal]]
figure = "bench_cycles_per_completion"
max = 8.0

[[goal]]
figure = "bench_command_latency"
max = 10

[[goal]]
figure = "bench_completion_latency"
max = 12

# Die outline frozen at RTL freeze: 349.272 x 142.560 um
[[goal]]
figure = "die_area_um2"
min = 49792.1
max = 49792.3
