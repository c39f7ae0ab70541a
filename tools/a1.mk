# revision A1: the RTL patch on a copy of rtl/, the testbench on it, and the cells that it adds

THREADS ?= 6
PDK_ROOT ?= /opt/pdk

A1_DIR := build/a1
A1_PATCH := eco/a1/rtl.patch
A1_STAMP := $(A1_DIR)/rtl.applied
A0_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
A1_RTL := $(patsubst rtl/%,$(A1_DIR)/rtl/%,$(A0_RTL))

.PHONY: a1-rtl a1-bench a1-bench-a0 a1-synth

# copy and patch
# Fuzz is refused and an offset fails too, because the patch was made against the frozen files.
a1-rtl: $(A1_STAMP)

$(A1_STAMP): $(A1_PATCH) $(A0_RTL)
	rm -rf $(A1_DIR)/rtl
	mkdir -p $(A1_DIR)
	cp -r rtl $(A1_DIR)/rtl
	patch -p1 -F0 --batch --no-backup-if-mismatch -d $(A1_DIR) < $(A1_PATCH) > $(A1_DIR)/patch.log 2>&1 \
	  || { cat $(A1_DIR)/patch.log; exit 1; }
	@if grep -q -i 'offset\|fuzz' $(A1_DIR)/patch.log; then cat $(A1_DIR)/patch.log; exit 1; fi
	@cat $(A1_DIR)/patch.log
	touch $@

# testbench with the kit's cell models, every run of design.json and the replay run
A1_BENCH_TOP := $(shell jq -r '.bench.top' design.json)
A1_BENCH_FILES := $(shell jq -r '.bench.files[]' design.json)
A1_PERIOD_NS := $(shell printf '%g' $$(jq -r '.clocks[0].period_ns' design.json))
A1_BENCH_EXTRA := +test=replay +seed=11
A1_BENCH_OPT ?= -O1
A1_MODELS := $(sort $(wildcard model/sram/*.v)) \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

# $(1) folder, $(2) RTL files, $(3) core_clk period in ns if not design.json's
define a1_bench
	rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' $(2) $(A1_MODELS) $(A1_BENCH_FILES) > $(1)/files.f
	jq -r '.bench.plusargs[]' design.json > $(1)/runs.txt
	grep -qxF -- '$(A1_BENCH_EXTRA)' $(1)/runs.txt || echo '$(A1_BENCH_EXTRA)' >> $(1)/runs.txt
	verilator --binary --timing -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --timescale 1ns/1ps --top-module $(A1_BENCH_TOP) --Mdir $(1)/obj -o bench --build-jobs 4 \
	  --output-groups 4 --output-split-cfuncs 1000 \
	  -MAKEFLAGS OPT_FAST=$(A1_BENCH_OPT) -MAKEFLAGS OPT_GLOBAL=$(A1_BENCH_OPT) -f $(1)/files.f > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
	@passed=0; failed=0; \
	while read -r plusargs; do \
	  log=$(1)/$$(echo $$plusargs | tr -d '+' | tr ' ' ',').log; \
	  $(1)/obj/bench $$plusargs +period_ns=$(or $(3),$(A1_PERIOD_NS)) < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep '^BENCH ' $$log | tail -1)" = "BENCH PASS" ] \
	     && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	    passed=$$((passed + 1)); echo "pass  $$plusargs"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$plusargs (exit $$status, $$log)"; \
	  fi; \
	done < $(1)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0
endef

a1-bench: $(A1_STAMP)
	$(call a1_bench,$(A1_DIR)/bench,$(A1_RTL))

# the same runs on the frozen RTL, which must still pass
a1-bench-a0:
	$(call a1_bench,$(A1_DIR)/bench-a0,$(A0_RTL))

# cells added: both revisions through the project's synthesis script
A1_SDC := constraints/maizuru_dsp_func.sdc
A1_MACRO_LIBS := $(foreach macro,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8,\
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)

$(A1_DIR)/synth-a0/counts.txt: tools/synth.tcl $(A1_SDC) $(A0_RTL)
	mkdir -p $(@D)
	gatesyn tools/synth.tcl $(@D) $(THREADS) $(A1_SDC) "$(A1_MACRO_LIBS)" $(A0_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

$(A1_DIR)/synth-a1/counts.txt: tools/synth.tcl $(A1_SDC) $(A1_STAMP)
	mkdir -p $(@D)
	gatesyn tools/synth.tcl $(@D) $(THREADS) $(A1_SDC) "$(A1_MACRO_LIBS)" $(A1_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

# The whole design moves by a hundred cells or more between builds of unchanged logic, so the three
# touched modules are also built kept apart and counted one by one.
A1_TOUCHED := data_memory thread_sequencer stream_packer

define a1_kept
	mkdir -p $(1)
	printf '%s\n' 'set_keep_hierarchy -in_place $(A1_TOUCHED)' 'source tools/synth.tcl' \
	  'report_cell_usage > $(1)/modules.txt' > $(1)/kept.tcl
	gatesyn $(1)/kept.tcl $(1) $(THREADS) $(A1_SDC) "$(A1_MACRO_LIBS)" $(2) > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
	awk '/^=== / { module = $$2 } / cells$$/ { print module, $$1 }' $(1)/modules.txt > $(1)/module_cells.txt
endef

$(A1_DIR)/kept-a0/module_cells.txt: tools/synth.tcl $(A1_SDC) $(A0_RTL)
	$(call a1_kept,$(@D),$(A0_RTL))

$(A1_DIR)/kept-a1/module_cells.txt: tools/synth.tcl $(A1_SDC) $(A1_STAMP)
	$(call a1_kept,$(@D),$(A1_RTL))

A1_COUNTS := $(A1_DIR)/synth-a0/counts.txt $(A1_DIR)/synth-a1/counts.txt
A1_MODULE_COUNTS := $(A1_DIR)/kept-a0/module_cells.txt $(A1_DIR)/kept-a1/module_cells.txt
A1_TABLE := awk 'BEGIN { printf "%-18s %10s %10s %8s\n", "count", "A0", "A1", "added" } \
  $$1 != $$3 { exit 1 } { printf "%-18s %10s %10s %8s\n", $$1, $$2, $$4, $$4 - $$2 }'

a1-synth: $(A1_COUNTS) $(A1_MODULE_COUNTS)
	paste $(A1_COUNTS) | $(A1_TABLE) > $(A1_DIR)/added.txt
	echo >> $(A1_DIR)/added.txt
	paste $(A1_MODULE_COUNTS) | $(A1_TABLE) >> $(A1_DIR)/added.txt
	@cat $(A1_DIR)/added.txt

# layout: the metal-only change on A0's routed database, as the flow variant a1
A1_LAYOUT_RESULTS := $(LAYOUT_DIR)/results/sky130hd/maizuru_dsp/a1
A1_LAYOUT_LOGS := $(LAYOUT_DIR)/logs/sky130hd/maizuru_dsp/a1
A1_LAYOUT_REPORTS := $(LAYOUT_DIR)/reports/sky130hd/maizuru_dsp/a1
A1_SPARE_MAP := $(LAYOUT_DIR)/a1_spare_map.txt
A1_FINAL_DEF := $(LAYOUT_DIR)/maizuru_dsp_a1.final.def
A1_FINAL_GDS := $(LAYOUT_DIR)/maizuru_dsp_a1.final.gds
A1_ROUTED_IMAGE := $(LAYOUT_DIR)/maizuru_dsp_a1.routed.png
A1_LAYER_SETTINGS := $(foreach name,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER,\
  $(name)=$(shell sed -n 's/^export $(name) = //p' flow/config.mk))

# the flow's final report and GDS on the changed database; the stages before it are marked old (-o)
A1_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(LAYOUT_DIR) FLOW_VARIANT=a1 \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_ROUTE_THREADS) LAYER_PARASITICS_FILE=$(CURDIR)/tools/estimates.tcl \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  -o $(abspath $(A1_LAYOUT_RESULTS))/6_1_fill.odb -o $(abspath $(A1_LAYOUT_RESULTS))/6_1_fill.sdc

.PHONY: a1-map a1-eco a1-final a1-gds a1-routed-image a1-design

$(A1_SPARE_MAP): $(LAYOUT_FINAL_DEF) checks/spare_report.tcl eco/a1/parts.tcl
	SPARE_DEF=$(LAYOUT_FINAL_DEF) SPARE_MAP=$(abspath $@) $(SPARE_REPORT) > $(LAYOUT_DIR)/a1_spare_map.log 2>&1 \
	  || { grep 'spare report' $(LAYOUT_DIR)/a1_spare_map.log; rm -f $@; exit 1; }

a1-map: $(A1_SPARE_MAP)

# the change is keyed on the content of A0's database, the mapping and its scripts, since the A0 stages
# touch their results when they keep them
A1_KEY := $(LAYOUT_DIR)/keys/a1
.PHONY: a1-key
$(A1_KEY): a1-key | $(A1_SPARE_MAP)
	@mkdir -p $(@D)
	@cat $(LAYOUT_RESULTS)/6_final.odb $(A1_SPARE_MAP) flow/a1_eco.tcl eco/a1/netlist.tcl | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# A0's margin on the port-0 path is for A0's repair alone, so A1's report times that path against the period
$(A1_LAYOUT_RESULTS)/6_1_fill.odb: $(A1_KEY)
	mkdir -p $(@D) $(A1_LAYOUT_LOGS) $(A1_LAYOUT_REPORTS)
	awk '/^set_max_delay\\$$/ { held = $$0; next } \
	  held != "" && /-through \[get_nets \{dmem_in_valid\}\]/ { held = ""; next } \
	  held != "" { print held; held = "" } { print }' $(LAYOUT_RESULTS)/6_1_fill.sdc > $(A1_LAYOUT_RESULTS)/6_1_fill.sdc
	test $$(grep -c dmem_in_valid $(A1_LAYOUT_RESULTS)/6_1_fill.sdc) -eq 0
	cp $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc $(A1_LAYOUT_RESULTS)/
	A1_START=$(abspath $(LAYOUT_RESULTS))/6_final.odb A1_MAP=$(abspath $(A1_SPARE_MAP)) \
	  A1_NETLIST=$(CURDIR)/eco/a1/netlist.tcl A1_REPORTS=$(abspath $(A1_LAYOUT_REPORTS)) \
	  A1_ODB=$(abspath $@) A1_USED=$(abspath $(A1_LAYOUT_RESULTS))/spares_used.txt $(A1_LAYER_SETTINGS) \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_ROUTE_THREADS) flow/a1_eco.tcl > $(A1_LAYOUT_LOGS)/6_0_eco.log 2>&1 \
	  || { tail -20 $(A1_LAYOUT_LOGS)/6_0_eco.log; exit 1; }
	grep '^\[INFO .*A1:\|^A1:\|ANT-000[12]' $(A1_LAYOUT_LOGS)/6_0_eco.log || true

a1-eco: $(A1_LAYOUT_RESULTS)/6_1_fill.odb

# The flow takes the changed database as old, so its report and GDS are cleared here whenever it changes.
$(A1_FINAL_DEF): $(A1_LAYOUT_RESULTS)/6_1_fill.odb
	rm -f $(A1_LAYOUT_LOGS)/6_report.log $(A1_LAYOUT_RESULTS)/6_final.*
	$(A1_FLOW) $(abspath $(A1_LAYOUT_LOGS))/6_report.log
	cp $(A1_LAYOUT_RESULTS)/6_final.def $@

a1-final: $(A1_FINAL_DEF)

$(A1_FINAL_GDS): $(A1_FINAL_DEF)
	rm -f $(A1_LAYOUT_RESULTS)/6_1_merged.gds $(A1_LAYOUT_RESULTS)/6_final.gds
	$(A1_FLOW) gds
	$(PYTHON_EXE) flow/gds_pins.py $(A1_LAYOUT_RESULTS)/6_final.gds $@

a1-gds: $(A1_FINAL_GDS)

a1-routed-image: $(A1_FINAL_DEF)
	printf '%s\n' \
	  'foreach lef {$(LAYOUT_LEFS)} { read_lef $$lef }' \
	  'read_def $(abspath $(A1_FINAL_DEF))' \
	  'save_image -resolution 2.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \' \
	  '  -display_option {Instances/Physical/* false} $(abspath $(A1_ROUTED_IMAGE))' > $(LAYOUT_DIR)/a1_image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(LAYOUT_DIR)/a1_image.tcl

# the design description of A1 for sign-off: the patched RTL, with the bench and runs of A0
$(A1_DIR)/design.json: design.json $(A1_STAMP)
	jq '.files |= map(sub("^rtl/"; "$(A1_DIR)/rtl/"))' design.json > $@

a1-design: $(A1_DIR)/design.json

# proofs and checks on the A1 routed netlist
A1_ROUTED_NETLIST := $(A1_LAYOUT_RESULTS)/6_final.v

.PHONY: a1-equiv a1-scan-shift a1-xcheck a1-xor a1-xor-cases

# the routed netlist against the patched RTL, with scan_out off both and scan_en held low
a1-equiv: $(A1_FINAL_DEF) $(A1_DIR)/synth-a1/counts.txt
	$(call eqcheck_job,$(EQCHECK_DIR)/a1,tools/eqcheck/placed.yaml,$(abspath $(A1_ROUTED_NETLIST)),scan_out,\
	  $(A1_RTL),$(A1_DIR)/synth-a1)

a1-scan-shift: $(A1_FINAL_DEF)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(A1_ROUTED_NETLIST) SCAN_DIR=build/scan/a1

a1-xcheck: $(A1_FINAL_DEF)
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(A1_ROUTED_NETLIST) XCHECK_DIR=build/xcheck/a1

# every layer through li1 of A1 equals A0's
A1_XOR := $(PYTHON_EXE) checks/base_layers_xor.py
a1-xor: $(A1_FINAL_GDS) $(LAYOUT_FINAL_GDS)
	$(A1_XOR) $(LAYOUT_FINAL_GDS) $(A1_FINAL_GDS) --report $(LAYOUT_DIR)/a1_xor.txt

# the XOR must fail on a copy of A1 with one cell moved by a site
a1-xor-cases: $(A1_FINAL_GDS)
	$(PYTHON_EXE) tests/cases/move_one_cell.py $(A1_FINAL_GDS) $(LAYOUT_DIR)/a1_moved.gds
	if $(A1_XOR) $(LAYOUT_FINAL_GDS) $(LAYOUT_DIR)/a1_moved.gds --report $(LAYOUT_DIR)/a1_xor_bad.txt; then \
	  echo "the XOR passed a layout with a moved cell"; exit 1; \
	else \
	  grep -m3 'differs' $(LAYOUT_DIR)/a1_xor_bad.txt; echo "the XOR failed the moved cell, as it must"; \
	fi
