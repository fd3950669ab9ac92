export DESIGN_NAME = masirah_ere
export DESIGN_NICKNAME = masirah_ere
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# SOURCES
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json 2>/dev/null)
export VERILOG_FILES ?= $(if $(DESIGN_FILES),$(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES)),$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
ifneq ($(NUM_DATA_BANKS),)
export VERILOG_TOP_PARAMS = NUM_DATA_BANKS $(NUM_DATA_BANKS)
endif
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# SYNTHESIS
# Slow corner from the start, since the platform defaults to the fast one. The Vt mix gives flops
# and clock buffers LVT and lets mapping reach SLVT only where a path needs it.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 0

# The stock adder map (FAx1, HAxp5) and the generic ABC pass inside synth gave slow logic at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# ROUTING
# M8 and M9 carry the chip grid, so signals end at M7.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
