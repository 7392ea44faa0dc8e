# Make settings of the flow; the stages' own settings are in settings.tcl

FLOW_DIR ?= build/flow
RTL ?= $(sort $(wildcard rtl/*.sv))
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
