SIGNOFF_CONFIG := signoff/flagtail_tsd.toml
DOCS := $(wildcard doc/*.rst)

.PHONY: ci ci-first ci-placed lock bench faults verify docs signoff slack-table clean

# CI takes the flow through global placement, whose database the floorplan check, the
# chain flush and the early sign-off run then read. Each half runs its targets side by side.
PLACED ?= detailed
ifeq ($(PLACED),global)
FLUSH_DB ?= build/flow/gplaced.odb
PROOF_DB ?= $(CURDIR)/build/flow/gplaced.odb
endif

ci:
	$(MAKE) -j 4 --output-sync=target PLACED=global ci-first
	$(MAKE) -j 4 --output-sync=target PLACED=global ci-placed

ci-first: lock bench faults reset-x reset-x-test verify mutant-proofs mutant-proofs-test docs occ-test gplace
ci-placed: check check-test flush-test shift-proof shift-proof-test early

lock:
	signoff run $(SIGNOFF_CONFIG) --only lock --out build/signoff/lock

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out build/signoff/bench

# each planted fault must fail the bench entry that it names
faults:
	signoff run $(SIGNOFF_CONFIG) --only faults --out build/signoff/faults

verify:
	signoff run $(SIGNOFF_CONFIG) --only mutants,coverage --out build/signoff/mutants

# Full sign-off from a clean checkout: the layout to GDS, the command with its record,
# then every own check that the targets rest on, on the final database where there is
# one. It takes hours, outside CI, and fails when any part fails.
FINAL_DB := build/flow/results/6_final.odb
FINAL_CHAINS := build/flow/results/scan_chains_final.txt

signoff: final
	signoff run $(SIGNOFF_CONFIG) --record; status=$$?; \
	$(MAKE) flush FLUSH_DB=$(FINAL_DB) FLUSH_CHAINS=$(FINAL_CHAINS) || status=1; \
	for target in clock-report vt-share shift-proof capture-report occ-gate check reset-x occ-test mutant-proofs; do \
	    $(MAKE) $$target || { echo "make signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

# worst slack by mode and corner of the last sign-off run, for the README
SLACK_COMMIT ?= $(shell git rev-parse --short HEAD)
slack-table:
	python3 scripts/slack_table.py build/signoff/flagtail_tsd/report.json $(SLACK_COMMIT) > runs/signoff_slack.md
	cat runs/signoff_slack.md

# every document must parse without a warning
docs:
	mkdir -p build/docs
	for document in $(DOCS); do \
	    python3 -m docutils --halt=warning $$document build/docs/$$(basename $$document .rst).html || exit 1; \
	done

include tests/cases.mk

# clock controller testbench
include tb/occ.mk

# clock controllers on the final netlist with routed delays
include tb/occ_gate.mk

# four-state reset check
include tb/reset_x.mk

# equivalence proofs of the surviving mutants
include tests/equiv/equiv.mk

# chain flush on the netlist of the placed database
include tb/flush.mk

# protocol models, outside CI
include model/protocol/model.mk

clean:
	rm -rf build/signoff build/docs

# implementation flow on ORFS, results in build/flow
include flow/flow.mk
