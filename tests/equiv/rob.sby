[tasks]
invariant
outputs

[options]
mode prove
timeout 600
invariant: depth 1

[engines]
invariant: smtbmc yices
outputs: smtbmc yices

[script]
invariant: read_slang --top rob_miter sram_256x128.sv fakeram_free.sv rob.sv rob_mutant.sv rob_miter.sv
outputs: read_slang --top rob_miter -G WITH_INVARIANT=0 sram_256x128.sv fakeram_free.sv rob.sv rob_mutant.sv rob_miter.sv
prep -top rob_miter
# rob's assertions on its parser and lanes, which the miter replaces by its assumptions
chformal -assert -remove a:src=rob.sv:* a:src=rob_mutant.sv:*

[files]
rtl/sram_256x128.sv
rtl/rob.sv
tests/equiv/fakeram_free.sv
tests/equiv/rob_miter.sv
rob_mutant.sv $EQUIV_MUTANT
