kind = "block"
kit = "asap7"
cells = 102000

[routing]
top_layer = "M7"

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 1.5

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "shift", "capture"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.026667]

[[timing.clock]]
name = ["clk_rx"]
modes = ["func", "shift", "capture"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "shift", "capture"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["rx_data*", "rx_valid", "rx_sync"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 0.512]

[[timing.port]]
name = ["m_axis_tdata*", "m_axis_tvalid", "m_axis_tlast"]
modes = ["func", "shift", "capture"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["m_axis_tready"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp", "irq"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_throughput_gbps"
min = 100.0

[[goal]]
figure = "die_area_um2"
min = 51814.0
max = 51815.0
