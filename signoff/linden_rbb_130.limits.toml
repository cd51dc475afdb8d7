# Linden-RBB 130 MHz grade sign-off limits, from the specification's targets.
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 33,000 cells; the bar is twice that, since synthesis settings alone move the count by half.
cells = 66000

[limits]
# 2% per rail at 1.25 times the peak-workload power; static drop scales with power, so 2 / 1.25 at the workload's own power.
ir_drop_pct = 1.6

[routing]
# Signals on Metal1 to Metal5; TopMetal1 and TopMetal2 carry the core ring and grid.
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
# Metal fill must pass the kit's density rules.
density = true

# Core clock of the 130 MHz grade, in operation and MBIST.
[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.25]

# Core clock as the scan clock, shift at 25 MHz.
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Forwarded sample clock, 16.32 MHz.
[[timing.clock]]
name = "smp_clk"
modes = ["func", "mbist"]
period_ns = 61.27
uncertainty_ns = [0.05, 0.25]

# SPI clock, up to 20 MHz.
[[timing.clock]]
name = "spi_sck"
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# Sample bus: input delay 25 ns to the forwarded clock.
[[timing.port]]
name = ["smp_i*", "smp_q*"]
modes = ["func", "mbist"]
input_ns = [0.0, 25.0]
against = "pin"

# SPI inputs: input delay 20 ns.
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
against = "pin"

# MISO: output delay 10 ns of the half cycle from the falling edge of SCK.
[[timing.port]]
name = ["spi_miso"]
modes = ["func", "mbist"]
output_ns = [0.0, 10.0]
against = "pin"

# Interrupt and frame pulse: output delay 30 ns on the sample clock.
[[timing.port]]
name = ["irq", "frame_pulse"]
modes = ["func", "mbist"]
output_ns = [0.0, 30.0]
against = "pin"

# Throughput: one pass at one Doppler bin takes 512 cycles plus under 16 of fill.
[[goal]]
figure = "bench_pass_cycles"
max = 527

# Latency: a sample's arrival in the core domain to the last channel's accumulator update.
[[goal]]
figure = "bench_track_latency_cycles"
max = 12

# Outline fixed at RTL freeze: a square die whose core starts at 52% utilization, 2,510 um on a side.
[[goal]]
figure = "die_area_um2"
max = 6300100
