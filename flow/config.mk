# t2_estimator synthesis settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
read_design = import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))
DESIGN_FILES := $(shell python3 -c '$(read_design)' $(PROJECT_ROOT)/design.json files)
MACROS := $(shell python3 -c '$(read_design)' $(PROJECT_ROOT)/design.json macros)

export DESIGN_NAME = t2_estimator
export DESIGN_NICKNAME = t2_estimator
export PLATFORM = ihp-sg13g2

# Sources
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# Size parameter
FILTER_TAPS ?= 4
export VERILOG_TOP_PARAMS = FILTER_TAPS $(FILTER_TAPS)

# SRAM views from the PDK. The platform's copies of the 1024x64 and 512x64
# Liberty give A_DOUT a max_capacitance of 6.4e-14 pF, which stops repair_design
# (RSZ-0169). The PDK's files are otherwise identical and give 0.064 pF.
SRAM_FOLDERS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
sram_view = $(firstword $(wildcard $(foreach folder,$(SRAM_FOLDERS),$(folder)/$(1))))
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(call sram_view,lef/$(macro).lef))
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(MACROS),$(call sram_view,lib/$(macro)_slow_1p08V_125C.lib))
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(MACROS),$(call sram_view,lib/$(macro)_fast_1p32V_m55C.lib))
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(MACROS),$(call sram_view,lib/$(macro)_typ_1p20V_25C.lib))
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Map at the slow corner, where setup is judged
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 9114
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# The twiddle table (129 x 22 bits of constants) is inferred as a memory and
# maps to logic, so allow memories of that size
export SYNTH_MEMORY_MAX_BITS = 8192
