[tasks]
invariant
outputs

[options]
mode prove
multiclock on
timeout 600
invariant: depth 4

[engines]
invariant: smtbmc yices
outputs: abc pdr

[script]
invariant: read_slang --top rx_fifo_miter sync_2ff.sv reset_handshake.sv fifo_ram_128x64.sv fakeregfile_free.sv rx_fifo.sv rx_fifo_mutant.sv rx_fifo_miter.sv
outputs: read_slang --top rx_fifo_miter -G WITH_INVARIANT=0 sync_2ff.sv reset_handshake.sv fifo_ram_128x64.sv fakeregfile_free.sv rx_fifo.sv rx_fifo_mutant.sv rx_fifo_miter.sv
prep -top rx_fifo_miter
# prefetch queue as flip-flops, since yosys-witness cannot convert a counterexample through a memory
memory_map

[files]
rtl/sync_2ff.sv
rtl/reset_handshake.sv
rtl/fifo_ram_128x64.sv
rtl/rx_fifo.sv
tests/equiv/fakeregfile_free.sv
tests/equiv/rx_fifo_miter.sv
rx_fifo_mutant.sv $EQUIV_MUTANT
