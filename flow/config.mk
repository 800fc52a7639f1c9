FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))
LONGLIFE_DIR ?= $(PROJECT_ROOT)/build/longlife

export DESIGN_NAME = nakhodka_drm
export PLATFORM = sky130hd
export SDC_FILE = $(PROJECT_ROOT)/constraints/synth.sdc

# run-time copies from the long-life view
export ADDITIONAL_LEFS = $(LONGLIFE_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                         $(LONGLIFE_DIR)/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef
export ADDITIONAL_LIBS = $(LONGLIFE_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                         $(LONGLIFE_DIR)/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
SLOW_CELL_LIB = $(LONGLIFE_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 12500
export SYNTH_MEMORY_MAX_BITS = 8192
