export DESIGN_NAME = tte
export DESIGN_NICKNAME = tte
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
RTL_DIR ?= $(PROJECT_DIR)/rtl

# design sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(RTL_DIR)/tte_pkg.sv $(filter-out $(RTL_DIR)/tte_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/tte_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909

# macros
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export KEPT_REGISTERS = $(PROJECT_DIR)/flow/kept_registers.txt
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
