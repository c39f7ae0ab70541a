# The compact derivative: revision A1's function at the specification's clocks, implemented from its own
# synthesis to GDS in a build folder of its own, in a 1.5:1 outline at 60% utilization at start

COMPACT_DIR := build/compact

# revision A1's RTL with the level's own patch for power: clock gates on the macro ports and the FIFO
# entries (eco/compact/README.rst)
COMPACT_PATCH := eco/compact/rtl.patch
COMPACT_STAMP := $(COMPACT_DIR)/rtl.applied
COMPACT_RTL := $(patsubst rtl/%,$(COMPACT_DIR)/rtl/%,$(A0_RTL))

.PHONY: compact-rtl compact-bench

# copy A1's patched RTL and patch it; fuzz or an offset fails, as for A1
compact-rtl: $(COMPACT_STAMP)

$(COMPACT_STAMP): $(COMPACT_PATCH) $(A1_STAMP)
	rm -rf $(COMPACT_DIR)/rtl
	mkdir -p $(COMPACT_DIR)
	cp -r $(A1_DIR)/rtl $(COMPACT_DIR)/rtl
	patch -p1 -F0 --batch --no-backup-if-mismatch -d $(COMPACT_DIR) < $(COMPACT_PATCH) > $(COMPACT_DIR)/patch.log 2>&1 \
	  || { cat $(COMPACT_DIR)/patch.log; exit 1; }
	@if grep -q -i 'offset\|fuzz' $(COMPACT_DIR)/patch.log; then cat $(COMPACT_DIR)/patch.log; exit 1; fi
	@cat $(COMPACT_DIR)/patch.log
	touch $@

# the locked testbench's runs and the replay run on the patched RTL, with the kit's cell models
compact-bench: $(COMPACT_STAMP)
	$(call a1_bench,$(COMPACT_DIR)/bench,$(COMPACT_RTL))

# synthesis of the patched RTL for A0's constraints, without A1's hooks for spare cells
COMPACT_SYNTH_DIR := $(COMPACT_DIR)/synth
COMPACT_NETLIST := $(COMPACT_SYNTH_DIR)/maizuru_dsp.synth.v
COMPACT_FUNC_SDC := constraints/maizuru_dsp_func.sdc

.PHONY: compact-synth

$(COMPACT_NETLIST): tools/synth.tcl $(COMPACT_FUNC_SDC) $(COMPACT_STAMP)
	mkdir -p $(@D)
	SYNTH_A1_HOOKS=0 gatesyn tools/synth.tcl $(@D) $(THREADS) $(COMPACT_FUNC_SDC) "$(SYNTH_MACRO_LIBS)" $(COMPACT_RTL) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-04[0-2]' $(@D)/synth.log

compact-synth: $(COMPACT_NETLIST)
	@cat $(COMPACT_SYNTH_DIR)/counts.txt

# layout: the project's layout stages with the level's netlist and flow configuration, in a folder of
# their own
COMPACT_LAYOUT_DIR ?= $(COMPACT_DIR)/pnr
COMPACT_FLOW_CONFIG ?= flow/config_compact.mk
COMPACT_LAYOUT = $(MAKE) --no-print-directory -f Makefile LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) \
  LAYOUT_NETLIST=$(COMPACT_NETLIST) FUNC_SDC=$(COMPACT_FUNC_SDC) FLOW_CONFIG=$(COMPACT_FLOW_CONFIG) \
  FLOW_CONFIG_FILES="flow/config.mk $(COMPACT_FLOW_CONFIG)" FLOORPLAN_PLAN_FILES=flow/taps_compact.tcl \
  FLOORPLAN_PLAN_SETTINGS="ASPECT_RATIO ASPECT_TOLERANCE INSTRUCTION_CHANNEL DATA_CHANNEL ROUTING_ONLY_GAP ROW_MIN_WIDTH" \
  PLACE_PLAN_FILES=flow/clock_gates.tcl \
  PLACE_PLAN_SETTINGS="SPARES_A1_GROUPS SPARES_BAND_GATES SPARES_CHANNEL_GATES PRE_GLOBAL_PLACE_TCL" \
  CTS_PLAN_SETTINGS="MACRO_CLOCK_SIBLING_DISTANCE CLOCK_GATES_AT_CENTRE" ROUTE_PLAN_FILES= ROUTE_PLAN_SETTINGS=

.PHONY: compact-place compact-cts compact-grt compact-final compact-gds compact-routed-image compact-clock-report \
  compact-image compact-early

compact-place: $(COMPACT_NETLIST)
	$(COMPACT_LAYOUT) pnr-def pnr-check

compact-image: $(COMPACT_NETLIST)
	$(COMPACT_LAYOUT) pnr-image

compact-cts: $(COMPACT_NETLIST)
	$(COMPACT_LAYOUT) pnr-cts

compact-grt: $(COMPACT_NETLIST)
	$(COMPACT_LAYOUT) pnr-grt

compact-final: $(COMPACT_NETLIST)
	$(COMPACT_LAYOUT) pnr-final

compact-gds: $(COMPACT_NETLIST)
	$(COMPACT_LAYOUT) pnr-gds

compact-routed-image: $(COMPACT_NETLIST)
	$(COMPACT_LAYOUT) pnr-routed-image

compact-clock-report: $(COMPACT_NETLIST)
	$(COMPACT_LAYOUT) clock-report

# the strap check on the level's grid, and on trial vD's, whose straps stop 0.6 um above 12 top-edge pins
# and where the router met four faults (runs/router_faults.rst)
STRAP_CASE_DIR := build/router_faults/vD
.PHONY: compact-strap-check compact-strap-check-cases
compact-strap-check: $(COMPACT_NETLIST)
	$(COMPACT_LAYOUT) pnr-strap-check

compact-strap-check-cases: $(COMPACT_NETLIST)
	mkdir -p $(dir $(STRAP_CASE_DIR))
	if $(MAKE) --no-print-directory compact-strap-check COMPACT_LAYOUT_DIR=$(STRAP_CASE_DIR) \
	  COMPACT_FLOW_CONFIG=tests/cases/router_faults/config_vD.mk > $(STRAP_CASE_DIR).strap_check.log 2>&1; then \
	  echo "strap check passed straps that end 0.6 um above top-edge pins"; exit 1; \
	fi
	grep '^FAIL' $(STRAP_CASE_DIR).strap_check.log
	grep -q 'u_imem.u_slot0.u_macro din0\[20\]: VSS strap at x 276.120-277.720 ends 0.600 um' $(STRAP_CASE_DIR).strap_check.log
	@echo "strap check failed trial vD's grid, as it must"

# the design description for sign-off: the patched RTL, the bench and runs of A0 with the replay run, and
# the level's flow
COMPACT_DESIGN := $(COMPACT_DIR)/design.json
COMPACT_DESIGN_EDIT := .files |= map(sub("^rtl/"; "$(COMPACT_DIR)/rtl/")) | .flow.config = $$config

$(COMPACT_DESIGN): design.json $(COMPACT_STAMP)
	mkdir -p $(@D)
	jq --arg config $(COMPACT_FLOW_CONFIG) '$(COMPACT_DESIGN_EDIT)' design.json > $@

.PHONY: compact-design
compact-design: $(COMPACT_DESIGN)

# sign-off steps of the level: layout to GDS, the sign-off command, and the project's own checks on the
# routed design
COMPACT_RESULTS := $(COMPACT_LAYOUT_DIR)/results/sky130hd/maizuru_dsp/base
COMPACT_PLACED_DEF := $(COMPACT_LAYOUT_DIR)/maizuru_dsp.placed.def
COMPACT_ROUTED_NETLIST := $(COMPACT_RESULTS)/6_final.v
COMPACT_FINAL_DEF := $(COMPACT_LAYOUT_DIR)/maizuru_dsp.final.def
COMPACT_CONFIG := signoff/maizuru_dsp_compact.toml

.PHONY: compact-layout compact-run compact-equiv compact-equiv-placed compact-scan-shift compact-xcheck \
  compact-spares

compact-layout: $(COMPACT_NETLIST) $(COMPACT_DESIGN)
	$(COMPACT_LAYOUT) pnr-check pnr-gds pnr-routed-image
	@cat $(COMPACT_SYNTH_DIR)/counts.txt

compact-run:
	signoff run $(COMPACT_CONFIG) -j 10 $(SIGNOFF_FLAGS)

# early sign-off on the placed design: constraints and taps
compact-early: compact-place $(COMPACT_DESIGN)
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_PLACED_DEF) --out build/signoff/compact-early

# the routed netlist, and the placed one with its chains stitched, against the patched RTL, with scan_out
# off both and scan_en held low
compact-equiv: $(COMPACT_NETLIST)
	$(call eqcheck_job,$(realpath $(COMPACT_SYNTH_DIR))/eqcheck/routed,tools/eqcheck/placed.yaml,\
	  $(abspath $(COMPACT_ROUTED_NETLIST)),scan_out,$(COMPACT_RTL),$(COMPACT_SYNTH_DIR))

compact-equiv-placed: compact-place
	$(MAKE) --no-print-directory $(COMPACT_DIR)/scan/maizuru_dsp.placed.v SCAN_DIR=$(COMPACT_DIR)/scan \
	  SCAN_ODB=$(COMPACT_RESULTS)/3_place.odb
	$(call eqcheck_job,$(realpath $(COMPACT_SYNTH_DIR))/eqcheck/placed,tools/eqcheck/placed.yaml,\
	  $(abspath $(COMPACT_DIR)/scan/maizuru_dsp.placed.v),scan_out,$(COMPACT_RTL),$(COMPACT_SYNTH_DIR))

compact-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(COMPACT_ROUTED_NETLIST) SCAN_DIR=build/scan/compact

compact-xcheck:
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(COMPACT_ROUTED_NETLIST) XCHECK_DIR=build/xcheck/compact

# the ordinary spare mix: share, spacing, reach and flops on ungated leaves, with no A1 mapping
compact-spares:
	SPARE_A1_MAP=0 $(MAKE) --no-print-directory spare-report SPARE_DEF=$(COMPACT_FINAL_DEF)

# the level's supply sources at the east and west ends of its own met5 straps, generated from the
# placed design, whose grid is the routed one's
.PHONY: compact-power-sources
compact-power-sources: compact-place
	python3 flow/power_sources.py $(COMPACT_PLACED_DEF) signoff/maizuru_dsp_compact.power.toml

# nets that cross each macro row against its gaps' tracks, on the placed design, and on A0's for comparison
.PHONY: compact-row-crossings
compact-row-crossings: compact-place pnr-place
	@for level in compact/pnr pnr; do \
	  echo "== $$level"; \
	  CROSSING_ODB=build/$$level/results/sky130hd/maizuru_dsp/base/3_place.odb MET2_ADJUSTMENT=0.35 MET4_ADJUSTMENT=0.1 \
	    $(LAYPNR) -exit -no_init -threads 4 flow/row_crossings.tcl > build/compact/row_crossings_$$(dirname $$level | tr / _).log 2>&1 \
	    || { tail -5 build/compact/row_crossings_*.log; exit 1; }; \
	  grep '^row' build/compact/row_crossings_$$(dirname $$level | tr / _).log; \
	done

# worst setup path of each class at the slow corner: on the placed design with the placement's estimates,
# and on the routed design with the sign-off command's parasitics
COMPACT_CLASS_SPEF ?= build/signoff/maizuru_dsp_compact/parasitics/ss_100C_1v60.spef

.PHONY: compact-path-classes-placed compact-path-classes
compact-path-classes-placed: compact-place
	CLASS_LIBS="$(SYNTH_SLOW_LIB) $(foreach master,$(SRAM_MASTERS),$(COMPACT_LAYOUT_DIR)/views/$(master)_TT_1p8V_25C.lib)" \
	  CLASS_ODB=$(COMPACT_RESULTS)/3_place.odb CLASS_SDC=$(COMPACT_FUNC_SDC) \
	  CLASS_RC_TCL=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	  $(LAYPNR) -exit -no_init -threads 4 flow/path_classes.tcl > $(COMPACT_DIR)/path_classes_placed.log 2>&1 \
	  || { tail -20 $(COMPACT_DIR)/path_classes_placed.log; exit 1; }
	@grep '^class' $(COMPACT_DIR)/path_classes_placed.log

compact-path-classes:
	CLASS_LIBS="$(SYNTH_SLOW_LIB) $(SYNTH_MACRO_LIBS)" CLASS_NETLIST=$(COMPACT_ROUTED_NETLIST) \
	  CLASS_SPEF=$(COMPACT_CLASS_SPEF) CLASS_SDC=$(COMPACT_FUNC_SDC) \
	  sta -no_init -exit flow/path_classes.tcl > $(COMPACT_DIR)/path_classes.log 2>&1 \
	  || { tail -20 $(COMPACT_DIR)/path_classes.log; exit 1; }
	@grep '^class' $(COMPACT_DIR)/path_classes.log

# the placed check must fail A0's 1.25:1 placed design against the derivative's outline, and the derivative
# with a row added in a routing-only gap of its instruction row
COMPACT_CHECK_ENV = CHECK_CONFIG="flow/config.mk $(COMPACT_FLOW_CONFIG)" CHECK_SDC=$(COMPACT_LAYOUT_DIR)/maizuru_dsp_repair.sdc \
  CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_LIBS="$(SYNTH_SLOW_LIB) $(filter %.lib,$(LAYOUT_VIEWS))"
COMPACT_CASES := $(COMPACT_DIR)/check_cases

.PHONY: compact-check-cases compact-placed-spares
compact-check-cases: compact-place pnr-def
	mkdir -p $(COMPACT_CASES)
	if $(COMPACT_CHECK_ENV) CHECK_DESIGN=$(LAYOUT_PLACED_DEF) CHECK_NETLIST=$(LAYOUT_RESULTS)/1_2_yosys.v \
	  $(LAYPNR) -exit -no_init -threads 4 checks/placed_check.tcl > $(COMPACT_CASES)/a0_outline.log 2>&1; then \
	  echo "placed check passed A0's outline against the derivative's plan"; exit 1; \
	fi
	grep '^FAIL aspect_ratio' $(COMPACT_CASES)/a0_outline.log
	@echo "placed check failed A0's 1.25:1 outline against the derivative's 1.5:1, as it must"
	python3 tests/cases/placed_check/add_row.py $(COMPACT_PLACED_DEF) $(COMPACT_CASES)/added_row.def 12.42 1098.88 40
	if $(COMPACT_CHECK_ENV) CHECK_DESIGN=$(COMPACT_CASES)/added_row.def CHECK_NETLIST=$(COMPACT_RESULTS)/1_2_yosys.v \
	  $(LAYPNR) -exit -no_init -threads 4 checks/placed_check.tcl > $(COMPACT_CASES)/added_row.log 2>&1; then \
	  echo "placed check passed a row in a routing-only gap"; exit 1; \
	fi
	grep '^FAIL' $(COMPACT_CASES)/added_row.log
	grep -q '^FAIL routing_only: row at 991.86 um: gaps against the rule: 10.12-44.05 um with 1 rows' $(COMPACT_CASES)/added_row.log
	@echo "placed check failed a row in the instruction row's west end gap, as it must"

# the spare report on the placed derivative
compact-placed-spares: compact-place
	SPARE_A1_MAP=0 $(MAKE) --no-print-directory spare-report SPARE_DEF=$(COMPACT_PLACED_DEF)
