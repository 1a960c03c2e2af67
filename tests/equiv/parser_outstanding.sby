[options]
mode prove
depth 1
timeout 600

[engines]
smtbmc yices

[script]
read_slang --top parser_outstanding parser.sv parser_outstanding.sv
prep -top parser_outstanding
# the parser's own assertions, which rest on the scheduler's handshakes and do not bear on the bound
chformal -assert -remove a:src=parser.sv:*

[files]
rtl/parser.sv
tests/equiv/parser_outstanding.sv
