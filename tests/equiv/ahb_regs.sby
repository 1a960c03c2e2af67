[tasks]
outputs

[options]
mode prove
timeout 600

[engines]
abc pdr

[script]
read_slang --top ahb_regs_miter sync_2ff.sv ahb_regs.sv ahb_regs_mutant.sv ahb_regs_miter.sv
prep -top ahb_regs_miter

[files]
rtl/sync_2ff.sv
rtl/ahb_regs.sv
tests/equiv/ahb_regs_miter.sv
ahb_regs_mutant.sv $EQUIV_MUTANT
