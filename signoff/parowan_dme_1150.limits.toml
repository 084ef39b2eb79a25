# Parowan-DME, speed grade of revision A at 1.15 GHz. The neighbors keep their
# shares of the period (south 65%, north 45%, west 50%); everything else is
# revision A's.
kind = "block"
kit = "asap7"

# Planned size is about 80,000 cells; the bound is twice that.
cells = 160000

[limits]
ir_drop_pct = 2.0

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR drop assumes 2 mW for every SRAM instance
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_64x256 = 2.0

# Core clock, 1.15 GHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.030]

# Scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# South, displacement input: 565 ps (65%) each way
[[timing.port]]
name = "s_*"
modes = ["func"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "s_*"
modes = ["shift"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# North, encoded output: 393 ps (45%) each way
[[timing.port]]
name = "n_*"
modes = ["func"]
input_ns = [0.0, 0.393]
output_ns = [0.0, 0.393]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "n_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# West, reset and test: 434 ps (50%)
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.434]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.434]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.434]
output_ns = [0.0, 0.434]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Clock input
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

# Throughput: a lane takes at most 1,300 cycles for a level-5 triangle, so
# LANES lanes give one every 1,300 / LANES cycles. The trial synthesis set
# LANES to 3: one level-5 triangle every 433 cycles.
[[goal]]
figure = "bench_triangle_cycles"
max = 433

# Revision A's outline, fixed at RTL freeze: 262.656 x 164.160 um (1.6:1).
[[goal]]
figure = "die_area_um2"
max = 43118
