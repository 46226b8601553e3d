export PLATFORM = asap7
export DESIGN_NAME = alterf_rce
export DESIGN_NICKNAME = alterf_rce

export SDC_FILE = $(PROJECT_ROOT)/constraints/alterf_rce.func.sdc

# HARDENED SLICES
# The slice is synthesised and laid out on its own; here it is a box with its ports. Its
# SRAMs are named too, so that the wrappers among the sources resolve.
export SYNTH_BLACKBOXES = rce_slice
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 909
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4
