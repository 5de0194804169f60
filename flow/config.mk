export DESIGN_NAME = anc
export PLATFORM = sky130hd

ifndef PROJECT_DIR
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
KIT_COPY = $(FLOW_BUILD)/kit
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

# rtl
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# macros
# The Liberty copies lack the 0.04 ns input slew limit that no cell can meet;
# the constraints set the limit on those pins instead.
# The LEF copies give every SRAM input an antenna gate area (flow/sram_lef.py).
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(KIT_COPY)/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(KIT_COPY)/$(m)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# synthesis
# Hierarchy is kept so that equal pipeline registers of different lanes are
# not merged. The delay-mapping ABC script without the adder map gives
# carry-lookahead adders; the stock ripple adders miss the 84 MHz stage.
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =
