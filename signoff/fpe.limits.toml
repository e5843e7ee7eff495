# Scarp-FPE sign-off limits, from the requirements (SS 0.63 V 100 C, hold also at FF)
kind = "block"
kit = "asap7"

# about 50,000 cells planned; the ceiling is twice that
cells = 100000

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "stream_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "stream_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# stream inputs, west (input stream) and east (out_ready)
[[timing.port]]
name = ["in_valid", "in_data", "out_ready"]
modes = ["func"]
input_ns = [0.0, 1.1]

# stream outputs, east (output stream) and west (in_ready)
[[timing.port]]
name = ["out_valid", "out_data", "in_ready"]
modes = ["func"]
output_ns = [0.0, 1.0]

# frame-done and error flags, core clock
[[timing.port]]
name = ["flag_done", "flag_error"]
modes = ["func"]
output_ns = [0.0, 0.5]

# any other port in functional mode (test ports), held as the flags
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads at every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the delay-line register file is held to the FIFO figure, since power is added by macro type
[power]
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_64x64 = 1.5 }

[[goal]]
figure = "bench_frame_cycles"
max = 67000

[[goal]]
figure = "bench_latency_cycles"
max = 86000

[[goal]]
figure = "bench_snr_db"
min = 60

# outline at RTL freeze: 3:2 at 53% starting utilization, die 328.86 x 219.24 um (72,099.3 um2), held from both sides
[[goal]]
figure = "die_area_um2"
min = 72099
max = 72100
