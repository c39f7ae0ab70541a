# the port scenarios of tests/ports on every level's RTL, in Poppy

PORTS_DIR := build/ports

# RTL folders, which may be pointed at other trees
PORTS_RTL_A0 ?= rtl
PORTS_RTL_A1 ?= $(A1_DIR)/rtl
PORTS_RTL_COMPACT ?= $(COMPACT_DIR)/rtl
PORTS_RTL_FIVE_MACRO ?= $(FIVE_DIR)/rtl

# logs go to $(PORTS_OUT)/LEVEL; give other trees a folder of their own
PORTS_OUT ?= $(PORTS_DIR)/present

PORTS_THREADS ?= 6
PORTS_LEVELS ?= a0 a1 compact five_macro
PORTS_TESTS ?= read_wait second_reset owed_commands
PORTS_SEEDS ?= 1 2 3 4 5 6 7 8

PORTS_UNITS := $(notdir $(A0_RTL))
PORTS_UNITS_FIVE_MACRO := $(filter-out sram_1024x8.sv,$(PORTS_UNITS)) sram_512x32_bank.sv
PORTS_BENCH := model/maizuru_model_pkg.sv tb/maizuru_asm_pkg.sv tb/maizuru_tb_pkg.sv tb/maizuru_axis_checker.sv \
  tests/ports/ports_tb.sv
PORTS_SIM := poppy sim -DFUNCTIONAL -DUNIT_DELAY= -DBENCH_SETS_THREADS --timescale 1ns/1ps --threads 1 --top ports_tb \
  -GTHREADS=$(PORTS_THREADS)

# a derived level's RTL is built first only where its folder is the default
PORTS_STAMPS := $(if $(filter $(A1_DIR)/rtl,$(PORTS_RTL_A1)),$(A1_STAMP)) \
  $(if $(filter $(COMPACT_DIR)/rtl,$(PORTS_RTL_COMPACT)),$(COMPACT_STAMP)) \
  $(if $(filter $(FIVE_DIR)/rtl,$(PORTS_RTL_FIVE_MACRO)),$(FIVE_STAMP))

.PHONY: ports-bench

# $(1) level, $(2) RTL folder, $(3) units
define ports_files
	rm -rf $(PORTS_OUT)/$(1) && mkdir -p $(PORTS_OUT)/$(1)
	printf '%s\n' $(addprefix $(2)/,$(3)) $(A1_MODELS) $(PORTS_BENCH) > $(PORTS_OUT)/$(1)/files.f
endef

# a run passes on exit 0 with BENCH PASS as its last verdict and no error line
PORTS_PASSED = [ $$status -eq 0 ] && [ "$$(grep '^BENCH ' $$log | tail -1)" = "BENCH PASS" ] \
  && ! grep -q '^ERROR\|^FATAL' $$log

ports-bench: $(PORTS_STAMPS)
	$(call ports_files,a0,$(PORTS_RTL_A0),$(PORTS_UNITS))
	$(call ports_files,a1,$(PORTS_RTL_A1),$(PORTS_UNITS))
	$(call ports_files,compact,$(PORTS_RTL_COMPACT),$(PORTS_UNITS))
	$(call ports_files,five_macro,$(PORTS_RTL_FIVE_MACRO),$(PORTS_UNITS_FIVE_MACRO))
	@passed=0; failed=0; \
	for level in $(PORTS_LEVELS); do \
	  for test in $(PORTS_TESTS); do \
	    for seed in $(PORTS_SEEDS); do \
	      log=$(PORTS_OUT)/$$level/$$test-$$seed.log; \
	      $(PORTS_SIM) -f $(PORTS_OUT)/$$level/files.f --seed $$seed +test=$$test +seed=$$seed < /dev/null > $$log 2>&1; \
	      status=$$?; \
	      if $(PORTS_PASSED); then \
	        passed=$$((passed + 1)); printf 'pass  %-11s %-14s seed %s\n' $$level $$test $$seed; \
	      else \
	        failed=$$((failed + 1)); \
	        printf 'FAIL  %-11s %-14s seed %s (exit %s, %s)\n' $$level $$test $$seed $$status $$log; \
	        grep -m 3 '^ERROR\|^FATAL\|rror:' $$log | sed 's/^/        /'; \
	      fi; \
	    done; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

# Faulty copies, each of which must fail its scenario at every seed: the parser that takes a read or
# status header while a null beat is owed, the parser that holds every header then, and the banked data
# memory without the read's bound.
PORTS_CASES := null_owed_ignored every_header_waits no_read_bound
PORTS_CASE_LEVEL_null_owed_ignored := a0
PORTS_CASE_TEST_null_owed_ignored := second_reset
PORTS_CASE_PATCH_null_owed_ignored := tests/cases/ports/null_owed_ignored.patch
PORTS_CASE_LEVEL_every_header_waits := a0
PORTS_CASE_TEST_every_header_waits := owed_commands
PORTS_CASE_PATCH_every_header_waits := tests/cases/ports/every_header_waits.patch
PORTS_CASE_LEVEL_no_read_bound := five_macro
PORTS_CASE_TEST_no_read_bound := read_wait
PORTS_CASE_PATCH_no_read_bound := tests/cases/banked/no_read_bound.patch

PORTS_CASE_RTL_a0 := PORTS_RTL_A0
PORTS_CASE_RTL_five_macro := PORTS_RTL_FIVE_MACRO
PORTS_CASE_SOURCE_a0 := rtl
PORTS_CASE_SOURCE_five_macro := $(FIVE_DIR)/rtl

PORTS_CASE_TARGETS := $(addprefix ports-bench-case-,$(PORTS_CASES))
.PHONY: ports-bench-cases $(PORTS_CASE_TARGETS)

$(PORTS_CASE_TARGETS): ports-bench-case-%: $(FIVE_STAMP)
	rm -rf $(PORTS_DIR)/cases/$* && mkdir -p $(PORTS_DIR)/cases/$*
	cp -r $(PORTS_CASE_SOURCE_$(PORTS_CASE_LEVEL_$*)) $(PORTS_DIR)/cases/$*/rtl
	patch -p1 -F0 --batch --no-backup-if-mismatch -d $(PORTS_DIR)/cases/$* < $(PORTS_CASE_PATCH_$*) \
	  > $(PORTS_DIR)/cases/$*/patch.log 2>&1 || { cat $(PORTS_DIR)/cases/$*/patch.log; exit 1; }
	@if grep -q -i 'offset\|fuzz' $(PORTS_DIR)/cases/$*/patch.log; then cat $(PORTS_DIR)/cases/$*/patch.log; exit 1; fi
	-$(MAKE) --no-print-directory ports-bench PORTS_LEVELS=$(PORTS_CASE_LEVEL_$*) PORTS_TESTS=$(PORTS_CASE_TEST_$*) \
	  $(PORTS_CASE_RTL_$(PORTS_CASE_LEVEL_$*))=$(PORTS_DIR)/cases/$*/rtl PORTS_OUT=$(PORTS_DIR)/cases/$*/out \
	  > $(PORTS_DIR)/cases/$*/bench.log 2>&1
	@grep '^FAIL\|^pass\|passed' $(PORTS_DIR)/cases/$*/bench.log
	@grep -qx '0 passed, $(words $(PORTS_SEEDS)) failed' $(PORTS_DIR)/cases/$*/bench.log
	@echo "$*: $(PORTS_CASE_TEST_$*) failed at every seed, as it must"

ports-bench-cases: $(PORTS_CASE_TARGETS)
	@echo "$(words $(PORTS_CASES)) cases failed as they must"
