# the five-macro derivative's banked data memory on its own, against the strict SRAM models

PDK_ROOT ?= /opt/pdk

BANKED_DIR := build/five_macro/banked
BANKED_SEEDS := 1 2 3 4
BANKED_UNITS := clock_gate.sv sram_512x32_bank.sv data_memory.sv
BANKED_MODELS := $(sort $(wildcard tests/sram_strict/*.v)) \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
BANKED_BENCH := tests/banked/banked_tb.sv
BANKED_SIM := poppy sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --threads 1 --top tb

.PHONY: five-macro-banked five-macro-banked-cases

# $(1) folder, $(2) RTL folder
define banked_files
	mkdir -p $(1)
	printf '%s\n' $(addprefix $(2)/,$(BANKED_UNITS)) $(BANKED_MODELS) $(BANKED_BENCH) > $(1)/files.f
endef

# $(1) folder; runs one seed, leaving the exit status in status and the log in log
define banked_run
	log=$(1)/seed_$$seed.log; \
	$(BANKED_SIM) -f $(1)/files.f --seed $$seed +seed=$$seed < /dev/null > $$log 2>&1; \
	status=$$?
endef

# the log ends in BANKED PASS and holds no error
BANKED_PASSED = [ $$status -eq 0 ] && [ "$$(grep '^BANKED ' $$log | tail -1)" = "BANKED PASS" ] && ! grep -q '^ERROR' $$log

# every seed passes on the patched RTL
five-macro-banked: $(FIVE_STAMP)
	$(call banked_files,$(BANKED_DIR)/patched,$(FIVE_DIR)/rtl)
	@passed=0; failed=0; \
	for seed in $(BANKED_SEEDS); do \
	  $(call banked_run,$(BANKED_DIR)/patched); \
	  if $(BANKED_PASSED); then passed=$$((passed + 1)); echo "pass  $$(grep '^seed ' $$log)"; \
	  else failed=$$((failed + 1)); echo "FAIL  seed $$seed (exit $$status, $$log)"; \
	    grep -m 4 '^ERROR' $$log | sed 's/^/        /'; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

# Faulty copies, each of which must fail every seed with flags in exactly the banks and directions listed.
# The wrapper, the read hold and the mask are common to both banks, so those faults must flag in both.
BANKED_CASES := no_read_wait select_only_rw select_only_read full_mask bank1_read_any_word \
  arbitration_two_losses read_wait_any_word no_read_bound
BANKED_FLAGS_no_read_wait := bank0:read-meets-partial-write bank1:read-meets-partial-write \
  bank0:read-wait bank1:read-wait bank0:data bank1:data
BANKED_FLAGS_select_only_rw := bank0:read-after-write bank1:read-after-write bank0:data bank1:data
BANKED_FLAGS_select_only_read := bank0:write-after-read bank1:write-after-read
BANKED_FLAGS_full_mask := bank0:masked-write bank1:masked-write
BANKED_FLAGS_bank1_read_any_word := bank1:select bank1:read-meets-partial-write
BANKED_FLAGS_arbitration_two_losses := arbitration
BANKED_FLAGS_read_wait_any_word := arbitration bank0:read-wait bank1:read-wait bank0:read-bound \
  bank1:read-bound bank0:data bank1:data bank0:select bank1:select
BANKED_FLAGS_no_read_bound := bank0:read-bound bank1:read-bound bank0:data bank1:data \
  bank0:masked-write bank1:masked-write bank0:select bank1:select

BANKED_CASE_TARGETS := $(addprefix five-macro-banked-case-,$(BANKED_CASES))
.PHONY: $(BANKED_CASE_TARGETS)
.NOTPARALLEL: five-macro-banked five-macro-banked-cases $(BANKED_CASE_TARGETS)

$(BANKED_CASE_TARGETS): five-macro-banked-case-%: $(FIVE_STAMP) tests/cases/banked/%.patch \
  tests/banked/banked_flags.py
	rm -rf $(BANKED_DIR)/$* && mkdir -p $(BANKED_DIR)/$*
	cp -r $(FIVE_DIR)/rtl $(BANKED_DIR)/$*/rtl
	patch -p1 -F0 --batch --no-backup-if-mismatch -d $(BANKED_DIR)/$* < tests/cases/banked/$*.patch \
	  > $(BANKED_DIR)/$*/patch.log 2>&1 || { cat $(BANKED_DIR)/$*/patch.log; exit 1; }
	@if grep -q -i 'offset\|fuzz' $(BANKED_DIR)/$*/patch.log; then cat $(BANKED_DIR)/$*/patch.log; exit 1; fi
	$(call banked_files,$(BANKED_DIR)/$*,$(BANKED_DIR)/$*/rtl)
	@held=0; missed=0; \
	for seed in $(BANKED_SEEDS); do \
	  $(call banked_run,$(BANKED_DIR)/$*); \
	  if verdict=$$(python3 tests/banked/banked_flags.py $$log $$status $(BANKED_FLAGS_$*)); then \
	    held=$$((held + 1)); echo "failed as it must  $* seed $$seed: $$verdict"; \
	  else \
	    missed=$$((missed + 1)); echo "MISSED  $* seed $$seed: $$verdict ($$log)"; \
	  fi; \
	done; \
	echo "$*: $$held seeds failed as they must, $$missed did not"; \
	test $$missed -eq 0 && test $$held -gt 0

five-macro-banked-cases: $(BANKED_CASE_TARGETS)
	@echo "$(words $(BANKED_CASES)) cases failed as they must"
