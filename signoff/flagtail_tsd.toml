include = "signoff/flagtail_tsd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis"

[power]
workload = "test=workload"
# a chip feeds the block from above, by vias from its own M8 straps down to the M7 pins.
# each rail is fed where M8 straps 45 um apart would cross its pins, a pitch that any chip
# grid over the block meets. the default, every pin fed over its whole length, would leave
# out the drop along M7
sources.VDD = [
    ["M7", 5.248, 25], ["M7", 5.248, 70], ["M7", 5.248, 115], ["M7", 5.248, 160],
    ["M7", 16.048, 25], ["M7", 16.048, 70], ["M7", 16.048, 115], ["M7", 16.048, 160],
    ["M7", 26.848, 25], ["M7", 26.848, 70], ["M7", 26.848, 115], ["M7", 26.848, 160],
    ["M7", 37.648, 25], ["M7", 37.648, 70], ["M7", 37.648, 115], ["M7", 37.648, 160],
    ["M7", 48.448, 25], ["M7", 48.448, 70], ["M7", 48.448, 115], ["M7", 48.448, 160],
    ["M7", 59.248, 25], ["M7", 59.248, 70], ["M7", 59.248, 115], ["M7", 59.248, 160],
    ["M7", 70.048, 25], ["M7", 70.048, 70], ["M7", 70.048, 115], ["M7", 70.048, 160],
    ["M7", 80.848, 25], ["M7", 80.848, 70], ["M7", 80.848, 115], ["M7", 80.848, 160],
    ["M7", 91.648, 25], ["M7", 91.648, 70], ["M7", 91.648, 115], ["M7", 91.648, 160],
    ["M7", 102.448, 25], ["M7", 102.448, 70], ["M7", 102.448, 115], ["M7", 102.448, 160],
    ["M7", 113.248, 25], ["M7", 113.248, 70], ["M7", 113.248, 115], ["M7", 113.248, 160],
    ["M7", 124.048, 25], ["M7", 124.048, 70], ["M7", 124.048, 115], ["M7", 124.048, 160],
    ["M7", 134.848, 25], ["M7", 134.848, 70], ["M7", 134.848, 115], ["M7", 134.848, 160],
    ["M7", 145.648, 25], ["M7", 145.648, 70], ["M7", 145.648, 115], ["M7", 145.648, 160],
    ["M7", 156.448, 25], ["M7", 156.448, 70], ["M7", 156.448, 115], ["M7", 156.448, 160],
    ["M7", 167.248, 25], ["M7", 167.248, 70], ["M7", 167.248, 115], ["M7", 167.248, 160],
    ["M7", 178.048, 25], ["M7", 178.048, 70], ["M7", 178.048, 115], ["M7", 178.048, 160],
    ["M7", 188.848, 25], ["M7", 188.848, 70], ["M7", 188.848, 115], ["M7", 188.848, 160],
    ["M7", 199.648, 25], ["M7", 199.648, 70], ["M7", 199.648, 115], ["M7", 199.648, 160],
    ["M7", 210.448, 25], ["M7", 210.448, 70], ["M7", 210.448, 115], ["M7", 210.448, 160],
    ["M7", 221.248, 25], ["M7", 221.248, 70], ["M7", 221.248, 115], ["M7", 221.248, 160],
    ["M7", 232.048, 25], ["M7", 232.048, 70], ["M7", 232.048, 115], ["M7", 232.048, 160],
    ["M7", 242.848, 25], ["M7", 242.848, 70], ["M7", 242.848, 115], ["M7", 242.848, 160],
    ["M7", 253.648, 25], ["M7", 253.648, 70], ["M7", 253.648, 115], ["M7", 253.648, 160],
    ["M7", 264.448, 25], ["M7", 264.448, 70], ["M7", 264.448, 115], ["M7", 264.448, 160],
    ["M7", 275.248, 25], ["M7", 275.248, 70], ["M7", 275.248, 115], ["M7", 275.248, 160]
]
sources.VSS = [
    ["M7", 4.16, 25], ["M7", 4.16, 70], ["M7", 4.16, 115], ["M7", 4.16, 160],
    ["M7", 14.96, 25], ["M7", 14.96, 70], ["M7", 14.96, 115], ["M7", 14.96, 160],
    ["M7", 25.76, 25], ["M7", 25.76, 70], ["M7", 25.76, 115], ["M7", 25.76, 160],
    ["M7", 36.56, 25], ["M7", 36.56, 70], ["M7", 36.56, 115], ["M7", 36.56, 160],
    ["M7", 47.36, 25], ["M7", 47.36, 70], ["M7", 47.36, 115], ["M7", 47.36, 160],
    ["M7", 58.16, 25], ["M7", 58.16, 70], ["M7", 58.16, 115], ["M7", 58.16, 160],
    ["M7", 68.96, 25], ["M7", 68.96, 70], ["M7", 68.96, 115], ["M7", 68.96, 160],
    ["M7", 79.76, 25], ["M7", 79.76, 70], ["M7", 79.76, 115], ["M7", 79.76, 160],
    ["M7", 90.56, 25], ["M7", 90.56, 70], ["M7", 90.56, 115], ["M7", 90.56, 160],
    ["M7", 101.36, 25], ["M7", 101.36, 70], ["M7", 101.36, 115], ["M7", 101.36, 160],
    ["M7", 112.16, 25], ["M7", 112.16, 70], ["M7", 112.16, 115], ["M7", 112.16, 160],
    ["M7", 122.96, 25], ["M7", 122.96, 70], ["M7", 122.96, 115], ["M7", 122.96, 160],
    ["M7", 133.76, 25], ["M7", 133.76, 70], ["M7", 133.76, 115], ["M7", 133.76, 160],
    ["M7", 144.56, 25], ["M7", 144.56, 70], ["M7", 144.56, 115], ["M7", 144.56, 160],
    ["M7", 155.36, 25], ["M7", 155.36, 70], ["M7", 155.36, 115], ["M7", 155.36, 160],
    ["M7", 166.16, 25], ["M7", 166.16, 70], ["M7", 166.16, 115], ["M7", 166.16, 160],
    ["M7", 176.96, 25], ["M7", 176.96, 70], ["M7", 176.96, 115], ["M7", 176.96, 160],
    ["M7", 187.76, 25], ["M7", 187.76, 70], ["M7", 187.76, 115], ["M7", 187.76, 160],
    ["M7", 198.56, 25], ["M7", 198.56, 70], ["M7", 198.56, 115], ["M7", 198.56, 160],
    ["M7", 209.36, 25], ["M7", 209.36, 70], ["M7", 209.36, 115], ["M7", 209.36, 160],
    ["M7", 220.16, 25], ["M7", 220.16, 70], ["M7", 220.16, 115], ["M7", 220.16, 160],
    ["M7", 230.96, 25], ["M7", 230.96, 70], ["M7", 230.96, 115], ["M7", 230.96, 160],
    ["M7", 241.76, 25], ["M7", 241.76, 70], ["M7", 241.76, 115], ["M7", 241.76, 160],
    ["M7", 252.56, 25], ["M7", 252.56, 70], ["M7", 252.56, 115], ["M7", 252.56, 160],
    ["M7", 263.36, 25], ["M7", 263.36, 70], ["M7", 263.36, 115], ["M7", 263.36, 160],
    ["M7", 274.16, 25], ["M7", 274.16, 70], ["M7", 274.16, 115], ["M7", 274.16, 160]
]

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ both start an access, so only htrans[1] is decoded"

# crossings
[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n", "hresetn"]
reason = "asynchronous reset inputs, each sampled by a two-stage synchroniser in one domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_write_handshake.request", "u_fifo.u_write_handshake.pending", "u_fifo.u_write_handshake.acknowledge", "u_fifo.u_read_handshake.request", "u_fifo.u_read_handshake.pending", "u_fifo.u_read_handshake.acknowledge"]
reason = "request and acknowledge of the FIFO's reset handshakes, by which each side's reset reaches the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_reset_rx.q", "u_core_reset_core.q"]
reason = "present reset state of the rx and core domains, synchronised into hclk for STATUS and the refusal of new accesses"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.core_request", "u_ahb.rx_request", "u_core_bridge.acknowledge", "u_rx_bridge.acknowledge"]
reason = "request and acknowledge of the register bridges' handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.release_gray"]
reason = "Gray-coded pointers of the rx FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_align.locked", "u_core.u_sched.init_done", "u_rx_regs.drop_timer[3]", "u_rx_regs.loss_timer[3]"]
reason = "status levels, and interrupt flags held high and then low for 8 clk_rx cycles each"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.rx_addr", "u_ahb.rx_wdata", "u_ahb.rx_write", "u_ahb.core_addr", "u_ahb.core_wdata", "u_ahb.core_write"]
reason = "each domain's command fields, held on hclk from before its request until its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_core_bridge.rdata_out", "u_rx_bridge.rdata_out", "u_core_bridge.refused", "u_rx_bridge.refused"]
reason = "read data and refusal, set in their domain at the edge where the acknowledge rises and held until the next request's"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.loss_marks"]
reason = "loss mark of a FIFO slot, read only once the synchronised write pointer has passed the slot"

[[crossing]]
scheme = "static"
from = ["u_occ_core.pulse_count", "u_occ_rx.pulse_count", "u_occ_hclk.pulse_count"]
modes = ["capture"]
reason = "loaded on scan_clk in shift, and steady in capture, where scan_clk is held low"

# any flop may end a chain, so the whole block is named here
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["capture"]
reason = "the tester strobes scan_out only in shift, so a capture pulse is read there after shift resumes"

[[fault]]
patch = "tests/cases/faults/rx_align_resync_held.patch"
fails = "bench:run/test=realign,resync_gap"
