# testbench at THREADS 4 and 5: one build a count and a short list of runs

PDK_ROOT ?= /opt/pdk

BENCH_THREADS_DIR := build/bench_threads
BENCH_THREADS_COUNTS := 4 5
BENCH_THREADS_RTL := $(shell jq -r '.files[]' design.json)
BENCH_THREADS_TOP := $(shell jq -r '.bench.top' design.json)
BENCH_THREADS_FILES := $(shell jq -r '.bench.files[]' design.json)
BENCH_THREADS_PERIOD_NS := $(shell printf '%g' $$(jq -r '.clocks[0].period_ns' design.json))
BENCH_THREADS_OPT ?= -O1

# added to every run
BENCH_THREADS_PLUSARGS ?=

BENCH_THREADS_MODELS := $(sort $(wildcard model/sram/*.v)) \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

# runs of design.json: rotation, status word, stops and events, thread control, both ports and resets
BENCH_THREADS_RUNS := '+test=random +seed=1' '+test=control +seed=3' '+test=port0 +seed=5' \
  '+test=outbound +seed=6' '+test=core_reset +seed=7' '+test=fab_reset +seed=8' '+test=workload +seed=9' \
  '+test=replay +seed=11'

BENCH_THREADS_CASES := tests/cases/bench_threads
BENCH_THREADS_CASE_RTL := $(patsubst rtl/%,$(BENCH_THREADS_DIR)/status_six/rtl/%,$(BENCH_THREADS_RTL))

.PHONY: bench-threads bench-threads-cases

# The builds run one at a time, because each already takes four compile jobs.
.NOTPARALLEL: bench-threads bench-threads-cases

# $(1) folder, $(2) THREADS, $(3) RTL files
define bench_threads_build
	rm -rf $(1)/obj && mkdir -p $(1)
	printf '%s\n' $(3) $(BENCH_THREADS_MODELS) $(BENCH_THREADS_FILES) > $(1)/files.f
	verilator --binary --timing -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --timescale 1ns/1ps --top-module $(BENCH_THREADS_TOP) -GTHREADS=$(2) -DBENCH_SETS_THREADS --Mdir $(1)/obj -o bench \
	  --build-jobs 4 --output-groups 4 --output-split-cfuncs 1000 \
	  -MAKEFLAGS OPT_FAST=$(BENCH_THREADS_OPT) -MAKEFLAGS OPT_GLOBAL=$(BENCH_THREADS_OPT) -f $(1)/files.f \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

$(BENCH_THREADS_DIR)/t%/obj/bench: $(BENCH_THREADS_RTL) $(BENCH_THREADS_FILES)
	$(call bench_threads_build,$(BENCH_THREADS_DIR)/t$*,$*,$(BENCH_THREADS_RTL))

# $(1) folder with the build, $(2) plusargs, $(3) log; leaves the exit status in status and the time in ms
define bench_threads_run
	start=$$(date +%s%N); \
	$(1)/obj/bench $(2) $(BENCH_THREADS_PLUSARGS) +period_ns=$(BENCH_THREADS_PERIOD_NS) < /dev/null > $(3) 2>&1; \
	status=$$?; \
	ms=$$(( ($$(date +%s%N) - start) / 1000000 ))
endef

# the log ends in BENCH PASS, with only the simulator's report after it, and holds no error
BENCH_THREADS_PASSED = [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] \
  && ! grep -q '^ERROR\|BENCH FAIL\|%Error\|Assertion failed' $$log

bench-threads: $(foreach count,$(BENCH_THREADS_COUNTS),$(BENCH_THREADS_DIR)/t$(count)/obj/bench)
	@for plusargs in $(BENCH_THREADS_RUNS); do \
	  jq -r '.bench.plusargs[]' design.json | grep -qxF -- "$$plusargs" \
	    || { echo "$$plusargs is not a run of design.json"; exit 1; }; \
	done
	@passed=0; failed=0; \
	for count in $(BENCH_THREADS_COUNTS); do \
	  for plusargs in $(BENCH_THREADS_RUNS); do \
	    log=$(BENCH_THREADS_DIR)/t$$count/$$(echo $$plusargs | tr -d '+' | tr ' ' ',').log; \
	    $(call bench_threads_run,$(BENCH_THREADS_DIR)/t$$count,$$plusargs,$$log); \
	    took=$$(printf '%d.%03d s' $$((ms / 1000)) $$((ms % 1000))); \
	    if $(BENCH_THREADS_PASSED); then \
	      passed=$$((passed + 1)); \
	      printf 'pass  THREADS %s  %-24s %s\n' $$count "$$plusargs" "$$took"; \
	    else \
	      failed=$$((failed + 1)); \
	      printf 'FAIL  THREADS %s  %-24s %s  exit %s, %s\n' $$count "$$plusargs" "$$took" $$status $$log; \
	      grep -m 4 '^ERROR\|%Error' $$log | sed 's/^/        /'; \
	    fi; \
	    grep '^SKIP' $$log | sed 's/^/        /'; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

# a copy of the RTL whose status word gives THREADS as 6 at every count, built at 4
$(BENCH_THREADS_DIR)/status_six/obj/bench: $(BENCH_THREADS_CASES)/status_threads_six.patch $(BENCH_THREADS_RTL) \
  $(BENCH_THREADS_FILES)
	rm -rf $(BENCH_THREADS_DIR)/status_six && mkdir -p $(BENCH_THREADS_DIR)/status_six
	cp -r rtl $(BENCH_THREADS_DIR)/status_six/rtl
	patch -p1 -F0 --batch --no-backup-if-mismatch -d $(BENCH_THREADS_DIR)/status_six < $< \
	  > $(BENCH_THREADS_DIR)/status_six/patch.log 2>&1 || { cat $(BENCH_THREADS_DIR)/status_six/patch.log; exit 1; }
	$(call bench_threads_build,$(BENCH_THREADS_DIR)/status_six,4,$(BENCH_THREADS_CASE_RTL))

# Each line of runs.txt names a build folder and plusargs, then after a bar the error that the run must
# report. A case holds only when the run fails and its log has that error.
bench-threads-cases: $(BENCH_THREADS_DIR)/t4/obj/bench $(BENCH_THREADS_DIR)/t5/obj/bench \
  $(BENCH_THREADS_DIR)/status_six/obj/bench
	@held=0; missed=0; \
	while IFS='|' read -r run reason; do \
	  build=$${run%% *}; \
	  plusargs=$${run#* }; \
	  plusargs=$${plusargs% }; \
	  reason=$${reason# }; \
	  log=$(BENCH_THREADS_DIR)/$$build/case,$$(echo $$plusargs | tr -d '+' | tr ' ' ',').log; \
	  $(call bench_threads_run,$(BENCH_THREADS_DIR)/$$build,$$plusargs,$$log); \
	  if $(BENCH_THREADS_PASSED); then \
	    missed=$$((missed + 1)); echo "MISSED  $$build  $$plusargs: the run passed ($$log)"; \
	  elif ! grep -qF -- "$$reason" $$log; then \
	    missed=$$((missed + 1)); echo "MISSED  $$build  $$plusargs: failed without \"$$reason\" ($$log)"; \
	  else \
	    held=$$((held + 1)); echo "failed as it must  $$build  $$plusargs: $$reason"; \
	  fi; \
	done < $(BENCH_THREADS_CASES)/runs.txt; \
	echo "$$held cases failed as they must, $$missed did not"; \
	test $$missed -eq 0 && test $$held -gt 0
