# address trace of the data memory in the workload run on the compact derivative's RTL, and the clocked
# port cycles of two 512x32 banks for each bit of the word that could pick the bank

$(if $(COMPACT_RTL),,$(error tools/bank_trace.mk must be read after tools/a1.mk and tools/compact.mk))

BANK_TRACE_DIR := build/five_macro/bank_trace
BANK_TRACE_MONITOR := tests/bank_trace/bank_trace_monitor.sv
BANK_TRACE_SCRIPT := tests/bank_trace/bank_trace.py
BANK_TRACE_CASES := tests/cases/bank_trace
BANK_TRACE_TABLE := runs/five_macro_bank_trace.rst
BANK_TRACE_OPT ?= -O1

.PHONY: five-macro-bank-trace five-macro-bank-trace-cases

# the testbench of a1_bench with the monitor bound into the data memory
$(BANK_TRACE_DIR)/obj/bench: $(COMPACT_STAMP) $(A1_BENCH_FILES) $(BANK_TRACE_MONITOR)
	rm -rf $(BANK_TRACE_DIR)/obj && mkdir -p $(BANK_TRACE_DIR)
	printf '%s\n' $(COMPACT_RTL) $(A1_MODELS) $(A1_BENCH_FILES) $(BANK_TRACE_MONITOR) > $(BANK_TRACE_DIR)/files.f
	verilator --binary --timing -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --timescale 1ns/1ps --top-module $(A1_BENCH_TOP) --Mdir $(BANK_TRACE_DIR)/obj -o bench --build-jobs 4 \
	  --output-groups 4 --output-split-cfuncs 1000 \
	  -MAKEFLAGS OPT_FAST=$(BANK_TRACE_OPT) -MAKEFLAGS OPT_GLOBAL=$(BANK_TRACE_OPT) -f $(BANK_TRACE_DIR)/files.f \
	  > $(BANK_TRACE_DIR)/build.log 2>&1 || { tail -20 $(BANK_TRACE_DIR)/build.log; exit 1; }

# the workload run at 12.0 ns must pass before its trace is counted
BANK_TRACE_RUN := +test=workload +seed=9 +period_ns=12
BANK_TRACE_LOG := $(BANK_TRACE_DIR)/workload.log
BANK_TRACE_FILE := $(BANK_TRACE_DIR)/workload.trace

five-macro-bank-trace: $(BANK_TRACE_DIR)/obj/bench
	@rm -f $(BANK_TRACE_FILE); \
	log=$(BANK_TRACE_LOG); \
	$(BANK_TRACE_DIR)/obj/bench $(BANK_TRACE_RUN) +bank_trace=$(BANK_TRACE_FILE) < /dev/null > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(grep '^BENCH ' $$log | tail -1)" = "BENCH PASS" ] \
	   && ! grep -q '^ERROR\|BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	  echo "pass  $(BANK_TRACE_RUN)"; \
	else \
	  echo "FAIL  $(BANK_TRACE_RUN) (exit $$status, $$log)"; grep -m 4 '^ERROR\|%Error' $$log; exit 1; \
	fi
	python3 $(BANK_TRACE_SCRIPT) $(BANK_TRACE_FILE) --log $(BANK_TRACE_LOG) --rst $(BANK_TRACE_TABLE)

# Each line of cases.txt names a trace in the cases folder, and possibly a run log after it, then after a
# bar the message with which the count must stop. A case holds only when the script exits with status 1
# and that message.
five-macro-bank-trace-cases:
	@mkdir -p $(BANK_TRACE_DIR)/cases; \
	held=0; missed=0; index=0; \
	while IFS='|' read -r files reason; do \
	  index=$$((index + 1)); \
	  set -- $$files; \
	  trace=$(BANK_TRACE_CASES)/$$1; \
	  options=$${2:+--log $(BANK_TRACE_CASES)/$$2}; \
	  reason=$${reason# }; \
	  out=$(BANK_TRACE_DIR)/cases/case_$$index.out; \
	  python3 $(BANK_TRACE_SCRIPT) $$trace $$options > $$out 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    missed=$$((missed + 1)); echo "MISSED  $$files: exit $$status ($$out)"; \
	  elif ! grep -qF -- "$$reason" $$out; then \
	    missed=$$((missed + 1)); echo "MISSED  $$files: failed without \"$$reason\" ($$out)"; \
	  else \
	    held=$$((held + 1)); echo "failed as it must  $$(tail -1 $$out)"; \
	  fi; \
	done < $(BANK_TRACE_CASES)/cases.txt; \
	echo "$$held cases failed as they must, $$missed did not"; \
	test $$missed -eq 0 && test $$held -gt 0
