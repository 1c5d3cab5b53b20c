# Wear-DEC header and payload decoder, square derivative: the specification's limits.
# Flat block, one level, a second layout of the release 1.5 RTL. The derivative's
# outline goal stands in its own configuration.
# IHP SG13G2, default corners (slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C).

kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 31,000 placed instances, because synthesis settings alone
# move the count by half. The size check allows 1.5 times this figure.
cells = 62000

[limits]
# 2% of 1.2 V (24 mV) at 1.25 times the power-virus power. Static drop scales
# with current, so the bar at the measured power is 2% / 1.25 = 1.6%.
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# The power-virus window: four back-to-back maximum-length K=7 frames, printed
# by the workload run as FIGURE virus_start_ns and FIGURE virus_end_ns.
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[timing]
# Crossings (TCK to core and back) and asynchronous reset inputs.
max_delay_ns = 8.68

# ---------------------------------------------------------------- clocks
# Core clock, 115.2 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

# AXI4-Lite clock, 57.6 MHz, divided by two from the core clock's source.
[[timing.clock]]
name = ["s_axil_aclk"]
modes = ["func", "mbist"]
period_ns = 17.36
uncertainty_ns = [0.05, 0.26]

# TAP clock, 20 MHz, asynchronous; also the scan shift and capture clock.
[[timing.clock]]
name = ["tck"]
modes = ["func", "scan_shift", "scan_capture", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# ---------------------------------------------------------------- ports
# West edge: soft-symbol input and reconfiguration output.
[[timing.port]]
name = ["sym_*", "cfg_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# East edge: AXI4-Stream master.
[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# North edge: AXI4-Lite slave, against s_axil_aclk.
[[timing.port]]
name = ["s_axil_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

# South edge: JTAG and scan pins, against tck.
[[timing.port]]
name = ["tck", "tms", "tdi", "tdo", "trst_n", "test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["func", "scan_shift", "scan_capture", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# In both scan modes every pin is driven and strobed by the tester at the test clock.
[[timing.port]]
name = ["*"]
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
optional = true

# Every port: a mid-size on-chip driver and a neighbouring block's load.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# ---------------------------------------------------------------- goals
# Payload decoding rate on the workload run; the 27.24 Mb/s mode needs 31.2 M steps/s.
[[goal]]
figure = "bench_payload_msteps_per_s"
min = 31.2

# Header deadline: last PHR soft value in the input register to the
# reconfiguration word in its output register, worst over all runs.
[[goal]]
figure = "bench_max_header_cycles"
max = 7
