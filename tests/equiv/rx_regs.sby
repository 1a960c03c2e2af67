[tasks]
aligned
alone

[options]
mode prove
timeout 600

[engines]
abc pdr

[script]
aligned: read_slang --top rx_regs_miter rx_align.sv rx_regs.sv rx_regs_mutant.sv rx_regs_miter.sv
alone: read_slang --top rx_regs_miter -G WITH_ALIGNER=0 rx_align.sv rx_regs.sv rx_regs_mutant.sv rx_regs_miter.sv
prep -top rx_regs_miter

[files]
rtl/rx_align.sv
rtl/rx_regs.sv
tests/equiv/rx_regs_miter.sv
rx_regs_mutant.sv $EQUIV_MUTANT
