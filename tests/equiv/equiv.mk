# equivalence proofs of the surviving mutants, results in build/equiv
EQUIV_BUILD := build/equiv
EQUIV_TIMEOUT := 900
EQUIV_TOOLS := sby yosys yosys-abc yosys-smtbmc yosys-witness yices-smt2

# Each mutant is a copy of its unit under build/equiv, renamed so that the miter can
# hold both. It must differ from the RTL in exactly the lines given (removed, added).
rx_regs_rename := -e 's/^module rx_regs (/module rx_regs_mutant (/'
rx_fifo_rename := -e 's/^module rx_fifo (/module rx_fifo_mutant (/'
rob_rename := -e 's/^module rob \#(/module rob_mutant \#(/'
ahb_regs_rename := -e 's/^module ahb_regs (/module ahb_regs_mutant (/'

# loss timer read through the inverted bits $(1)
loss_timer_flip = $(rx_regs_rename) \
    -e 's/^\( *\)loss_timer\( *\)<=/\1loss_timer_q\2<=/' \
    -e "s/^  logic \[3:0\] loss_timer;$$/&\n  logic [3:0] loss_timer_q;\n  assign loss_timer = loss_timer_q ^ 4'b$(1);/"

# Write enable of reorder buffer macro 1 tied to $(1). Sign-off places the fault on the
# macro's we_in pin, which the wrapper (sram_256x128.sv) connects straight to the we port
# of u_ram_1, so the port is tied in rob.sv.
ram_1_write_tied = $(rob_rename) \
    -e "s/^    \.we    (macro_write\[1\]),$$/    .we    (1'b$(1)),/"

# equivalent mutants
equiv_unit_loss_timer_1 := rx_regs
equiv_task_loss_timer_1 := aligned
equiv_edit_loss_timer_1 = $(call loss_timer_flip,0010)
equiv_lines_loss_timer_1 := 4 6

equiv_unit_read_enable_reset := rx_fifo
equiv_task_read_enable_reset := invariant
equiv_edit_read_enable_reset := $(rx_fifo_rename) \
    -e "s/^  assign read_enable = ~read_reset & /  assign read_enable = 1'b1 \& /"
equiv_lines_read_enable_reset := 2 2

equiv_unit_ram_1_write_high := rob
equiv_task_ram_1_write_high := invariant
equiv_edit_ram_1_write_high = $(call ram_1_write_tied,1)
equiv_lines_ram_1_write_high := 2 2

# Not equivalent. After the reset the bit 2 timer reads nonzero for four cycles, and a
# loss from the aligner can start it in the fourth.
equiv_unit_loss_timer_2 := rx_regs
equiv_task_loss_timer_2 := aligned
equiv_edit_loss_timer_2 = $(call loss_timer_flip,0100)
equiv_lines_loss_timer_2 := 4 6

# rx_regs alone, where loss_count may be nonzero in the first cycle after the reset
equiv_unit_loss_timer_1_alone := rx_regs
equiv_task_loss_timer_1_alone := alone
equiv_edit_loss_timer_1_alone = $(call loss_timer_flip,0010)
equiv_lines_loss_timer_1_alone := 4 6

# reads from an empty FIFO
equiv_unit_read_enable_empty := rx_fifo
equiv_task_read_enable_empty := outputs
equiv_edit_read_enable_empty := $(rx_fifo_rename) \
    -e "/^  assign read_enable = /s/ & ~empty & / \& 1'b1 \& /"
equiv_lines_read_enable_empty := 2 2

# macro 1 never written, so the first beat read takes a stale half
equiv_unit_ram_1_write_low := rob
equiv_task_ram_1_write_low := outputs
equiv_edit_ram_1_write_low = $(call ram_1_write_tied,0)
equiv_lines_ram_1_write_low := 2 2

# The FAR_WAIT term of far_start tied to 1. An access that a far in-reset level of one
# cycle ends with ERROR before its start, at its second edge or later, is started in the
# ERROR_1 cycle, so the far side carries out an access that ended with ERROR.
equiv_unit_far_start_wait_high := ahb_regs
equiv_task_far_start_wait_high := outputs
equiv_edit_far_start_wait_high := $(ahb_regs_rename) \
    -e "s/^  assign far_start = state == FAR_WAIT && /  assign far_start = 1'b1 \&\& /"
equiv_lines_far_start_wait_high := 2 2

# unit outputs, as named in the miter assertions
equiv_outputs_rx_regs := reg_rdata|rx_enable|resync|drop_flag|loss_flag
equiv_outputs_rx_fifo := drop|fifo_valid|fifo_data|fifo_loss
equiv_outputs_rob := write_ack|release_beat|beat_valid|beat_data|beat_last
equiv_outputs_ahb_regs := hreadyout|hrdata|hresp|irq|rx_request|rx_fields|core_request|core_fields

EQUIV_PROOFS := loss_timer_1 read_enable_reset ram_1_write_high
EQUIV_FAILURES := loss_timer_2 loss_timer_1_alone read_enable_empty ram_1_write_low \
    far_start_wait_high

# guarantees that the assumptions of a proof rest on, proved on the unit that gives them
EQUIV_GUARANTEES := parser_outstanding

define equiv_newline


endef

# mutant and sby run of case $(1)
define equiv_run
@rm -rf $(EQUIV_BUILD)/$(1)
@mkdir -p $(EQUIV_BUILD)/$(1)
@sed $(equiv_edit_$(1)) rtl/$(equiv_unit_$(1)).sv > $(EQUIV_BUILD)/$(1)/$(equiv_unit_$(1))_mutant.sv
@changed="$$(diff rtl/$(equiv_unit_$(1)).sv $(EQUIV_BUILD)/$(1)/$(equiv_unit_$(1))_mutant.sv | grep -c '^<') \
$$(diff rtl/$(equiv_unit_$(1)).sv $(EQUIV_BUILD)/$(1)/$(equiv_unit_$(1))_mutant.sv | grep -c '^>')"; \
test "$$changed" = "$(equiv_lines_$(1))" || { echo "$(1): mutant changes $$changed lines, not $(equiv_lines_$(1))"; exit 1; }
@start=$$(date +%s); \
EQUIV_MUTANT=$(EQUIV_BUILD)/$(1)/$(equiv_unit_$(1))_mutant.sv timeout $(EQUIV_TIMEOUT) \
    sby -f -d $(EQUIV_BUILD)/$(1)/sby tests/equiv/$(equiv_unit_$(1)).sby $(equiv_task_$(1)) \
    > $(EQUIV_BUILD)/$(1)/sby.log 2>&1; \
echo $$(($$(date +%s) - start)) > $(EQUIV_BUILD)/$(1)/seconds
endef

# sby run of guarantee $(1), on the committed RTL
define equiv_check
@rm -rf $(EQUIV_BUILD)/$(1)
@mkdir -p $(EQUIV_BUILD)/$(1)
@start=$$(date +%s); \
timeout $(EQUIV_TIMEOUT) sby -f -d $(EQUIV_BUILD)/$(1)/sby tests/equiv/$(1).sby \
    > $(EQUIV_BUILD)/$(1)/sby.log 2>&1; \
echo $$(($$(date +%s) - start)) > $(EQUIV_BUILD)/$(1)/seconds
endef

# only sby's PASS is a proof, so a timeout or an undecided engine fails the case
define equiv_proved
status=$$(cut -d ' ' -f 1 $(EQUIV_BUILD)/$(1)/sby/status 2>/dev/null); \
seconds=$$(cat $(EQUIV_BUILD)/$(1)/seconds); \
if [ "$$status" = PASS ]; then \
    echo "$(1): proved in $$seconds s"; \
else \
    echo "$(1): NOT PROVED, sby status $${status:-none}, see $(EQUIV_BUILD)/$(1)/sby.log"; failed=$$((failed + 1)); \
fi;
endef

# the counterexample must fail the comparison of a unit output
define equiv_refuted
status=$$(cut -d ' ' -f 1 $(EQUIV_BUILD)/$(1)/sby/status 2>/dev/null); \
seconds=$$(cat $(EQUIV_BUILD)/$(1)/seconds); \
output=$$(sed -n -E 's/.* failed assertion $(equiv_unit_$(1))_miter\.($(equiv_outputs_$(equiv_unit_$(1))))_match at [^ ]+( step ([0-9]+))?.*/\1 differs at step \3/p' \
    $(EQUIV_BUILD)/$(1)/sby.log | head -1); \
case "$$output" in *" ") output="$${output}0" ;; esac; \
if [ "$$status" = FAIL ] && [ -n "$$output" ]; then \
    echo "$(1): counterexample as expected, $$output, $$seconds s"; \
else \
    echo "$(1): NO COUNTEREXAMPLE on an output, sby status $${status:-none}, see $(EQUIV_BUILD)/$(1)/sby.log"; failed=$$((failed + 1)); \
fi;
endef

.PHONY: mutant-proofs mutant-proofs-test equiv-tools

equiv-tools:
	@for tool in $(EQUIV_TOOLS); do \
	    command -v $$tool > /dev/null || { echo "mutant proofs: $$tool not found"; exit 1; }; \
	done

mutant-proofs: equiv-tools
	$(foreach case,$(EQUIV_GUARANTEES),$(call equiv_check,$(case))$(equiv_newline))
	$(foreach case,$(EQUIV_PROOFS),$(call equiv_run,$(case))$(equiv_newline))
	@failed=0; \
	$(foreach case,$(EQUIV_GUARANTEES) $(EQUIV_PROOFS),$(call equiv_proved,$(case))) \
	if [ $$failed != 0 ]; then echo "MUTANT PROOFS FAIL: $$failed of $(words $(EQUIV_GUARANTEES) $(EQUIV_PROOFS)) not proved"; exit 1; fi
	@echo "MUTANT PROOFS PASS: $(words $(EQUIV_PROOFS)) mutants equivalent to the RTL, $(words $(EQUIV_GUARANTEES)) guarantee proved"

mutant-proofs-test: equiv-tools
	$(foreach case,$(EQUIV_FAILURES),$(call equiv_run,$(case))$(equiv_newline))
	@failed=0; \
	$(foreach case,$(EQUIV_FAILURES),$(call equiv_refuted,$(case))) \
	if [ $$failed != 0 ]; then echo "MUTANT PROOFS TEST FAIL: $$failed of $(words $(EQUIV_FAILURES)) not refuted"; exit 1; fi
	@echo "MUTANT PROOFS TEST PASS: $(words $(EQUIV_FAILURES)) mutants refuted"
