# scan shift simulation and spare report

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PNR_RESULTS ?= build/pnr/results/sky130hd/maizuru_dsp/base
SCAN_DIR := build/scan
SCAN_ODB ?= $(PNR_RESULTS)/3_place.odb
SCAN_NETLIST ?= $(SCAN_DIR)/maizuru_dsp.placed.v
SPARE_DEF ?= build/pnr/maizuru_dsp.placed.def

# Flops and latches get one unit of delay, and every other cell none, so that a flop behind more
# clock buffers than its neighbour in the chain cannot race it.
SCAN_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
export SCAN_SIM = poppy sim --top scan_shift_tb --threads 4 --seed 1 -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify \
  $(SCAN_CELLS)/primitives.v $(SCAN_CELLS)/sky130_fd_sc_hd.v

SCAN_SRAM_LEFS := $(foreach master,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8,\
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(master).lef)
export SPARE_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SCAN_SRAM_LEFS)
SPARE_REPORT = laypnr -exit -threads 4 checks/spare_report.tcl

.PHONY: scan-shift spare-report scan-cases spare-map-cases

$(SCAN_DIR)/maizuru_dsp.placed.v: $(SCAN_ODB)
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@) >$(SCAN_DIR)/write_netlist.tcl
	laypnr -exit -threads 4 $(SCAN_DIR)/write_netlist.tcl

scan-shift: $(SCAN_NETLIST)
	checks/scan_shift/run $(SCAN_NETLIST) $(SCAN_DIR)/shift

spare-report:
	SPARE_DEF=$(SPARE_DEF) $(SPARE_REPORT)

# each check must fail on its bad input, and for the reason that the input was made for
scan-cases:
	checks/scan_shift/run tests/cases/scan_shift_broken.v $(SCAN_DIR)/case_shift | grep 'chain 2 does not shift'
	SPARE_DEF=tests/cases/spare_sparse.def $(SPARE_REPORT) | grep 'from its nearest neighbour, over'

# the A1 mapping must fail where a part asks for more spares than stand near it
spare-map-cases:
	SPARE_DEF=$(SPARE_DEF) SPARE_A1_PARTS=tests/cases/spare_a1_parts_short.tcl $(SPARE_REPORT) | grep 'um away, over 300 um'
