# the macro ports' clock gates of the compact derivative (review item PR-01): the two memories with stricter
# SRAM models, in which a port 1 read of a word whose port 0 write no later port 0 edge has ended is an error,
# as is a port 0 write of a word whose port 1 read no later port 1 edge has ended

PDK_ROOT ?= /opt/pdk

PR01_DIR := build/compact/pr01
PR01_SEEDS := 1 2 3 4
PR01_UNITS := clock_gate.sv sram_512x32.sv sram_1024x8.sv instruction_memory.sv data_memory.sv
PR01_MODELS := $(sort $(wildcard tests/sram_strict/*.v)) \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
PR01_BENCH := tests/pr01/pr01_tb.sv
PR01_SIM := poppy sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --threads 1 --top tb

.PHONY: compact-pr01 compact-pr01-cases

# $(1) folder, $(2) RTL folder
define pr01_files
	mkdir -p $(1)
	printf '%s\n' $(addprefix $(2)/,$(PR01_UNITS)) $(PR01_MODELS) $(PR01_BENCH) > $(1)/files.f
endef

# $(1) folder; runs one seed, leaving the exit status in status and the log in log
define pr01_run
	log=$(1)/seed_$$seed.log; \
	$(PR01_SIM) -f $(1)/files.f --seed $$seed +seed=$$seed < /dev/null > $$log 2>&1; \
	status=$$?
endef

# the log ends in PR01 PASS and holds no error
PR01_PASSED = [ $$status -eq 0 ] && [ "$$(grep '^PR01 ' $$log | tail -1)" = "PR01 PASS" ] && ! grep -q '^ERROR' $$log

# every seed passes on the patched RTL
compact-pr01: $(COMPACT_STAMP)
	$(call pr01_files,$(PR01_DIR)/patched,$(COMPACT_DIR)/rtl)
	@passed=0; failed=0; \
	for seed in $(PR01_SEEDS); do \
	  $(call pr01_run,$(PR01_DIR)/patched); \
	  if $(PR01_PASSED); then passed=$$((passed + 1)); echo "pass  $$(grep '^seed ' $$log)"; \
	  else failed=$$((failed + 1)); echo "FAIL  seed $$seed (exit $$status, $$log)"; \
	    grep -m 4 '^ERROR' $$log | sed 's/^/        /'; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

# Copies with a fault in the port clocks, each of which must fail every seed with collisions flagged in
# exactly the memories and directions listed. Each stuck flop is tied low in its module, so every instance
# of that port has it, and every instance must flag in the directed phases.
PR01_CASES := select_only instruction_write_stuck instruction_fetch_stuck data_port0_stuck data_read_stuck
PR01_FLAGS_select_only := data:read-after-write data:write-after-read \
  instruction:read-after-write instruction:write-after-read
PR01_FLAGS_instruction_write_stuck := instruction:read-after-write
PR01_FLAGS_instruction_fetch_stuck := instruction:write-after-read
PR01_FLAGS_data_port0_stuck := data:read-after-write
PR01_FLAGS_data_read_stuck := data:write-after-read

PR01_CASE_TARGETS := $(addprefix compact-pr01-case-,$(PR01_CASES))
.PHONY: $(PR01_CASE_TARGETS)
.NOTPARALLEL: compact-pr01 compact-pr01-cases $(PR01_CASE_TARGETS)

$(PR01_CASE_TARGETS): compact-pr01-case-%: $(COMPACT_STAMP) tests/cases/pr01/%.patch tests/pr01/pr01_flags.py
	rm -rf $(PR01_DIR)/$* && mkdir -p $(PR01_DIR)/$*
	cp -r $(COMPACT_DIR)/rtl $(PR01_DIR)/$*/rtl
	patch -p1 -F0 --batch --no-backup-if-mismatch -d $(PR01_DIR)/$* < tests/cases/pr01/$*.patch \
	  > $(PR01_DIR)/$*/patch.log 2>&1 || { cat $(PR01_DIR)/$*/patch.log; exit 1; }
	@if grep -q -i 'offset\|fuzz' $(PR01_DIR)/$*/patch.log; then cat $(PR01_DIR)/$*/patch.log; exit 1; fi
	$(call pr01_files,$(PR01_DIR)/$*,$(PR01_DIR)/$*/rtl)
	@held=0; missed=0; \
	for seed in $(PR01_SEEDS); do \
	  $(call pr01_run,$(PR01_DIR)/$*); \
	  if verdict=$$(python3 tests/pr01/pr01_flags.py $$log $$status $(PR01_FLAGS_$*)); then \
	    held=$$((held + 1)); echo "failed as it must  $* seed $$seed: $$verdict"; \
	  else \
	    missed=$$((missed + 1)); echo "MISSED  $* seed $$seed: $$verdict ($$log)"; \
	  fi; \
	done; \
	echo "$*: $$held seeds failed as they must, $$missed did not"; \
	test $$missed -eq 0 && test $$held -gt 0

compact-pr01-cases: $(PR01_CASE_TARGETS)
	@echo "$(words $(PR01_CASES)) cases failed as they must"
