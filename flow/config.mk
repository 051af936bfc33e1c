ROOT ?= $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = dwc
export PLATFORM = asap7
export PLATFORM_DIR = $(ROOT)/build/platform/asap7
export WORK_HOME = $(ROOT)/build/orfs
export NUM_CORES = 8

# sources
RTL_FILES ?= $(ROOT)/rtl/dwc_pkg.sv $(filter-out %/dwc_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ROOT)/constraints/flow.sdc
# the faster speed grade, 1,200 MHz, which the layout is built against
export ABC_CLOCK_PERIOD_IN_PS = 833

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# synthesis
export CORNER = WC
# LVT first, for flops and clock buffers. RVT is needed for the cells
# that the RTL instantiates (clock mux, clock gates, reset synchronizer)
# and for the constraints' port driver, and DONT_USE_CELLS keeps it out of
# mapping.
export ASAP7_USE_VT = LVT SLVT RVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
# The stock adder map (FAx1, HAxp5) leaves the 8x8 multipliers too slow
# for the clock, so adders are left to ABC.
export ADDER_MAP_FILE =

# registers kept apart and named as in the rtl, for the comparison with it
export SYNTH_CANONICALIZE_TCL = $(ROOT)/flow/scripts/synth_keep_registers.tcl
export SYNTH_SCRIPT = $(ROOT)/flow/scripts/synth_registers.tcl
