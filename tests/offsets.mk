# the control run's thread-control offsets at many ratios of the two clocks, and the bad cases that its
# check must fail

OFFSETS_DIR := build/offsets
OFFSETS_RUN := +test=control +seed=3
OFFSETS_CASES := tests/cases/offsets
OFFSETS_OPT ?= -O1

# core periods in ns against fab_clk at 20.0 ns; between 10.05 and 10.30 the pace changes from offset
# to offset
OFFSETS_PERIODS := 8 8.5 9 9.5 10 10.05 10.1 10.15 10.2 10.25 10.3 10.5 11 11.5 12 12.5 13 13.5 14

OFFSETS_MUTANTS := no_ex1_squash no_fetch_squash no_redirect_thread0

.PHONY: offset-sweep offset-cases
.NOTPARALLEL: offset-sweep offset-cases

# $(1) folder, $(2) RTL files
define offsets_build
	rm -rf $(1)/obj && mkdir -p $(1)
	printf '%s\n' $(2) $(A1_MODELS) $(A1_BENCH_FILES) > $(1)/files.f
	verilator --binary --timing -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --timescale 1ns/1ps --top-module $(A1_BENCH_TOP) --Mdir $(1)/obj -o bench --build-jobs 4 \
	  --output-groups 4 --output-split-cfuncs 1000 \
	  -MAKEFLAGS OPT_FAST=$(OFFSETS_OPT) -MAKEFLAGS OPT_GLOBAL=$(OFFSETS_OPT) -f $(1)/files.f > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
endef

# the log ends in BENCH PASS and holds no error
OFFSETS_PASSED = [ $$status -eq 0 ] && [ "$$(grep '^BENCH ' $$log | tail -1)" = "BENCH PASS" ] \
  && ! grep -q '^ERROR\|BENCH FAIL\|%Error\|Assertion failed' $$log

$(OFFSETS_DIR)/a1/obj/bench: $(A1_STAMP) $(A1_BENCH_FILES)
	$(call offsets_build,$(OFFSETS_DIR)/a1,$(A1_RTL))

# the patched RTL with one squash term of the thread-control command taken out
$(OFFSETS_DIR)/%/obj/bench: $(OFFSETS_CASES)/%.patch $(A1_STAMP) $(A1_BENCH_FILES)
	rm -rf $(OFFSETS_DIR)/$* && mkdir -p $(OFFSETS_DIR)/$*
	cp -r $(A1_DIR)/rtl $(OFFSETS_DIR)/$*/rtl
	patch -p1 -F0 --batch --no-backup-if-mismatch -d $(OFFSETS_DIR)/$* < $< > $(OFFSETS_DIR)/$*/patch.log 2>&1 \
	  || { cat $(OFFSETS_DIR)/$*/patch.log; exit 1; }
	$(call offsets_build,$(OFFSETS_DIR)/$*,$(patsubst $(A1_DIR)/%,$(OFFSETS_DIR)/$*/%,$(A1_RTL)))

# $(1) bench, $(2) folder of the logs, $(3) table, $(4) options of the table
define offsets_sweep
	@mkdir -p $(2)
	@passed=0; failed=0; \
	for period in $(OFFSETS_PERIODS); do \
	  log=$(2)/$$period.log; \
	  $(1) $(OFFSETS_RUN) +period_ns=$$period < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  if $(OFFSETS_PASSED); then passed=$$((passed + 1)); echo "pass  $$period ns"; \
	  else failed=$$((failed + 1)); echo "FAIL  $$period ns (exit $$status, $$log)"; \
	    grep -m 4 '^ERROR\|%Error' $$log | sed 's/^/        /'; fi; \
	done; \
	rm -f $(3); \
	python3 tests/offset_table.py $(4) $(addprefix $(2)/,$(addsuffix .log,$(OFFSETS_PERIODS))) > $(3).new \
	  && mv $(3).new $(3) || { rm -f $(3).new; failed=$$((failed + 1)); }; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0
endef

# the control run on the patched RTL at every period; the table lists counts, pace and positions
offset-sweep: $(OFFSETS_DIR)/a1/obj/bench
	$(call offsets_sweep,$(OFFSETS_DIR)/a1/obj/bench,$(OFFSETS_DIR)/sweep,$(OFFSETS_DIR)/sweep.rst)

# the same sweep on the compact derivative's RTL, whose table is kept in runs/
.PHONY: compact-offset-sweep
.NOTPARALLEL: compact-offset-sweep

$(OFFSETS_DIR)/compact/obj/bench: $(COMPACT_STAMP) $(A1_BENCH_FILES)
	$(call offsets_build,$(OFFSETS_DIR)/compact,$(COMPACT_RTL))

compact-offset-sweep: $(OFFSETS_DIR)/compact/obj/bench
	$(call offsets_sweep,$(OFFSETS_DIR)/compact/obj/bench,$(OFFSETS_DIR)/compact/sweep,runs/compact_offset_sweep.rst,\
	  --target compact-offset-sweep --rtl "the compact derivative's RTL")

# Each line of runs.txt names a build folder and plusargs, then after a bar the error that the run must
# report; CROSSINGS stands for the crossing cycles written by the run at 10.0 ns. A case holds only when
# the run fails with that error.
OFFSETS_CROSSINGS := $(OFFSETS_DIR)/crossings_10.txt

offset-cases: $(OFFSETS_DIR)/a1/obj/bench $(foreach mutant,$(OFFSETS_MUTANTS),$(OFFSETS_DIR)/$(mutant)/obj/bench)
	@rm -f $(OFFSETS_CROSSINGS); \
	log=$(OFFSETS_DIR)/crossings_10.log; \
	$(OFFSETS_DIR)/a1/obj/bench $(OFFSETS_RUN) +offsets_only +offset_crossings_print +period_ns=10 \
	  < /dev/null > $$log 2>&1; \
	status=$$?; \
	sed -n 's/^CROSSINGS //p' $$log > $(OFFSETS_CROSSINGS); \
	if $(OFFSETS_PASSED) && [ -s $(OFFSETS_CROSSINGS) ]; then echo "pass  crossings at 10.0 ns"; \
	else echo "FAIL  crossings at 10.0 ns (exit $$status, $$log)"; exit 1; fi
	@held=0; missed=0; index=0; \
	while IFS='|' read -r run reason; do \
	  index=$$((index + 1)); \
	  build=$${run%% *}; \
	  plusargs=$$(echo "$${run#* }" | sed 's|CROSSINGS|$(OFFSETS_CROSSINGS)|'); \
	  reason=$${reason# }; \
	  log=$(OFFSETS_DIR)/case_$$index.log; \
	  $(OFFSETS_DIR)/$$build/obj/bench $$plusargs < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  if $(OFFSETS_PASSED); then \
	    missed=$$((missed + 1)); echo "MISSED  $$build $$plusargs: the run passed ($$log)"; \
	  elif ! grep -q '^ERROR' $$log || ! grep -qF -- "$$reason" $$log; then \
	    missed=$$((missed + 1)); echo "MISSED  $$build $$plusargs: failed without \"$$reason\" ($$log)"; \
	  else \
	    held=$$((held + 1)); echo "failed as it must  $$build $$plusargs: $$reason"; \
	  fi; \
	done < $(OFFSETS_CASES)/runs.txt; \
	echo "$$held cases failed as they must, $$missed did not"; \
	test $$missed -eq 0 && test $$held -gt 0

# the same sweep on the five-macro derivative's RTL, whose table is kept in runs/
.PHONY: five-macro-offset-sweep
.NOTPARALLEL: five-macro-offset-sweep

$(OFFSETS_DIR)/five_macro/obj/bench: $(FIVE_STAMP) $(A1_BENCH_FILES)
	$(call offsets_build,$(OFFSETS_DIR)/five_macro,$(FIVE_RTL))

five-macro-offset-sweep: $(OFFSETS_DIR)/five_macro/obj/bench
	$(call offsets_sweep,$(OFFSETS_DIR)/five_macro/obj/bench,$(OFFSETS_DIR)/five_macro/sweep,runs/five_macro_offset_sweep.rst,\
	  --target five-macro-offset-sweep --rtl "the five-macro derivative's RTL")
