THREADS ?= 6
PDK_ROOT ?= /opt/pdk

SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/maizuru_dsp.synth.v
SYNTH_SDC := constraints/maizuru_dsp_func.sdc
SYNTH_RTL ?= rtl/maizuru_pkg.sv $(filter-out rtl/maizuru_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SYNTH_KIT := $(PDK_ROOT)/sky130A/libs.ref
SYNTH_SLOW_LIB := $(SYNTH_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SYNTH_MACRO_LIBS := \
  $(SYNTH_KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $(SYNTH_KIT)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
SYNTH_INPUTS := tools/synth.tcl $(SYNTH_SDC) $(SYNTH_RTL)

# eqcheck refuses paths through a link, so its folders are named by their real path
EQCHECK_DIR = $(realpath $(SYNTH_DIR))/eqcheck
PLACED_NETLIST ?=

.PHONY: synth eqcheck eqcheck-placed synth-settings

synth: $(SYNTH_NETLIST)
	@cat $(SYNTH_DIR)/counts.txt

# rebuild when THREADS changes
$(SYNTH_DIR)/threads.txt: synth-settings
	@mkdir -p $(@D)
	@echo $(THREADS) | cmp -s - $@ || echo $(THREADS) > $@

$(SYNTH_NETLIST): $(SYNTH_INPUTS) $(SYNTH_DIR)/threads.txt
	gatesyn tools/synth.tcl $(@D) $(THREADS) $(SYNTH_SDC) "$(SYNTH_MACRO_LIBS)" $(SYNTH_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-04[0-2]' $(@D)/synth.log

# a trial build at another thread count, in its own folder
.PRECIOUS: $(SYNTH_DIR)/threads-%/maizuru_dsp.synth.v
synth-threads-%: $(SYNTH_DIR)/threads-%/maizuru_dsp.synth.v
	@cat $(SYNTH_DIR)/threads-$*/counts.txt

$(SYNTH_DIR)/threads-%/maizuru_dsp.synth.v: $(SYNTH_INPUTS)
	@mkdir -p $(@D)
	gatesyn tools/synth.tcl $(@D) $* $(SYNTH_SDC) "$(SYNTH_MACRO_LIBS)" $(SYNTH_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-04[0-2]' $(@D)/synth.log

# Job folder, reference (less the removed ports), netlist copy and synthesis stages, then the check.
# $(1) folder, $(2) template, $(3) netlist, $(4) outputs taken off both designs, and for another revision
# $(5) its RTL and $(6) its synthesis folder
define eqcheck_job
	case "$(1)" in /*/eqcheck/*) ;; *) echo "eqcheck: no real path for $(SYNTH_DIR)"; exit 1;; esac
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top maizuru_dsp $(addprefix --lib ,$(SYNTH_SLOW_LIB) $(SYNTH_MACRO_LIBS)) -G THREADS=$(THREADS) \
	  $(addprefix --remove-port ,$(4)) -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(or $(5),$(SYNTH_RTL)) \
	  > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	$(if $(4),tclsh tools/eqcheck/drop_output.tcl $(3) $(1)/in/netlist.v $(4),cp $(3) $(1)/in/netlist.v)
	cp -r $(or $(6),$(SYNTH_DIR))/stages $(1)/in/stages
	libs=$$(printf "'%s', " $(SYNTH_SLOW_LIB) $(SYNTH_MACRO_LIBS)); sed "s|@LIBERTY@|$${libs%, }|" $(2) > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@tail -1 $(1)/run.log
endef

eqcheck: $(SYNTH_NETLIST)
	$(call eqcheck_job,$(EQCHECK_DIR)/synth,tools/eqcheck/synth.yaml,$(SYNTH_NETLIST),)

eqcheck-placed: $(SYNTH_NETLIST)
	@test -n "$(PLACED_NETLIST)" || { echo "eqcheck-placed: set PLACED_NETLIST to the placed netlist with scan"; exit 1; }
	$(call eqcheck_job,$(EQCHECK_DIR)/placed,tools/eqcheck/placed.yaml,$(PLACED_NETLIST),scan_out)

# tool-neutral names for the top Makefile
.PHONY: equiv equiv-placed
equiv: eqcheck
equiv-placed: eqcheck-placed
