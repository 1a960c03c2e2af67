# testbench cases from the reference model
.PHONY: cases

cases:
	python3 model/gen_cases.py tests/cases
