# cells, flops and area of each unit, kept apart in synthesis, for the present RTL and that of commit 1211f6e

PDK_ROOT ?= /opt/pdk

UNIT_DIR := build/unit_counts
UNIT_SDC := constraints/maizuru_dsp_func.sdc
UNIT_RTL := rtl/maizuru_pkg.sv $(filter-out rtl/maizuru_pkg.sv,$(sort $(wildcard rtl/*.sv)))
UNIT_KIT := $(PDK_ROOT)/sky130A/libs.ref
UNIT_MACRO_LIBS := \
  $(UNIT_KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $(UNIT_KIT)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
UNIT_SCRIPTS := tools/unit_counts.tcl

# the RTL of the first synthesis, taken from git without a checkout
UNIT_FIRST_COMMIT := 1211f6e
UNIT_FIRST_DIR := $(UNIT_DIR)/first
UNIT_FIRST_FILES := $(sort $(filter %.sv,$(shell git ls-tree --name-only $(UNIT_FIRST_COMMIT) rtl/)))
UNIT_FIRST_RTL := $(addprefix $(UNIT_FIRST_DIR)/,rtl/maizuru_pkg.sv $(filter-out rtl/maizuru_pkg.sv,$(UNIT_FIRST_FILES)))

UNIT_RUNS := $(UNIT_FIRST_DIR)/t5 $(UNIT_FIRST_DIR)/t6 $(UNIT_DIR)/t5 $(UNIT_DIR)/t6

.PHONY: unit-counts

# $(1) folder, $(2) thread count, $(3) RTL files
define unit_counts_run
	mkdir -p $(1)
	gatesyn tools/unit_counts.tcl $(1) $(2) $(UNIT_SDC) "$(UNIT_MACRO_LIBS)" $(3) > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
	@if grep 'SDC-002' $(1)/synth.log; then echo "unit-counts: constraints lost in $(1)"; exit 1; fi
endef

$(UNIT_DIR)/t%/units.txt: $(UNIT_SCRIPTS) $(UNIT_SDC) $(UNIT_RTL)
	$(call unit_counts_run,$(@D),$*,$(UNIT_RTL))

$(UNIT_FIRST_DIR)/rtl.extracted:
	rm -rf $(UNIT_FIRST_DIR)/rtl
	mkdir -p $(UNIT_FIRST_DIR)
	git archive $(UNIT_FIRST_COMMIT) rtl | tar -x -C $(UNIT_FIRST_DIR)
	touch $@

$(UNIT_FIRST_DIR)/t%/units.txt: $(UNIT_SCRIPTS) $(UNIT_SDC) $(UNIT_FIRST_DIR)/rtl.extracted
	$(call unit_counts_run,$(@D),$*,$(UNIT_FIRST_RTL))

# cells of each unit, one column a run
unit-counts: $(addsuffix /units.txt,$(UNIT_RUNS))
	@printf '%-20s' unit > $(UNIT_DIR)/cells.txt
	@for run in $(UNIT_RUNS); do printf ' %10s' $${run#$(UNIT_DIR)/}; done >> $(UNIT_DIR)/cells.txt
	@echo >> $(UNIT_DIR)/cells.txt
	@paste $(addsuffix /units.txt,$(UNIT_RUNS)) \
	  | awk '$$1 != $$7 || $$1 != $$13 || $$1 != $$19 { print "unit-counts: rows differ at " $$1 > "/dev/stderr"; exit 1 } \
	    NR > 1 { printf "%-20s %10s %10s %10s %10s\n", $$1, $$3, $$9, $$15, $$21 }' >> $(UNIT_DIR)/cells.txt
	@cat $(UNIT_DIR)/cells.txt
