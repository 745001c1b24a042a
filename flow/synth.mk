export DESIGN_NAME = terryn_spp
export DESIGN_NICKNAME = terryn_spp
export PLATFORM = asap7

# VERILOG_FILES, PLATFORM_DIR and DONT_USE_CELLS come from make's command line (flow/flow.mk)
export SDC_FILE = $(PROJECT_DIR)/constraints/terryn_spp_func.sdc
export SYNTH_HDL_FRONTEND = slang

# corner and flavours
# LVT is named first, so that flops, clock buffers, ties and fill are LVT:
# the shortest clock-to-output and tree delay that an SLVT-free library gives
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# flat synthesis with the generic ABC pass and the stock adder map left out
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# macros
export MACRO_NAMES = fakeram_256x64 fakeram_256x128 fakeram7_2048x39
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
