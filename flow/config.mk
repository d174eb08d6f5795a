export DESIGN_NAME = perlite
export PLATFORM = asap7
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PERLITE_ROOT)/constraints/perlite_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1040

# slow corner, LVT first
export CORNER = WC
# ABC picks among like-sized cells regardless of threshold, so it maps to LVT alone;
# the openroad stages add SLVT for repair and RVT for hold buffers
export ASAP7_USE_VT = LVT

# macros as black boxes
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# the stock full-adder map and ABC's own synth pass give slow arithmetic at this size
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1
