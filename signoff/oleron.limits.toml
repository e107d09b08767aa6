# Oleron-EIS, flat ASAP7 block: the specification's limits

kind = "block"
kit = "asap7"
cells = 100000                      # twice the 50,000 placed cells estimated

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"                    # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 4.0 }

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# port budgets by interface and mode
[[timing.port]]
name = ["src_axi_*", "dst_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["gyro_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["csr_*", "irq"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

# throughput: 8K60 is 2.50 output samples per core cycle
[[goal]]
figure = "bench_samples_per_kcycle"
min = 2500

# ten 256x128 SRAMs of 1,404.5 um2 each
[[goal]]
figure = "macro_area_um2"
min = 14000

# outline fixed at RTL freeze: 275.184 x 171.99 um, from 52% starting utilization at 1.6:1
[[goal]]
figure = "die_area_um2"
min = 47320
max = 47330

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.595
max = 1.605
