# Burst receiver engine limits, tap-hold ECO of the 1.1 GHz grade
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 1.0

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Burst input, west edge
[[timing.port]]
name = "burst_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Symbol output, east edge
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Configuration ring, north edge
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Clock, reset and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power for IR analysis
[power]
macro_mw = { fakeram7_64x256 = 4.0, fakeram7_128x64 = 2.0 }

# Four SRAM macros at full size: 2 x 1556.1 + 2 x 361.152 um2
[[goal]]
figure = "macro_area_um2"
min = 3834.0

# One dual-polarization symbol per cycle through the payload
[[goal]]
figure = "bench_payload_symbols_per_cycle"
min = 1.0

# Acquisition holds the input at most 1,400 cycles per burst
[[goal]]
figure = "bench_acquisition_hold_cycles"
max = 1400

# PLL locked and equalizer trained within the preamble, offsets to 1/8 of the symbol rate
[[goal]]
figure = "bench_payload_symbol_errors"
max = 0

# Same outline as the 1.0 GHz block, so the grade is a drop-in: die
# 172.37 x 108.54 um around a 1.6:1 core of 170.21 x 106.38 um
[[goal]]
figure = "die_area_um2"
min = 18708.0
max = 18709.6
