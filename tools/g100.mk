# The 100 MHz grade: revision A1's function with core_clk at 10.0 ns, implemented from synthesis to GDS in
# a build folder of its own, at A0's outline, macros and pins

G100_DIR := build/100mhz
G100_PERIOD_NS := 10

.PHONY: g100-bench g100-ingest

# the bench on the patched RTL at the grade's core period, every run of design.json and the replay run
g100-bench: $(A1_STAMP)
	$(call a1_bench,$(G100_DIR)/bench,$(A1_RTL),$(G100_PERIOD_NS))
	@grep -h '^FIGURE' $(G100_DIR)/bench/*.log

# synthesis of the patched RTL for the grade's constraints, without A1's hooks for spare cells
G100_SYNTH_DIR := $(G100_DIR)/synth
G100_NETLIST := $(G100_SYNTH_DIR)/maizuru_dsp.synth.v
G100_FUNC_SDC := constraints/maizuru_dsp_100mhz_func.sdc

.PHONY: g100-synth

$(G100_NETLIST): tools/synth.tcl $(G100_FUNC_SDC) $(A1_STAMP)
	mkdir -p $(@D)
	SYNTH_A1_HOOKS=0 gatesyn tools/synth.tcl $(@D) $(THREADS) $(G100_FUNC_SDC) "$(SYNTH_MACRO_LIBS)" $(A1_RTL) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-04[0-2]' $(@D)/synth.log

g100-synth: $(G100_NETLIST)
	@cat $(G100_SYNTH_DIR)/counts.txt

# layout: the project's layout stages with the grade's netlist, constraints and flow configuration, in a
# folder of their own
G100_LAYOUT_DIR ?= $(G100_DIR)/pnr
G100_FLOW_CONFIG ?= flow/config_100mhz.mk
G100_LAYOUT = $(MAKE) --no-print-directory -f Makefile LAYOUT_DIR=$(G100_LAYOUT_DIR) LAYOUT_NETLIST=$(G100_NETLIST) \
  FUNC_SDC=$(G100_FUNC_SDC) FLOW_CONFIG=$(G100_FLOW_CONFIG) FLOW_CONFIG_FILES="flow/config.mk $(G100_FLOW_CONFIG)" \
  CTS_PLAN_FILES="flow/cts_100mhz.tcl flow/cts_repair_100mhz.tcl" ROUTE_PLAN_FILES= ROUTE_PLAN_SETTINGS=

.PHONY: g100-place g100-cts g100-grt g100-final g100-gds g100-routed-image g100-clock-report g100-clock-report-cases

g100-place: $(G100_NETLIST)
	$(G100_LAYOUT) pnr-def pnr-check

g100-cts: $(G100_NETLIST)
	$(G100_LAYOUT) pnr-cts

g100-grt: $(G100_NETLIST)
	$(G100_LAYOUT) pnr-grt

g100-final: $(G100_NETLIST)
	$(G100_LAYOUT) pnr-final

g100-gds: $(G100_NETLIST)
	$(G100_LAYOUT) pnr-gds

g100-routed-image: $(G100_NETLIST)
	$(G100_LAYOUT) pnr-routed-image

# the mean insertion at the slow corner may not exceed the figure that the grade's pending row states
G100_CLOCK_PENDING := CLOCK_PENDING=tb/pending CLOCK_PENDING_ROW=g100-clock-insertion

g100-clock-report: $(G100_NETLIST)
	$(G100_LAYOUT) clock-report $(G100_CLOCK_PENDING)

# the report must fail once the row states a figure 0.1 ns under the layout's mean
G100_CLOCK_CASE_DIR := $(G100_DIR)/clock_case
g100-clock-report-cases: g100-clock-report
	mkdir -p $(G100_CLOCK_CASE_DIR)
	mean=$$(sed -n 's/^core_clk  *slow  *all flops  *[0-9]*  *[0-9.]*  *\([0-9.]*\) .*/\1/p' $(G100_LAYOUT_DIR)/clock_report.log); \
	  test -n "$$mean" || { echo "no core_clk mean in $(G100_LAYOUT_DIR)/clock_report.log"; exit 1; }; \
	  low=$$(python3 -c "print(f'{$$mean - 0.1:.3f}')"); \
	  sed "s/at [0-9.]* ns on average at the slow corner/at $$low ns on average at the slow corner/" tb/pending \
	    > $(G100_CLOCK_CASE_DIR)/pending; \
	  if $(G100_LAYOUT) clock-report CLOCK_PENDING=$(G100_CLOCK_CASE_DIR)/pending CLOCK_PENDING_ROW=g100-clock-insertion \
	    > $(G100_CLOCK_CASE_DIR)/report.log 2>&1; then \
	    echo "clock report passed a mean over the stated $$low ns"; exit 1; \
	  fi; \
	  grep -q "^FAIL core_clk at slow: mean insertion $$mean ns, over the $$low ns that row g100-clock-insertion states" \
	    $(G100_CLOCK_CASE_DIR)/report.log || { tail -5 $(G100_CLOCK_CASE_DIR)/report.log; exit 1; }; \
	  echo "clock report failed the mean of $$mean ns against a stated $$low ns, as it must"

# the design description for sign-off: the patched RTL, the bench and runs of A0 with the replay run,
# core_clk at the grade's period, and the grade's flow
G100_DESIGN := $(G100_DIR)/design.json
G100_DESIGN_EDIT := .files |= map(sub("^rtl/"; "$(A1_DIR)/rtl/")) | .clocks[0].period_ns = $$period \
  | .clocks[0].target_ns = $$period | .flow.config = $$config | .flow.sdc = [$$sdc]

$(G100_DESIGN): design.json $(A1_STAMP)
	mkdir -p $(@D)
	jq --argjson period $(G100_PERIOD_NS) --arg sdc $(G100_FUNC_SDC) --arg config $(G100_FLOW_CONFIG) \
	  '$(G100_DESIGN_EDIT)' design.json > $@

.PHONY: g100-design
g100-design: $(G100_DESIGN)

# sign-off steps of the grade: layout to GDS, the sign-off command, and the project's own checks on the
# routed design
G100_RESULTS := $(G100_LAYOUT_DIR)/results/sky130hd/maizuru_dsp/base
G100_ROUTED_NETLIST := $(G100_RESULTS)/6_final.v
G100_FINAL_DEF := $(G100_LAYOUT_DIR)/maizuru_dsp.final.def
G100_CONFIG := signoff/maizuru_dsp_100mhz.toml

.PHONY: g100-layout g100-run g100-equiv g100-scan-shift g100-xcheck g100-spares

g100-layout: $(G100_NETLIST) $(G100_DESIGN)
	$(G100_LAYOUT) pnr-check pnr-gds pnr-routed-image
	@cat $(G100_SYNTH_DIR)/counts.txt

g100-run:
	signoff run $(G100_CONFIG) -j 10 $(SIGNOFF_FLAGS)

# the routed netlist against the patched RTL, with scan_out off both and scan_en held low
g100-equiv: $(G100_NETLIST)
	$(call eqcheck_job,$(EQCHECK_DIR)/g100,tools/eqcheck/placed.yaml,$(abspath $(G100_ROUTED_NETLIST)),scan_out,\
	  $(A1_RTL),$(G100_SYNTH_DIR))

g100-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(G100_ROUTED_NETLIST) SCAN_DIR=build/scan/100mhz

g100-xcheck:
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(G100_ROUTED_NETLIST) XCHECK_DIR=build/xcheck/100mhz

# the ordinary spare mix: share, spacing, reach and flops on ungated leaves, with no A1 mapping
g100-spares:
	SPARE_A1_MAP=0 $(MAKE) --no-print-directory spare-report SPARE_DEF=$(G100_FINAL_DEF)

# cells by unit, hierarchy kept, for the patched RTL at A0's constraints and at the grade's
G100_UNITS := $(G100_DIR)/units-12/units.txt $(G100_DIR)/units-10/units.txt

$(G100_DIR)/units-12/units.txt: $(UNIT_SCRIPTS) $(UNIT_SDC) $(A1_STAMP)
	mkdir -p $(@D)
	gatesyn tools/unit_counts.tcl $(@D) $(THREADS) $(UNIT_SDC) "$(UNIT_MACRO_LIBS)" $(A1_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

$(G100_DIR)/units-10/units.txt: $(UNIT_SCRIPTS) $(G100_FUNC_SDC) $(A1_STAMP)
	mkdir -p $(@D)
	gatesyn tools/unit_counts.tcl $(@D) $(THREADS) $(G100_FUNC_SDC) "$(UNIT_MACRO_LIBS)" $(A1_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

.PHONY: g100-unit-counts
g100-unit-counts: $(G100_UNITS)
	@paste $(G100_UNITS) | awk 'BEGIN { printf "%-20s %10s %10s %8s\n", "unit", "12.0 ns", "10.0 ns", "moved" } \
	  $$1 != $$7 { print "g100-unit-counts: rows differ at " $$1 > "/dev/stderr"; exit 1 } \
	  NR > 1 { printf "%-20s %10s %10s %8s\n", $$1, $$3, $$9, $$9 - $$3 }' | tee $(G100_DIR)/units.txt

# worst setup path of each class at the slow corner, on the routed grade with the sign-off command's
# parasitics
G100_CLASS_SPEF ?= build/signoff/maizuru_dsp_100mhz/parasitics/ss_100C_1v60.spef
G100_CLASS_NETLIST ?= $(G100_ROUTED_NETLIST)

.PHONY: g100-path-classes
g100-path-classes:
	CLASS_LIBS="$(SYNTH_SLOW_LIB) $(SYNTH_MACRO_LIBS)" CLASS_NETLIST=$(G100_CLASS_NETLIST) \
	  CLASS_SPEF=$(G100_CLASS_SPEF) CLASS_SDC=$(G100_FUNC_SDC) \
	  sta -no_init -exit flow/path_classes.tcl > $(G100_DIR)/path_classes.log 2>&1 \
	  || { tail -20 $(G100_DIR)/path_classes.log; exit 1; }
	@grep '^class' $(G100_DIR)/path_classes.log
