SIGNOFF_CONFIG := signoff/maizuru_dsp.toml

include tools/synth.mk
include tools/flow.mk
include tools/scan.mk
include tools/xcheck.mk
include tools/a1.mk
include tools/g100.mk
include tools/compact.mk
include tools/five_macro.mk
include tools/bank_trace.mk
include tools/banked.mk
include tools/pr01.mk
include tools/unit_counts.mk
include tools/bench_threads.mk
include tools/ports.mk
include model/murphi/model.mk
include tests/offsets.mk

.PHONY: all function early placed-netlist equiv-placed-ci ci ci-function ci-g100-function ci-offsets ci-layout ci-equiv \
  ci-early ci-placed-check ci-own-cases ci-compact ci-five-macro ci-ports

all: pnr

# testbench, coverage and mutants on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# constraints and taps on the placed design
early: $(LAYOUT_PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_PLACED_DEF) --out build/signoff/early

# netlist of the placed database, with scan, for the equivalence check
placed-netlist: $(SCAN_DIR)/maizuru_dsp.placed.v

equiv-placed-ci: placed-netlist
	$(MAKE) --no-print-directory equiv-placed PLACED_NETLIST=$(abspath $(SCAN_DIR)/maizuru_dsp.placed.v)

# CI: every step runs, and the count closes the log
CI_STEPS := ci-function ci-g100-function ci-offsets ci-threads ci-ports ci-layout ci-equiv ci-early ci-placed-check \
  ci-own-cases ci-compact ci-five-macro

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function: function

# the 100 MHz grade's testbench on the patched RTL at 10.0 ns
ci-g100-function: g100-design
	signoff run $(G100_CONFIG) --only lock,design,bench --out build/signoff/g100-function

# the control run's command offsets at nineteen core periods, and the bad cases of its check
ci-offsets: offset-sweep offset-cases

# the testbench at four and five threads, and its check on a wrong count
ci-threads: bench-threads bench-threads-cases

# the port scenarios on every level's RTL, and the faulty copies that must fail them
ci-ports: ports-bench ports-bench-cases

ci-layout: synth pnr-def

ci-equiv: equiv equiv-placed-ci

ci-early: early

ci-placed-check: pnr-check pnr-check-cases
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(LAYOUT_PLACED_DEF)
	$(MAKE) --no-print-directory spare-map-cases SPARE_DEF=$(LAYOUT_PLACED_DEF)

ci-own-cases: scan-cases xcheck-rtl xcheck-cases power-breakdown-cases five-macro-bank-trace-cases

# the compact derivative with its power patch through placement: the placed check and its bad cases, the
# spare report, the early sign-off, the equivalence of the placed netlist with its chains, the macro ports'
# gates against the stricter SRAM models, and the grid's straps against the macros' top-edge pins with
# trial vD's grid as the bad case
ci-compact: compact-place compact-check-cases compact-placed-spares compact-early compact-equiv-placed compact-pr01 \
  compact-pr01-cases compact-strap-check compact-strap-check-cases

# the five-macro derivative through placement: the placed check and its bad cases, the spare report, the
# port band and row crossing counts' bad cases, the strap check, the early sign-off, the equivalence of the
# placed netlist with its chains, and the banked data memory against the stricter SRAM models with its bad
# cases
ci-five-macro: five-macro-place five-macro-check-cases five-macro-placed-spares five-macro-port-band-cases \
  five-macro-row-crossings-cases five-macro-strap-check five-macro-early five-macro-equiv-placed five-macro-banked \
  five-macro-banked-cases

# sign-off: the level from the netlist to GDS, the sign-off command, then the project's own checks of
# what the command does not measure
SIGNOFF_STEPS := signoff-ports signoff-layout signoff-run signoff-scan-shift signoff-xcheck signoff-spares signoff-clocks \
  signoff-a1-layout signoff-a1-run signoff-a1-equiv signoff-a1-xor signoff-a1-scan-shift signoff-a1-xcheck \
  signoff-g100-layout signoff-g100-run signoff-g100-equiv signoff-g100-scan-shift signoff-g100-xcheck \
  signoff-g100-spares signoff-g100-clocks \
  signoff-compact-layout signoff-compact-run signoff-compact-equiv signoff-compact-scan-shift \
  signoff-compact-xcheck signoff-compact-spares signoff-compact-clocks signoff-compact-power \
  signoff-five-macro-layout signoff-five-macro-run signoff-five-macro-equiv signoff-five-macro-scan-shift \
  signoff-five-macro-xcheck signoff-five-macro-spares signoff-five-macro-clocks signoff-five-macro-power
ROUTED_NETLIST := $(LAYOUT_RESULTS)/6_final.v
SIGNOFF_A1_CONFIG := signoff/maizuru_dsp_a1.toml

# extra flags of both sign-off runs, such as --release or --record
SIGNOFF_FLAGS ?=

.PHONY: signoff $(SIGNOFF_STEPS)

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-ports: ports-bench ports-bench-cases

signoff-layout: synth pnr-check pnr-gds pnr-routed-image

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j 10 $(SIGNOFF_FLAGS)

signoff-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ROUTED_NETLIST) SCAN_DIR=build/scan/routed

signoff-xcheck: xcheck-rtl xcheck-netlist

signoff-spares:
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(LAYOUT_FINAL_DEF) SPARE_MAP=$(abspath $(LAYOUT_DIR))/a1_spare_map.txt
	$(MAKE) --no-print-directory spare-map-cases SPARE_DEF=$(LAYOUT_FINAL_DEF)

signoff-clocks: clock-report

# revision A1: the metal change on A0's routed database, its sign-off, and the project's own proofs
signoff-a1-layout: a1-gds a1-routed-image a1-design $(A1_DIR)/synth-a1/counts.txt

signoff-a1-run:
	signoff run $(SIGNOFF_A1_CONFIG) -j 10 $(SIGNOFF_FLAGS)

signoff-a1-equiv: a1-equiv

signoff-a1-xor: a1-xor a1-xor-cases

signoff-a1-scan-shift: a1-scan-shift

signoff-a1-xcheck: a1-xcheck

# the 100 MHz grade: its own synthesis and layout, its sign-off, and the project's own checks
signoff-g100-layout: g100-layout

signoff-g100-run:
	$(MAKE) --no-print-directory g100-run

signoff-g100-equiv: g100-equiv

signoff-g100-scan-shift: g100-scan-shift

signoff-g100-xcheck: g100-xcheck

signoff-g100-spares: g100-spares

signoff-g100-clocks: g100-clock-report g100-clock-report-cases

# the compact derivative: its own synthesis and layout, its sign-off, and the project's own checks
signoff-compact-layout: compact-layout

signoff-compact-run:
	$(MAKE) --no-print-directory compact-run

signoff-compact-equiv: compact-equiv

signoff-compact-scan-shift: compact-scan-shift

signoff-compact-xcheck: compact-xcheck

signoff-compact-spares: compact-spares

signoff-compact-clocks: compact-clock-report

# power by class of A0 and the derivative, from their sign-off runs
signoff-compact-power: power-breakdown

# the five-macro derivative: its own synthesis and layout, its sign-off, and the project's own checks
signoff-five-macro-layout: five-macro-layout

signoff-five-macro-run:
	$(MAKE) --no-print-directory five-macro-run

signoff-five-macro-equiv: five-macro-equiv

signoff-five-macro-scan-shift: five-macro-scan-shift

signoff-five-macro-xcheck: five-macro-xcheck

signoff-five-macro-spares: five-macro-spares

signoff-five-macro-clocks: five-macro-clock-report

signoff-five-macro-power:
	checks/power_breakdown.py build/signoff/maizuru_dsp_five_macro

# a release: the whole sign-off of every level with the release bars
.PHONY: release
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# power of A0 and the compact derivative by macro port, clock network, register bank and unit, from their
# sign-off runs
POWER_CASE_DIR := build/power_breakdown

.PHONY: power-breakdown power-breakdown-cases

power-breakdown:
	checks/power_breakdown.py build/signoff/maizuru_dsp
	checks/power_breakdown.py build/signoff/maizuru_dsp_compact

# the breakdown must pass on a small generated run, and fail on copies of it with instances.tsv cut short,
# with one row dropped and with power_mw 0.5 mW off
power-breakdown-cases:
	rm -rf $(POWER_CASE_DIR)
	python3 tests/cases/power_breakdown/make_runs.py $(POWER_CASE_DIR)
	checks/power_breakdown.py $(POWER_CASE_DIR)/build/signoff/whole > $(POWER_CASE_DIR)/whole.log
	checks/power_breakdown.py $(POWER_CASE_DIR)/build/signoff/cut > $(POWER_CASE_DIR)/cut.log 2>&1; test $$? -eq 1
	grep 'instances.tsv: the last line has no line end' $(POWER_CASE_DIR)/cut.log
	checks/power_breakdown.py $(POWER_CASE_DIR)/build/signoff/dropped > $(POWER_CASE_DIR)/dropped.log 2>&1; \
	  test $$? -eq 1
	grep 'of the netlist has no row in instances.tsv' $(POWER_CASE_DIR)/dropped.log
	checks/power_breakdown.py $(POWER_CASE_DIR)/build/signoff/offset > $(POWER_CASE_DIR)/offset.log 2>&1; \
	  test $$? -eq 1
	grep 'power_mw is .* more than 0.1 mW' $(POWER_CASE_DIR)/offset.log
