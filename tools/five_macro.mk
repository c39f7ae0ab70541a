# The five-macro derivative: the compact derivative's function with the data memory in two 512x32 banks,
# implemented from its own synthesis to GDS in a build folder of its own

FIVE_DIR := build/five_macro

# the compact derivative's patched RTL with the level's own patch for the banked data memory
# (eco/five_macro/README.rst)
FIVE_PATCH := eco/five_macro/rtl.patch
FIVE_STAMP := $(FIVE_DIR)/rtl.applied
FIVE_RTL := $(filter-out %/sram_1024x8.sv,$(patsubst rtl/%,$(FIVE_DIR)/rtl/%,$(A0_RTL))) \
  $(FIVE_DIR)/rtl/sram_512x32_bank.sv

.PHONY: five-macro-rtl five-macro-bench

# copy the compact derivative's patched RTL and patch it; fuzz or an offset fails
five-macro-rtl: $(FIVE_STAMP)

$(FIVE_STAMP): $(FIVE_PATCH) $(COMPACT_STAMP)
	rm -rf $(FIVE_DIR)/rtl
	mkdir -p $(FIVE_DIR)
	cp -r $(COMPACT_DIR)/rtl $(FIVE_DIR)/rtl
	patch -p1 -F0 --batch --no-backup-if-mismatch -d $(FIVE_DIR) < $(FIVE_PATCH) > $(FIVE_DIR)/patch.log 2>&1 \
	  || { cat $(FIVE_DIR)/patch.log; exit 1; }
	@if grep -q -i 'offset\|fuzz' $(FIVE_DIR)/patch.log; then cat $(FIVE_DIR)/patch.log; exit 1; fi
	@cat $(FIVE_DIR)/patch.log
	touch $@

# the locked testbench's runs and the replay run on the patched RTL, with the kit's cell models
five-macro-bench: $(FIVE_STAMP)
	$(call a1_bench,$(FIVE_DIR)/bench,$(FIVE_RTL))

# synthesis of the patched RTL for A0's constraints, without A1's hooks for spare cells
FIVE_SYNTH_DIR := $(FIVE_DIR)/synth
FIVE_NETLIST := $(FIVE_SYNTH_DIR)/maizuru_dsp.synth.v
FIVE_FUNC_SDC := constraints/maizuru_dsp_func.sdc

.PHONY: five-macro-synth

$(FIVE_NETLIST): tools/synth.tcl $(FIVE_FUNC_SDC) $(FIVE_STAMP)
	mkdir -p $(@D)
	SYNTH_A1_HOOKS=0 gatesyn tools/synth.tcl $(@D) $(THREADS) $(FIVE_FUNC_SDC) "$(SYNTH_MACRO_LIBS)" $(FIVE_RTL) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-04[0-2]' $(@D)/synth.log

five-macro-synth: $(FIVE_NETLIST)
	@cat $(FIVE_SYNTH_DIR)/counts.txt

# layout: the project's layout stages with the level's netlist and flow configuration, in a folder of
# their own
FIVE_LAYOUT_DIR ?= $(FIVE_DIR)/pnr
FIVE_FLOW_CONFIG ?= flow/config_five_macro.mk
FIVE_LAYOUT = $(MAKE) --no-print-directory -f Makefile LAYOUT_DIR=$(FIVE_LAYOUT_DIR) \
  LAYOUT_NETLIST=$(FIVE_NETLIST) FUNC_SDC=$(FIVE_FUNC_SDC) FLOW_CONFIG=$(FIVE_FLOW_CONFIG) \
  FLOW_CONFIG_FILES="flow/config.mk $(FIVE_FLOW_CONFIG)" FLOORPLAN_PLAN_FILES=flow/taps_compact.tcl \
  FLOORPLAN_PLAN_SETTINGS="ASPECT_RATIO ASPECT_TOLERANCE INSTRUCTION_CHANNEL DATA_CHANNEL ROUTING_ONLY_GAP ROW_MIN_WIDTH \
    DATA_EAST_END SOUTH_PIN_START MACRO_COUNT" \
  PLACE_PLAN_FILES="flow/data_banks.tcl flow/clock_gates.tcl" \
  PLACE_PLAN_SETTINGS="SPARES_A1_GROUPS SPARES_BAND_GATES SPARES_CHANNEL_GATES PRE_GLOBAL_PLACE_TCL BANK_PIN_BUFFER CHANNEL_FLOPS_PER_ROW \
    BANK_PIN_BUFFERS" \
  CTS_PLAN_SETTINGS="MACRO_CLOCK_SIBLING_DISTANCE CLOCK_GATES_AT_CENTRE" \
  ROUTE_PLAN_FILES=flow/clock_slew.tcl ROUTE_PLAN_SETTINGS="CLOCK_SLEW_LIMIT CLOCK_SLEW_LIBS CLOCK_SLEW_SDC TYPICAL_RCX_RULES"

.PHONY: five-macro-floorplan five-macro-place five-macro-cts five-macro-grt five-macro-final five-macro-gds \
  five-macro-routed-image five-macro-clock-report five-macro-image

five-macro-floorplan: $(FIVE_NETLIST)
	$(FIVE_LAYOUT) pnr-floorplan

five-macro-place: $(FIVE_NETLIST)
	$(FIVE_LAYOUT) pnr-def pnr-check

five-macro-image: $(FIVE_NETLIST)
	$(FIVE_LAYOUT) pnr-image

five-macro-cts: $(FIVE_NETLIST)
	$(FIVE_LAYOUT) pnr-cts

five-macro-grt: $(FIVE_NETLIST)
	$(FIVE_LAYOUT) pnr-grt

five-macro-final: $(FIVE_NETLIST)
	$(FIVE_LAYOUT) pnr-final

five-macro-gds: $(FIVE_NETLIST)
	$(FIVE_LAYOUT) pnr-gds

five-macro-routed-image: $(FIVE_NETLIST)
	$(FIVE_LAYOUT) pnr-routed-image

five-macro-clock-report: $(FIVE_NETLIST)
	$(FIVE_LAYOUT) clock-report

# the grid's straps against the macros' top-edge pins
.PHONY: five-macro-strap-check
five-macro-strap-check: $(FIVE_NETLIST)
	$(FIVE_LAYOUT) pnr-strap-check

# the design description for sign-off: the patched RTL, the bench and runs of A0 with the replay run, and
# the level's flow
FIVE_DESIGN := $(FIVE_DIR)/design.json
FIVE_DESIGN_EDIT := .files |= (map(select(. != "rtl/sram_1024x8.sv") | sub("^rtl/"; "$(FIVE_DIR)/rtl/")) \
  + ["$(FIVE_DIR)/rtl/sram_512x32_bank.sv"]) | .flow.config = $$config

$(FIVE_DESIGN): design.json $(FIVE_STAMP)
	mkdir -p $(@D)
	jq --arg config $(FIVE_FLOW_CONFIG) '$(FIVE_DESIGN_EDIT)' design.json > $@

.PHONY: five-macro-design
five-macro-design: $(FIVE_DESIGN)

# sign-off steps of the level: layout to GDS, the sign-off command, and the project's own checks on the
# routed design
FIVE_RESULTS := $(FIVE_LAYOUT_DIR)/results/sky130hd/maizuru_dsp/base
FIVE_PLACED_DEF := $(FIVE_LAYOUT_DIR)/maizuru_dsp.placed.def
FIVE_ROUTED_NETLIST := $(FIVE_RESULTS)/6_final.v
FIVE_FINAL_DEF := $(FIVE_LAYOUT_DIR)/maizuru_dsp.final.def
FIVE_CONFIG := signoff/maizuru_dsp_five_macro.toml

.PHONY: five-macro-layout five-macro-run five-macro-early five-macro-equiv five-macro-equiv-placed \
  five-macro-scan-shift five-macro-xcheck five-macro-spares five-macro-placed-spares

five-macro-layout: $(FIVE_NETLIST) $(FIVE_DESIGN)
	$(FIVE_LAYOUT) pnr-check pnr-gds pnr-routed-image
	@cat $(FIVE_SYNTH_DIR)/counts.txt

five-macro-run:
	signoff run $(FIVE_CONFIG) -j 10 $(SIGNOFF_FLAGS)

# early sign-off on the placed design: constraints and taps
five-macro-early: five-macro-place $(FIVE_DESIGN)
	signoff run $(FIVE_CONFIG) --early $(FIVE_PLACED_DEF) --out build/signoff/five-macro-early

# the routed netlist, and the placed one with its chains stitched, against the patched RTL, with scan_out
# off both and scan_en held low
five-macro-equiv: $(FIVE_NETLIST)
	$(call eqcheck_job,$(realpath $(FIVE_SYNTH_DIR))/eqcheck/routed,tools/eqcheck/placed.yaml,\
	  $(abspath $(FIVE_ROUTED_NETLIST)),scan_out,$(FIVE_RTL),$(FIVE_SYNTH_DIR))

five-macro-equiv-placed: five-macro-place
	$(MAKE) --no-print-directory $(FIVE_DIR)/scan/maizuru_dsp.placed.v SCAN_DIR=$(FIVE_DIR)/scan \
	  SCAN_ODB=$(FIVE_RESULTS)/3_place.odb
	$(call eqcheck_job,$(realpath $(FIVE_SYNTH_DIR))/eqcheck/placed,tools/eqcheck/placed.yaml,\
	  $(abspath $(FIVE_DIR)/scan/maizuru_dsp.placed.v),scan_out,$(FIVE_RTL),$(FIVE_SYNTH_DIR))

five-macro-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FIVE_ROUTED_NETLIST) SCAN_DIR=build/scan/five_macro

five-macro-xcheck:
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(FIVE_ROUTED_NETLIST) XCHECK_DIR=build/xcheck/five_macro

# the ordinary spare mix: share, spacing, reach and flops on ungated leaves, with no A1 mapping
five-macro-spares:
	SPARE_A1_MAP=0 $(MAKE) --no-print-directory spare-report SPARE_DEF=$(FIVE_FINAL_DEF)

five-macro-placed-spares: five-macro-place
	SPARE_A1_MAP=0 $(MAKE) --no-print-directory spare-report SPARE_DEF=$(FIVE_PLACED_DEF)

# the level's supply sources at the east and west ends of its own met5 straps, generated from the
# placed design, whose grid is the routed one's
.PHONY: five-macro-power-sources
five-macro-power-sources: five-macro-place
	python3 flow/power_sources.py $(FIVE_PLACED_DEF) signoff/maizuru_dsp_five_macro.power.toml

# worst setup path of each class at the slow corner: on the placed design with the placement's estimates,
# and on the routed design with the sign-off command's parasitics
FIVE_CLASS_SPEF ?= build/signoff/maizuru_dsp_five_macro/parasitics/ss_100C_1v60.spef

.PHONY: five-macro-path-classes-placed five-macro-path-classes
five-macro-path-classes-placed: five-macro-place
	CLASS_LIBS="$(SYNTH_SLOW_LIB) $(foreach master,$(SRAM_MASTERS),$(FIVE_LAYOUT_DIR)/views/$(master)_TT_1p8V_25C.lib)" \
	  CLASS_ODB=$(FIVE_RESULTS)/3_place.odb CLASS_SDC=$(FIVE_FUNC_SDC) \
	  CLASS_RC_TCL=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	  $(LAYPNR) -exit -no_init -threads 4 flow/path_classes.tcl > $(FIVE_DIR)/path_classes_placed.log 2>&1 \
	  || { tail -20 $(FIVE_DIR)/path_classes_placed.log; exit 1; }
	@grep '^class' $(FIVE_DIR)/path_classes_placed.log

five-macro-path-classes:
	CLASS_LIBS="$(SYNTH_SLOW_LIB) $(SYNTH_MACRO_LIBS)" CLASS_NETLIST=$(FIVE_ROUTED_NETLIST) \
	  CLASS_SPEF=$(FIVE_CLASS_SPEF) CLASS_SDC=$(FIVE_FUNC_SDC) \
	  sta -no_init -exit flow/path_classes.tcl > $(FIVE_DIR)/path_classes.log 2>&1 \
	  || { tail -20 $(FIVE_DIR)/path_classes.log; exit 1; }
	@grep '^class' $(FIVE_DIR)/path_classes.log

# nets along the port band under the banks against its tracks, at the first global route, and the nets
# across each macro row against its gaps' tracks on the placed design; the band's count must fail on the
# placed database, which holds no route guides
.PHONY: five-macro-port-band five-macro-port-band-cases five-macro-row-crossings
five-macro-port-band: five-macro-grt
	BAND_ODB=$(FIVE_RESULTS)/5_1_grt.odb MET1_ADJUSTMENT=0.45 MET3_ADJUSTMENT=0.1 \
	  $(LAYPNR) -exit -no_init -threads 4 flow/port_band.tcl > $(FIVE_DIR)/port_band.log 2>&1; \
	  status=$$?; grep '^band\|^PASS\|^FAIL\|ERROR' $(FIVE_DIR)/port_band.log; exit $$status

five-macro-port-band-cases: five-macro-place
	if BAND_ODB=$(FIVE_RESULTS)/3_place.odb MET1_ADJUSTMENT=0.45 MET3_ADJUSTMENT=0.1 \
	  $(LAYPNR) -exit -no_init -threads 4 flow/port_band.tcl > $(FIVE_DIR)/port_band_placed.log 2>&1; then \
	  echo "port band count passed a database without route guides"; exit 1; \
	fi
	grep 'holds no route guides' $(FIVE_DIR)/port_band_placed.log
	@echo "port band count failed the placed database, as it must"

five-macro-row-crossings: five-macro-place
	CROSSING_ODB=$(FIVE_RESULTS)/3_place.odb MET2_ADJUSTMENT=0.35 MET4_ADJUSTMENT=0.1 \
	  $(LAYPNR) -exit -no_init -threads 4 flow/row_crossings.tcl > $(FIVE_DIR)/row_crossings.log 2>&1 \
	  || { tail -5 $(FIVE_DIR)/row_crossings.log; exit 1; }
	@grep '^row' $(FIVE_DIR)/row_crossings.log

# with 95% of the gaps' tracks taken away the instruction row's nets exceed what is left, and the count
# must fail
.PHONY: five-macro-row-crossings-cases
five-macro-row-crossings-cases: five-macro-place
	if CROSSING_ODB=$(FIVE_RESULTS)/3_place.odb MET2_ADJUSTMENT=0.95 MET4_ADJUSTMENT=0.95 \
	  $(LAYPNR) -exit -no_init -threads 4 flow/row_crossings.tcl > $(FIVE_DIR)/row_crossings_bad.log 2>&1; then \
	  echo "row crossing count passed rows whose nets exceed their tracks"; exit 1; \
	fi
	grep '^FAIL row from 798.66 um' $(FIVE_DIR)/row_crossings_bad.log
	@echo "row crossing count failed the instruction row with 5% of its tracks, as it must"

# the placed check must fail the compact derivative's placed design against the level's plan, and the
# level with a row added in the routing-only east end of its data row
FIVE_CHECK_ENV = CHECK_CONFIG="flow/config.mk $(FIVE_FLOW_CONFIG)" CHECK_SDC=$(FIVE_LAYOUT_DIR)/maizuru_dsp_repair.sdc \
  CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_LIBS="$(SYNTH_SLOW_LIB) $(filter %.lib,$(LAYOUT_VIEWS))"
FIVE_CASES := $(FIVE_DIR)/check_cases

.PHONY: five-macro-check-cases
five-macro-check-cases: five-macro-place compact-place
	mkdir -p $(FIVE_CASES)
	if $(FIVE_CHECK_ENV) CHECK_DESIGN=$(COMPACT_PLACED_DEF) CHECK_NETLIST=$(COMPACT_RESULTS)/1_2_yosys.v \
	  $(LAYPNR) -exit -no_init -threads 4 checks/placed_check.tcl > $(FIVE_CASES)/compact_outline.log 2>&1; then \
	  echo "placed check passed the compact derivative against the level's plan"; exit 1; \
	fi
	grep '^FAIL aspect_ratio' $(FIVE_CASES)/compact_outline.log
	grep '^FAIL macro_count: 7 macros in 2 rows' $(FIVE_CASES)/compact_outline.log
	@echo "placed check failed the compact derivative's outline and seven macros against the level's plan, as it must"
	python3 tests/cases/placed_check/add_row.py $(FIVE_PLACED_DEF) $(FIVE_CASES)/added_row.def 2183.16 100.64 20
	if $(FIVE_CHECK_ENV) CHECK_DESIGN=$(FIVE_CASES)/added_row.def CHECK_NETLIST=$(FIVE_RESULTS)/1_2_yosys.v \
	  $(LAYPNR) -exit -no_init -threads 4 checks/placed_check.tcl > $(FIVE_CASES)/added_row.log 2>&1; then \
	  echo "placed check passed a row in the data row's routing-only east end"; exit 1; \
	fi
	grep '^FAIL' $(FIVE_CASES)/added_row.log
	grep -q '^FAIL routing_only: row at 53.46 um: gaps against the rule: 2180.12-2195.12 um with 1 rows' $(FIVE_CASES)/added_row.log
	@echo "placed check failed a row in the data row's east end, as it must"
