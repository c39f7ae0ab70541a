FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
LAYOUT_DIR := build/pnr
LAYOUT_NETLIST ?= build/synth/maizuru_dsp.synth.v
FUNC_SDC := constraints/maizuru_dsp_func.sdc
LAYOUT_SDC ?= $(LAYOUT_DIR)/maizuru_dsp_repair.sdc
LAYOUT_THREADS ?= 4
LAYOUT_RESULTS := $(LAYOUT_DIR)/results/sky130hd/maizuru_dsp/base
LAYOUT_PLACED_DEF := $(LAYOUT_DIR)/maizuru_dsp.placed.def
LAYOUT_IMAGE := $(LAYOUT_DIR)/maizuru_dsp.placed.png
LAYPNR := /usr/local/bin/laypnr
# the flow's configuration, and every file of it that holds settings, for the stage keys
FLOW_CONFIG ?= flow/config.mk
FLOW_CONFIG_FILES ?= $(FLOW_CONFIG)
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
LAYOUT_VIEWS := $(foreach master,$(SRAM_MASTERS),$(LAYOUT_DIR)/views/$(master).lef $(LAYOUT_DIR)/views/$(master)_TT_1p8V_25C.lib)

# The flow's own synthesis targets are marked old (-o), so that make starts from the copied netlist
# instead of running synthesis again.
LAYOUT_FLOW_COMMAND = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(LAYOUT_DIR) FLOW_VARIANT=base \
  OPENROAD_EXE=$(LAYPNR) LAYOUT_BUILD=$(CURDIR)/$(LAYOUT_DIR) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  -o $(abspath $(LAYOUT_RESULTS))/1_2_yosys.v -o $(abspath $(LAYOUT_RESULTS))/1_2_yosys.sdc
LAYOUT_FLOW = $(LAYOUT_FLOW_COMMAND) NUM_CORES=$(LAYOUT_THREADS)

# From the clock tree on, wire estimates come from the sign-off extraction rules (tools/estimates.tcl).
LAYOUT_ROUTE_THREADS ?= 8
LAYOUT_ROUTE_FLOW = $(LAYOUT_FLOW_COMMAND) NUM_CORES=$(LAYOUT_ROUTE_THREADS) \
  LAYER_PARASITICS_FILE=$(CURDIR)/tools/estimates.tcl

.PHONY: pnr pnr-floorplan pnr-place pnr-def pnr-check pnr-check-cases pnr-strap-check pnr-image pnr-clean
.PHONY: pnr-cts pnr-grt pnr-route pnr-final pnr-gds pnr-routed-image clock-report clock-report-cases

pnr: pnr-def pnr-check

$(LAYOUT_VIEWS) &: flow/macro_views.py
	python3 flow/macro_views.py --sram-dir $(SRAM_DIR) --out $(LAYOUT_DIR)/views $(SRAM_MASTERS)

# The flow's stages are keyed on file dates, so each stage is keyed here on the content of what it reads:
# its scripts, its settings in flow/config.mk and the database of the stage before. A stage whose key
# changed loses its results and runs again, and so does every later stage, whose database then differs.
# An unchanged stage gets its results touched, so that the flow takes them as they are.
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST)
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC)
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

# the flow's constraints: functional, with the scan ports and the crossings opened for hold repair
$(LAYOUT_SDC): $(FUNC_SDC) constraints/maizuru_dsp_repair.sdc
	mkdir -p $(@D)
	cat $^ > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

LAYOUT_KEYS := $(LAYOUT_DIR)/keys
empty :=
space := $(empty) $(empty)

# $(1) stage, $(2) its results, $(3) files that it reads, $(4) its settings, $(5) the database and constraints
# that it starts from
# $(6) files of the stage outside the results folder (logs, copies)
define layout_key
	@mkdir -p $(LAYOUT_KEYS)
	@{ cat $(3) && cat $(FLOW_CONFIG_FILES) | grep -E '^export ($(subst $(space),|,$(strip $(4)))) ' && \
	  $(if $(5),cat $(5) | sha256sum,true); } | sha256sum > $(LAYOUT_KEYS)/$(1).new
	@if cmp -s $(LAYOUT_KEYS)/$(1).new $(LAYOUT_KEYS)/$(1); then \
	  touch -c $(addprefix $(LAYOUT_RESULTS)/,$(2)) $(6); echo "layout stage $(1): inputs unchanged"; \
	else \
	  rm -f $(addprefix $(LAYOUT_RESULTS)/,$(2)) $(6) $(LAYOUT_KEYS)/$(1); echo "layout stage $(1): inputs changed"; \
	fi
endef

define layout_key_done
	@mv $(LAYOUT_KEYS)/$(1).new $(LAYOUT_KEYS)/$(1)
endef

FLOORPLAN_RESULTS := 1_synth.odb 1_synth.sdc 2_1_floorplan.odb 2_1_floorplan.sdc 2_2_floorplan_macro.odb \
  2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc
FLOORPLAN_FILES := $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc $(LAYOUT_VIEWS) \
  flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/taps.tcl flow/pdn.tcl flow/scan_swap.tcl $(FLOORPLAN_PLAN_FILES)
FLOORPLAN_SETTINGS := DESIGN_NAME DESIGN_NICKNAME PLATFORM CORNERS SLOW_LIB_FILES FAST_LIB_FILES ADDITIONAL_LIBS \
  ADDITIONAL_LEFS ADDITIONAL_GDS CORE_WIDTH CORE_HEIGHT CORE_MARGIN_X CORE_MARGIN_Y MACRO_AREA TARGET_UTILIZATION \
  UTILIZATION_TOLERANCE CORE_AREA DIE_AREA FOOTPRINT_TCL MACRO_PLACEMENT_TCL MACRO_CHANNEL MACRO_HALO NORTH_BAND \
  STREAM_BAND MACRO_TOP_PITCH MACRO_TOP_OFFSET IO_CONSTRAINTS SOUTH_PIN_LAYER WEST_PIN_LAYER SOUTH_PIN_PITCH \
  WEST_PIN_PITCH A1_PORT0_MARGIN TAPCELL_TCL PDN_TCL STRAP_WIDTH MET4_STRAP_PITCH MET5_STRAP_PITCH MACRO_TOP_STRAP_HALO MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER POST_FLOORPLAN_TCL $(FLOORPLAN_PLAN_SETTINGS)
# a flow configuration with an outline plan of its own names its scripts and settings here
FLOORPLAN_PLAN_FILES ?=
FLOORPLAN_PLAN_SETTINGS ?=
PLACE_PLAN_SETTINGS ?=
PLACE_RESULTS := 3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb \
  3_5_place_dp.odb 3_place.odb 3_place.sdc
# a flow configuration with a placement plan of its own names its scripts in PLACE_PLAN_FILES
PLACE_PLAN_FILES ?=
PLACE_FILES := flow/scan_stitch.tcl flow/port_buffers.tcl flow/spares.tcl eco/a1/parts.tcl flow/padding.tcl $(PLACE_PLAN_FILES)
PLACE_SETTINGS := PLACE_DENSITY GPL_ROUTABILITY_DRIVEN GPL_TIMING_DRIVEN HOLD_SLACK_MARGIN POST_GLOBAL_PLACE_TCL PORT_BUFFER_CELL \
  PRE_DETAIL_PLACE_TCL SLEW_MARGIN CAP_MARGIN $(PLACE_PLAN_SETTINGS)
CTS_RESULTS := 4_1_cts.odb 4_cts.odb 4_cts.sdc
# a flow configuration with a clock tree plan of its own names its script in CTS_PLAN_FILES
CTS_PLAN_FILES ?=
CTS_FILES := flow/cts.tcl flow/cts_repair.tcl tools/estimates.tcl $(CTS_PLAN_FILES)
CTS_PLAN_SETTINGS ?=
CTS_SETTINGS := SLOW_RCX_RULES FAST_RCX_RULES PRE_CTS_TCL POST_CTS_TCL SKIP_CTS_REPAIR_TIMING CTS_ARGS \
  HOLD_SLACK_MARGIN SLEW_MARGIN CAP_MARGIN $(CTS_PLAN_SETTINGS)
GRT_RESULTS := 5_1_grt.odb 5_1_grt.sdc
GRT_FILES := flow/route.tcl flow/antennas.tcl
GRT_SETTINGS := PRE_GLOBAL_ROUTE_TCL MET1_ADJUSTMENT MET2_ADJUSTMENT MET3_ADJUSTMENT MET4_ADJUSTMENT \
  POST_GLOBAL_ROUTE_TCL SKIP_ANTENNA_REPAIR HOLD_SLACK_MARGIN SLEW_MARGIN CAP_MARGIN
ROUTE_RESULTS := 5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc
# a flow configuration with checks of its own after detailed routing names their scripts and settings here
ROUTE_PLAN_FILES ?= flow/clock_slew.tcl
ROUTE_PLAN_SETTINGS ?= CLOCK_SLEW_LIMIT CLOCK_SLEW_LIBS CLOCK_SLEW_SDC TYPICAL_RCX_RULES
ROUTE_FILES := flow/antenna_check.tcl $(ROUTE_PLAN_FILES)
ROUTE_SETTINGS := POST_DETAIL_ROUTE_TCL $(ROUTE_PLAN_SETTINGS)
FINAL_RESULTS := 6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc 6_final.def 6_final.v 6_final_slow.spef \
  6_final_fast.spef
FINAL_FILES := flow/final_timing.tcl
FINAL_SETTINGS := SLOW_RCX_RULES FAST_RCX_RULES POST_FINAL_REPORT_TCL
GDS_RESULTS := 6_1_merged.gds 6_final.gds
GDS_FILES := flow/gds_pins.py
GDS_SETTINGS := ADDITIONAL_GDS

pnr-floorplan: $(LAYOUT_VIEWS) $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(call layout_key,floorplan,$(FLOORPLAN_RESULTS),$(FLOORPLAN_FILES),$(FLOORPLAN_SETTINGS),)
	$(LAYOUT_FLOW) floorplan
	$(call layout_key_done,floorplan)

pnr-place: pnr-floorplan
	$(call layout_key,place,$(PLACE_RESULTS),$(PLACE_FILES),$(PLACE_SETTINGS),$(LAYOUT_RESULTS)/2_floorplan.odb $(LAYOUT_RESULTS)/2_floorplan.sdc)
	$(LAYOUT_FLOW) place
	$(call layout_key_done,place)

$(LAYOUT_PLACED_DEF): pnr-place
	ODB_FILE=$(abspath $(LAYOUT_RESULTS))/3_place.odb DEF_FILE=$(abspath $@) \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) $(FLOW_HOME)/scripts/write_def.tcl

pnr-def: $(LAYOUT_PLACED_DEF)

LAYOUT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(LAYOUT_VIEWS))
LAYOUT_CHECK_ENV = CHECK_CONFIG="$(FLOW_CONFIG_FILES)" CHECK_SDC=$(LAYOUT_SDC) CHECK_LEFS="$(LAYOUT_LEFS)" \
  CHECK_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(filter %.lib,$(LAYOUT_VIEWS))"

pnr-check: pnr-place
	$(LAYOUT_CHECK_ENV) CHECK_DESIGN=$(LAYOUT_RESULTS)/3_place.odb CHECK_NETLIST=$(LAYOUT_RESULTS)/1_2_yosys.v \
	  CHECK_FLOW_SDC=$(LAYOUT_RESULTS)/3_place.sdc \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) checks/placed_check.tcl

# the check must fail on a design that breaks the floorplan, and on the placed design with release 1.6's
# pins: a south row at 15.64 um with its end pins in the die's corners, and a west pin one track low
pnr-check-cases: $(LAYOUT_VIEWS) $(LAYOUT_PLACED_DEF)
	if $(LAYOUT_CHECK_ENV) CHECK_DESIGN=tests/cases/placed_check/placed_bad.def \
	  CHECK_NETLIST=tests/cases/placed_check/placed_bad.v CHECK_SDC=tests/cases/placed_check/placed_bad.sdc \
	  $(LAYPNR) -exit -no_init checks/placed_check.tcl > $(LAYOUT_DIR)/placed_bad.log 2>&1; then \
	  echo "placed check passed a bad design, see $(LAYOUT_DIR)/placed_bad.log"; exit 1; \
	else \
	  grep '^FAIL' $(LAYOUT_DIR)/placed_bad.log; echo "placed check failed the bad design, as it must"; \
	fi
	python3 tests/cases/placed_check/move_pins.py $(LAYOUT_PLACED_DEF) $(LAYOUT_DIR)/old_pins.def 15.64 'thread_event[0]' 1
	if $(LAYOUT_CHECK_ENV) CHECK_DESIGN=$(LAYOUT_DIR)/old_pins.def CHECK_NETLIST=$(LAYOUT_RESULTS)/1_2_yosys.v \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) checks/placed_check.tcl > $(LAYOUT_DIR)/old_pins.log 2>&1; then \
	  echo "placed check passed pins off the core's span"; exit 1; \
	fi
	grep '^FAIL' $(LAYOUT_DIR)/old_pins.log
	grep -q '^FAIL south_pin_row: 150 pins, 2323.00 um over a core span of 2303.22 um, gaps of 11.96 15.64 um besides 15.18, 2 outside' \
	  $(LAYOUT_DIR)/old_pins.log
	grep -q '^FAIL west_pin_row: 19 pins, .*, gaps of 12.92 14.28 um besides 13.6, 0 outside' $(LAYOUT_DIR)/old_pins.log
	@echo "placed check failed the south row at 15.64 um and the west pin one track low, as it must"
	python3 tests/cases/placed_check/move_port_buffer.py $(LAYOUT_PLACED_DEF) $(LAYOUT_DIR)/far_port_buffer.def \
	  's_axis_tdata[4]' 10
	if $(LAYOUT_CHECK_ENV) CHECK_DESIGN=$(LAYOUT_DIR)/far_port_buffer.def CHECK_NETLIST=$(LAYOUT_RESULTS)/1_2_yosys.v \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) checks/placed_check.tcl > $(LAYOUT_DIR)/far_port_buffer.log 2>&1; then \
	  echo "placed check passed a port buffer 27 um from its pin"; exit 1; \
	fi
	grep '^FAIL' $(LAYOUT_DIR)/far_port_buffer.log
	grep -q '^FAIL port_buffers: [0-9]* inputs, 1 without a lone port buffer within 20 um: {s_axis_tdata\[4\] (1 loads, first .* buf_4 at 3[0-9]\.[0-9] um)}' \
	  $(LAYOUT_DIR)/far_port_buffer.log
	@echo "placed check failed the port buffer moved ten rows from its pin, as it must"

# the grid's straps must leave room for a met4 jog above every connected pin on a macro's top edge
pnr-strap-check: pnr-floorplan
	STRAP_CHECK_ODB=$(LAYOUT_RESULTS)/2_4_floorplan_pdn.odb $(LAYPNR) -exit -no_init -threads 1 checks/strap_ends.tcl \
	  > $(LAYOUT_DIR)/strap_check.log 2>&1; status=$$?; grep '^FAIL\|^PASS\|^strap check' $(LAYOUT_DIR)/strap_check.log; exit $$status

# openroad draws the picture, because laypnr draws none
pnr-image: $(LAYOUT_PLACED_DEF)
	printf '%s\n' \
	  'foreach lef {$(LAYOUT_LEFS)} { read_lef $$lef }' \
	  'read_def $(abspath $(LAYOUT_PLACED_DEF))' \
	  'save_image -resolution 2.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \' \
	  '  -display_option {Instances/Physical/* false} $(abspath $(LAYOUT_IMAGE))' > $(LAYOUT_DIR)/image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(LAYOUT_DIR)/image.tcl

pnr-clean:
	rm -rf $(LAYOUT_DIR)/results $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/objects $(LAYOUT_PLACED_DEF) \
	  $(LAYOUT_FINAL_DEF) $(LAYOUT_FINAL_GDS)

# clock trees, routing and the final layout
LAYOUT_LOGS := $(LAYOUT_DIR)/logs/sky130hd/maizuru_dsp/base
LAYOUT_FINAL_DEF := $(LAYOUT_DIR)/maizuru_dsp.final.def
LAYOUT_FINAL_GDS := $(LAYOUT_DIR)/maizuru_dsp.final.gds
LAYOUT_ROUTED_IMAGE := $(LAYOUT_DIR)/maizuru_dsp.routed.png
PYTHON_EXE ?= python3

pnr-cts: pnr-place
	$(call layout_key,cts,$(CTS_RESULTS),$(CTS_FILES),$(CTS_SETTINGS),$(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_RESULTS)/3_place.sdc)
	$(LAYOUT_ROUTE_FLOW) cts
	$(call layout_key_done,cts)

pnr-grt: pnr-cts
	$(call layout_key,grt,$(GRT_RESULTS),$(GRT_FILES),$(GRT_SETTINGS),$(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_RESULTS)/4_cts.sdc)
	$(LAYOUT_ROUTE_FLOW) grt
	$(call layout_key_done,grt)

pnr-route: pnr-grt
	$(call layout_key,route,$(ROUTE_RESULTS),$(ROUTE_FILES),$(ROUTE_SETTINGS),$(LAYOUT_RESULTS)/5_1_grt.odb $(LAYOUT_RESULTS)/5_1_grt.sdc)
	$(LAYOUT_ROUTE_FLOW) route
	$(call layout_key_done,route)

# the final DEF is the one that the flow writes from the routed and filled database
pnr-final: pnr-route
	$(call layout_key,final,$(FINAL_RESULTS),$(FINAL_FILES),$(FINAL_SETTINGS),$(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_RESULTS)/5_route.sdc,$(LAYOUT_LOGS)/6_report.log $(LAYOUT_FINAL_DEF))
	$(LAYOUT_ROUTE_FLOW) $(abspath $(LAYOUT_LOGS))/6_report.log
	$(call layout_key_done,final)
	test -f $(LAYOUT_FINAL_DEF) || cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_FINAL_DEF)

# KLayout streams the DEF with the cells' and macros' GDS, then pin shapes get drawn metal under them
pnr-gds: pnr-final
	$(call layout_key,gds,$(GDS_RESULTS),$(GDS_FILES),$(GDS_SETTINGS),$(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.def,$(LAYOUT_FINAL_GDS))
	$(LAYOUT_ROUTE_FLOW) gds
	$(call layout_key_done,gds)
	test -f $(LAYOUT_FINAL_GDS) || $(PYTHON_EXE) flow/gds_pins.py $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_FINAL_GDS)

pnr-routed-image: pnr-final
	printf '%s\n' \
	  'foreach lef {$(LAYOUT_LEFS)} { read_lef $$lef }' \
	  'read_def $(abspath $(LAYOUT_FINAL_DEF))' \
	  'save_image -resolution 2.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \' \
	  '  -display_option {Instances/Physical/* false} $(abspath $(LAYOUT_ROUTED_IMAGE))' > $(LAYOUT_DIR)/routed_image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(LAYOUT_DIR)/routed_image.tcl

# skew and insertion delay of each clock on the routed design, extracted as sign-off does
CLOCK_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
# a level whose pending list states its core_clk insertion names the file and the row
CLOCK_PENDING ?=
CLOCK_PENDING_ROW ?=
CLOCK_REPORT_ENV = CLOCK_PENDING=$(CLOCK_PENDING) CLOCK_PENDING_ROW=$(CLOCK_PENDING_ROW) \
  CLOCK_LEFS="$(LAYOUT_LEFS)" CLOCK_SDC=$(FUNC_SDC) \
  CLOCK_SLOW_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(filter %.lib,$(LAYOUT_VIEWS))" \
  CLOCK_FAST_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
    $(filter %.lib,$(LAYOUT_VIEWS))" \
  CLOCK_SLOW_RULES=$(CLOCK_RULES_DIR)/rules.openrcx.sky130A.max.calibre \
  CLOCK_FAST_RULES=$(CLOCK_RULES_DIR)/rules.openrcx.sky130A.min.calibre \
  CLOCK_RC_TCL=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl CLOCK_WORK=$(LAYOUT_DIR)

clock-report: pnr-final
	$(CLOCK_REPORT_ENV) CLOCK_DEF=$(LAYOUT_FINAL_DEF) \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) checks/clock_report.tcl > $(LAYOUT_DIR)/clock_report.log 2>&1; \
	  status=$$?; grep -v '^\[\|^read \|^generated-by' $(LAYOUT_DIR)/clock_report.log; exit $$status

# the report must fail on the placed design, which has no tree yet
clock-report-cases: $(LAYOUT_PLACED_DEF)
	if $(CLOCK_REPORT_ENV) CLOCK_DEF=$(LAYOUT_PLACED_DEF) \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) checks/clock_report.tcl > $(LAYOUT_DIR)/clock_bad.log 2>&1; then \
	  echo "clock report passed a design without a tree, see $(LAYOUT_DIR)/clock_bad.log"; exit 1; \
	else \
	  grep '^FAIL' $(LAYOUT_DIR)/clock_bad.log; grep -q 'without a tree' $(LAYOUT_DIR)/clock_bad.log && \
	  echo "clock report failed the placed design for want of a tree, as it must"; \
	fi

# hand-off views of the routed block, one folder a revision
HANDOFF_DIR := build/handoff/a0
HANDOFF_WORK := build/handoff_work/a0
HANDOFF_ODB := $(LAYOUT_RESULTS)/6_final.odb
HANDOFF_DEF_SOURCE := $(LAYOUT_FINAL_DEF)
HANDOFF_GDS_SOURCE := $(LAYOUT_FINAL_GDS)
HANDOFF_SPARE_FUNCTIONS :=
HANDOFF_SDC_func := constraints/maizuru_dsp_func.sdc
HANDOFF_SDC_shift := constraints/maizuru_dsp_shift.sdc
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_RULES_ss_100C_1v60 := max
HANDOFF_RULES_tt_025C_1v80 := nom
HANDOFF_RULES_ff_n40C_1v95 := min
HANDOFF_CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/maizuru_dsp_$(corner).lib)
HANDOFF_VIEWS := $(HANDOFF_DIR)/maizuru_dsp.v $(HANDOFF_DIR)/maizuru_dsp.pg.v $(HANDOFF_DIR)/maizuru_dsp.lef \
  $(HANDOFF_DIR)/maizuru_dsp_pins.txt
HANDOFF_SDC_NAMES := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),maizuru_dsp_$(mode)_$(corner)))
HANDOFF_FILES := $(HANDOFF_DIR)/maizuru_dsp.gds $(HANDOFF_VIEWS) $(HANDOFF_LIBS) $(HANDOFF_LIBS:.lib=.spef) \
  $(HANDOFF_SDC_NAMES:%=$(HANDOFF_DIR)/%.sdc)
HANDOFF_CHECK_ENV = HANDOFF_CELL_LEFS="$(LAYOUT_LEFS)" HANDOFF_NETLIST=$(HANDOFF_DIR)/maizuru_dsp.v \
  HANDOFF_PINS=$(HANDOFF_DIR)/maizuru_dsp_pins.txt HANDOFF_DEF=$(HANDOFF_DEF_SOURCE)

.PHONY: handoff handoff-revision handoff-check handoff-check-cases handoff-sdc-check handoff-sdc-check-cases \
  handoff-model-check handoff-model-check-cases

# both revisions, A1 from its change on A0's routed database, the 100 MHz grade and both derivatives
handoff: pnr-gds a1-gds g100-gds compact-gds five-macro-gds
	$(MAKE) --no-print-directory handoff-revision
	$(MAKE) --no-print-directory handoff-revision HANDOFF_DIR=build/handoff/a1 HANDOFF_WORK=build/handoff_work/a1 \
	  HANDOFF_ODB=$(A1_LAYOUT_RESULTS)/6_final.odb HANDOFF_DEF_SOURCE=$(A1_FINAL_DEF) \
	  HANDOFF_GDS_SOURCE=$(A1_FINAL_GDS) HANDOFF_SPARE_FUNCTIONS=$(A1_LAYOUT_RESULTS)/spares_used.txt
	$(MAKE) --no-print-directory handoff-revision HANDOFF_DIR=build/handoff/100mhz HANDOFF_WORK=build/handoff_work/100mhz \
	  HANDOFF_ODB=$(G100_RESULTS)/6_final.odb HANDOFF_DEF_SOURCE=$(G100_FINAL_DEF) \
	  HANDOFF_GDS_SOURCE=$(G100_LAYOUT_DIR)/maizuru_dsp.final.gds HANDOFF_SDC_func=$(G100_FUNC_SDC)
	$(MAKE) --no-print-directory handoff-revision HANDOFF_DIR=build/handoff/compact HANDOFF_WORK=build/handoff_work/compact \
	  HANDOFF_ODB=$(COMPACT_RESULTS)/6_final.odb HANDOFF_DEF_SOURCE=$(COMPACT_FINAL_DEF) \
	  HANDOFF_GDS_SOURCE=$(COMPACT_LAYOUT_DIR)/maizuru_dsp.final.gds HANDOFF_SDC_func=$(COMPACT_FUNC_SDC)
	$(MAKE) --no-print-directory handoff-revision HANDOFF_DIR=build/handoff/five_macro \
	  HANDOFF_WORK=build/handoff_work/five_macro HANDOFF_ODB=$(FIVE_RESULTS)/6_final.odb \
	  HANDOFF_DEF_SOURCE=$(FIVE_FINAL_DEF) HANDOFF_GDS_SOURCE=$(FIVE_LAYOUT_DIR)/maizuru_dsp.final.gds \
	  HANDOFF_SDC_func=$(FIVE_FUNC_SDC)

handoff-revision: $(HANDOFF_FILES)
	$(MAKE) --no-print-directory handoff-check
	$(MAKE) --no-print-directory handoff-sdc-check
	$(MAKE) --no-print-directory handoff-model-check
	$(MAKE) --no-print-directory handoff-check-cases
	$(MAKE) --no-print-directory handoff-sdc-check-cases
	$(MAKE) --no-print-directory handoff-model-check-cases

# the hand-off constraints must read cleanly without the sign-off command's sdc.tcl, each file in a session of
# its own, hold no Tcl beyond object queries, and give every endpoint the slack that the numeric constraints
# they were written from give
HANDOFF_SDC_TCL := /opt/signoff|at_mean_arrival|reference_pin|\$$[a-z]|\[expr|\bdict\b|\{\*\}|^ *(set|foreach|if|source|proc)[[:space:]]
HANDOFF_SDC_LOGS = $(HANDOFF_WORK)
handoff-sdc-check:
	@for name in $(HANDOFF_SDC_NAMES); do \
	  sdc=$(HANDOFF_DIR)/$$name.sdc; log=$(HANDOFF_SDC_LOGS)/sdc_check_$$name.log; \
	  numeric=$(HANDOFF_WORK)/$$name.numeric.sdc; numeric_log=$(HANDOFF_SDC_LOGS)/sdc_check_$$name.numeric.log; \
	  HANDOFF_SDC_LIBS="$(HANDOFF_SDC_LIBS)" HANDOFF_NETLIST=$(HANDOFF_DIR)/maizuru_dsp.v HANDOFF_SDC=$$sdc \
	    sta -no_init -exit flow/handoff_sdc_check.tcl > $$log 2>&1; status=$$?; \
	  HANDOFF_SDC_LIBS="$(HANDOFF_SDC_LIBS)" HANDOFF_NETLIST=$(HANDOFF_DIR)/maizuru_dsp.v HANDOFF_SDC=$$numeric \
	    sta -no_init -exit flow/handoff_sdc_check.tcl > $$numeric_log 2>&1 || status=1; \
	  if [ $$status -ne 0 ] || grep -q -i 'warning\|error' $$log || ! grep -q '^clocks: 2' $$log \
	    || grep -q -E '$(HANDOFF_SDC_TCL)' $$sdc; then \
	    echo "FAIL $$sdc, see $$log"; grep -n -E '$(HANDOFF_SDC_TCL)' $$sdc | head -5; exit 1; \
	  fi; \
	  if ! cmp -s $$log $$numeric_log; then \
	    echo "FAIL $$sdc: endpoint slacks differ from $$numeric"; diff $$log $$numeric_log | head -10; exit 1; \
	  fi; \
	  if [ $$(grep -c '^[^ ].* [-0-9.]* *(\(MET\|VIOLATED\))' $$log) -lt 1000 ]; then \
	    echo "FAIL $$sdc: fewer than 1000 endpoint slacks reported"; exit 1; \
	  fi; \
	  echo "$$sdc: plain SDC, read without sdc.tcl and without warning, 2 clocks," \
	    "$$(grep -c '(MET)\|(VIOLATED)' $$log) endpoint slacks as in the numeric constraints"; \
	done

# the timing model of each corner against the flat block with that corner's parasitics: the worst slack at
# every port under the func constraints of the corner, the model allowed 10 ps of optimism and 100 ps of
# pessimism
HANDOFF_MODEL_WORK = $(HANDOFF_WORK)/model
HANDOFF_MODEL_DIR = $(HANDOFF_DIR)
handoff-model-check:
	@mkdir -p $(HANDOFF_MODEL_WORK)
	@for corner in $(HANDOFF_CORNERS); do \
	  python3 checks/model_context.py $(HANDOFF_DIR)/maizuru_dsp.v $(HANDOFF_DIR)/maizuru_dsp_func_$$corner.sdc \
	    $(HANDOFF_MODEL_WORK)/top.v $(HANDOFF_MODEL_WORK)/top_$$corner.sdc || exit 1; \
	  MODEL_CHECK_LIBS="$(HANDOFF_CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(filter %.lib,$(LAYOUT_VIEWS))" \
	    MODEL_CHECK_NETLIST=$(HANDOFF_DIR)/maizuru_dsp.v MODEL_CHECK_TOP=maizuru_dsp \
	    MODEL_CHECK_SPEF=$(HANDOFF_DIR)/maizuru_dsp_$$corner.spef MODEL_CHECK_SDC=$(HANDOFF_DIR)/maizuru_dsp_func_$$corner.sdc \
	    MODEL_CHECK_OUT=$(HANDOFF_MODEL_WORK)/flat_$$corner.txt \
	    sta -no_init -exit checks/model_check.tcl > $(HANDOFF_MODEL_WORK)/flat_$$corner.log 2>&1 & \
	  MODEL_CHECK_LIBS="$(HANDOFF_CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(HANDOFF_MODEL_DIR)/maizuru_dsp_$$corner.lib" \
	    MODEL_CHECK_NETLIST=$(HANDOFF_MODEL_WORK)/top.v MODEL_CHECK_TOP=maizuru_model_top MODEL_CHECK_SPEF= \
	    MODEL_CHECK_SDC=$(HANDOFF_MODEL_WORK)/top_$$corner.sdc MODEL_CHECK_OUT=$(HANDOFF_MODEL_WORK)/model_$$corner.txt \
	    sta -no_init -exit checks/model_check.tcl > $(HANDOFF_MODEL_WORK)/model_$$corner.log 2>&1; status=$$?; \
	  wait $$! || status=1; \
	  if [ $$status -ne 0 ] || grep -q -i 'warning\|error' $(HANDOFF_MODEL_WORK)/flat_$$corner.log \
	    $(HANDOFF_MODEL_WORK)/model_$$corner.log; then \
	    echo "FAIL $$corner: a session failed or warned, see $(HANDOFF_MODEL_WORK)/*_$$corner.log"; exit 1; \
	  fi; \
	  printf '%s: ' $$corner; \
	  python3 checks/model_compare.py $(HANDOFF_MODEL_WORK)/flat_$$corner.txt $(HANDOFF_MODEL_WORK)/model_$$corner.txt \
	    0.010 0.100 250 || exit 1; \
	done

$(HANDOFF_DIR)/maizuru_dsp.gds: $(HANDOFF_GDS_SOURCE)
	mkdir -p $(@D)
	cp $< $@

# the reference registers of the sign-off command's sdc.tcl become the arrivals measured on this layout, one
# file for each mode and corner
define handoff_numeric_sdc
$(HANDOFF_WORK)/maizuru_dsp_$(1)_$(2).numeric.sdc: $(HANDOFF_SDC_$(1)) flow/handoff_sdc.py \
  $(HANDOFF_WORK)/arrivals_$(2).txt
	mkdir -p $$(@D)
	python3 flow/handoff_sdc.py $$< $(HANDOFF_WORK)/arrivals_$(2).txt $$@
endef
$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_numeric_sdc,$(mode),$(corner)))))
.PRECIOUS: $(HANDOFF_WORK)/maizuru_dsp_%.numeric.sdc

# then sta writes them back as plain SDC, with every variable, loop and expression resolved; the driving
# cell and the SRAM derates name no library, as in the project's constraints, so that the file reads at
# every corner
HANDOFF_SDC_LIBS = $(HANDOFF_CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(filter %.lib,$(LAYOUT_VIEWS))
$(HANDOFF_DIR)/maizuru_dsp_%.sdc: $(HANDOFF_WORK)/maizuru_dsp_%.numeric.sdc $(HANDOFF_DIR)/maizuru_dsp.v \
  flow/handoff_sdc_write.tcl
	HANDOFF_SDC_LIBS="$(HANDOFF_SDC_LIBS)" HANDOFF_NETLIST=$(HANDOFF_DIR)/maizuru_dsp.v HANDOFF_SDC_SOURCE=$< \
	  HANDOFF_SDC=$@.tmp sta -no_init -exit flow/handoff_sdc_write.tcl > $(HANDOFF_WORK)/sdc_write_$*.log 2>&1 || \
	  { tail -20 $(HANDOFF_WORK)/sdc_write_$*.log; exit 1; }
	{ echo '# plain SDC written by sta from $(notdir $<), made by flow/handoff_sdc.py'; \
	  sed -n '/^# mean clock arrival/,/^set clock_arrival/{/^#/p}' $<; \
	  sed -e '/^set_driving_cell/s/ -library [^ ]*//' -e 's/get_lib_cells {[^/{}]*\//get_lib_cells {*\//' $@.tmp; } > $@
	rm -f $@.tmp

$(HANDOFF_VIEWS) &: $(HANDOFF_ODB) flow/handoff_views.tcl
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_NETLIST=$(HANDOFF_DIR)/maizuru_dsp.v HANDOFF_PG_NETLIST=$(HANDOFF_DIR)/maizuru_dsp.pg.v \
	  HANDOFF_LEF=$(HANDOFF_DIR)/maizuru_dsp.lef HANDOFF_PINS=$(HANDOFF_DIR)/maizuru_dsp_pins.txt \
	  HANDOFF_SPARE_FUNCTIONS=$(HANDOFF_SPARE_FUNCTIONS) \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/handoff_views.tcl > $(HANDOFF_WORK)/views.log 2>&1 || \
	  { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }

# write_timing_model counts a port's driving cell into every arc, so the models are made without one
$(HANDOFF_WORK)/maizuru_dsp_func.views.sdc: $(HANDOFF_SDC_func)
	mkdir -p $(@D)
	grep -v -E '^[[:space:]]*set_driving_cell.*-lib' $< > $@

# one session for each corner, since with several loaded every model gets the slow clock-to-output
$(HANDOFF_DIR)/maizuru_dsp_%.lib $(HANDOFF_DIR)/maizuru_dsp_%.spef $(HANDOFF_WORK)/arrivals_%.txt: $(HANDOFF_ODB) \
  $(HANDOFF_WORK)/maizuru_dsp_func.views.sdc flow/handoff_timing.tcl $(LAYOUT_VIEWS)
	mkdir -p $(HANDOFF_DIR)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SDC=$(HANDOFF_WORK)/maizuru_dsp_func.views.sdc \
	  HANDOFF_LIBS="$(HANDOFF_CELL_LIB_DIR)/sky130_fd_sc_hd__$*.lib $(filter %.lib,$(LAYOUT_VIEWS))" \
	  HANDOFF_RULES=$(CLOCK_RULES_DIR)/rules.openrcx.sky130A.$(HANDOFF_RULES_$*).calibre \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/maizuru_dsp_$*.spef HANDOFF_LIBRARY=maizuru_dsp_$* HANDOFF_LIB=$(HANDOFF_DIR)/maizuru_dsp_$*.lib \
	  HANDOFF_ARRIVALS=$(HANDOFF_WORK)/arrivals_$*.txt \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/handoff_timing.tcl > $(HANDOFF_WORK)/timing_$*.log 2>&1 || \
	  { tail -20 $(HANDOFF_WORK)/timing_$*.log; exit 1; }
	sed -n 's/^worst slack/$* &/p' $(HANDOFF_WORK)/timing_$*.log

# the check and the table run in openroad, which reads the views as an integrator would
handoff-check: $(HANDOFF_FILES)
	$(HANDOFF_CHECK_ENV) HANDOFF_LEF=$(HANDOFF_DIR)/maizuru_dsp.lef HANDOFF_LIBS="$(HANDOFF_LIBS)" HANDOFF_DIR=$(HANDOFF_DIR) \
	  openroad -no_init -exit flow/handoff_check.tcl > $(HANDOFF_WORK)/check.log 2>&1; \
	  status=$$?; sed -n '/^FAIL/p; /^file /,$$p' $(HANDOFF_WORK)/check.log; exit $$status

# the constraints check must fail on the project's own constraints, which source sdc.tcl
handoff-sdc-check-cases: $(HANDOFF_FILES)
	mkdir -p $(HANDOFF_WORK)/bad_sdc
	cp $(HANDOFF_DIR)/maizuru_dsp.v $(HANDOFF_WORK)/bad_sdc/
	for name in $(HANDOFF_SDC_NAMES); do \
	  mode=$$(echo $$name | cut -d_ -f3); cp constraints/maizuru_dsp_$$mode.sdc $(HANDOFF_WORK)/bad_sdc/$$name.sdc; \
	done
	if $(MAKE) --no-print-directory handoff-sdc-check HANDOFF_DIR=$(HANDOFF_WORK)/bad_sdc HANDOFF_SDC_LOGS=$(HANDOFF_WORK)/bad_sdc > $(HANDOFF_WORK)/bad_sdc.log 2>&1; then \
	  echo "the constraints check passed constraints that source sdc.tcl"; exit 1; \
	else \
	  grep '^FAIL' $(HANDOFF_WORK)/bad_sdc.log; echo "the constraints check failed them, as it must"; \
	fi
	mkdir -p $(HANDOFF_WORK)/bad_delay
	cp $(HANDOFF_SDC_NAMES:%=$(HANDOFF_DIR)/%.sdc) $(HANDOFF_DIR)/maizuru_dsp.v $(HANDOFF_WORK)/bad_delay/
	python3 tests/cases/raise_output_delay.py $(HANDOFF_DIR)/maizuru_dsp_func_ss_100C_1v60.sdc \
	  $(HANDOFF_WORK)/bad_delay/maizuru_dsp_func_ss_100C_1v60.sdc
	if $(MAKE) --no-print-directory handoff-sdc-check HANDOFF_DIR=$(HANDOFF_WORK)/bad_delay HANDOFF_SDC_LOGS=$(HANDOFF_WORK)/bad_delay > $(HANDOFF_WORK)/bad_delay.log 2>&1; then \
	  echo "the constraints check passed a stream output delay 1 ns above its budget"; exit 1; \
	else \
	  grep '^FAIL' $(HANDOFF_WORK)/bad_delay.log; grep -q 'slacks differ' $(HANDOFF_WORK)/bad_delay.log && \
	  echo "the constraints check failed an output delay 1 ns off, as it must"; \
	fi

# the model check must fail when the slow corner's model is the typical one
handoff-model-check-cases: $(HANDOFF_FILES)
	mkdir -p $(HANDOFF_WORK)/bad_model
	cp $(HANDOFF_LIBS) $(HANDOFF_WORK)/bad_model/
	cp $(HANDOFF_DIR)/maizuru_dsp_tt_025C_1v80.lib $(HANDOFF_WORK)/bad_model/maizuru_dsp_ss_100C_1v60.lib
	if $(MAKE) --no-print-directory handoff-model-check HANDOFF_MODEL_DIR=$(HANDOFF_WORK)/bad_model \
	  HANDOFF_MODEL_WORK=$(HANDOFF_WORK)/bad_model/work > $(HANDOFF_WORK)/bad_model.log 2>&1; then \
	  echo "the model check passed the typical model at the slow corner"; exit 1; \
	else \
	  grep '^FAIL\|largest' $(HANDOFF_WORK)/bad_model.log | head -4; \
	  grep -q '^ss_100C_1v60: .*FAIL\|^FAIL' $(HANDOFF_WORK)/bad_model.log && \
	  echo "the model check failed the typical model at the slow corner, as it must"; \
	fi

# the check must fail on a model that lacks a port and on an abstract of the wrong size with met4 open
handoff-check-cases: $(HANDOFF_FILES)
	mkdir -p $(HANDOFF_WORK)/bad
	sed 's/pin("s_axis_tlast")/pin("s_axis_tlast_n")/' $(HANDOFF_DIR)/maizuru_dsp_tt_025C_1v80.lib \
	  > $(HANDOFF_WORK)/bad/maizuru_dsp_tt_025C_1v80.lib
	sed -e 's/^\( *SIZE\) [0-9.]* /\1 2300 /' -e '/^ *OBS/,$${/LAYER met4 ;/d}' $(HANDOFF_DIR)/maizuru_dsp.lef \
	  > $(HANDOFF_WORK)/bad/maizuru_dsp.lef
	if $(HANDOFF_CHECK_ENV) HANDOFF_LEF=$(HANDOFF_WORK)/bad/maizuru_dsp.lef \
	  HANDOFF_LIBS=$(HANDOFF_WORK)/bad/maizuru_dsp_tt_025C_1v80.lib HANDOFF_DIR=$(HANDOFF_WORK)/bad \
	  openroad -no_init -exit flow/handoff_check.tcl > $(HANDOFF_WORK)/bad.log 2>&1; then \
	  echo "hand-off check passed bad views, see $(HANDOFF_WORK)/bad.log"; exit 1; \
	else \
	  grep '^FAIL' $(HANDOFF_WORK)/bad.log; \
	  grep -q 'no port s_axis_tlast$$' $(HANDOFF_WORK)/bad.log && grep -q 'lef: size 2300' $(HANDOFF_WORK)/bad.log && \
	  grep -q 'met4 is not blocked' $(HANDOFF_WORK)/bad.log && \
	  echo "hand-off check failed the bad model and abstract, as it must"; \
	fi
