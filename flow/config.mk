export PLATFORM = ihp-sg13g2
export DESIGN_NAME = jpegdec
export DESIGN_NICKNAME = jpegdec

# SOURCES
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/flow/jpegdec_func.sdc

# MEMORIES
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib)

# SYNTHESIS
# Map at the slow corner, where the 7.5 ns period binds, with the fast views loaded for hold. The cells'
# views are the kit's own (revision 0.1.4), which sign-off reads, not the platform's older copy.
CELL_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_VIEWS)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(CELL_VIEWS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 7500

# The area script maps for delay on this kit and gives faster logic than the stock speed script.
export ABC_AREA = 1

# Yosys's own generic ABC pass before technology mapping took 18 of the 20 minutes of synthesis on this
# design, so it is left out. The liberty mapping that follows does the real work.
export SYNTH_ARGS = -noabc

# The netlist is read with ABC's buffers removed, and cells are counted without them.
export REMOVE_ABC_BUFFERS = 1

# Units stay whole modules, so that paths and cells can be traced to their unit.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000

# Arrays, state registers and registers that load the same value keep the RTL's names and encodings,
# so that the netlist can be compared with the RTL register by register.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_canonicalize.tcl

# Pads never serve as buffers.
export DONT_USE_CELLS += sg13g2_IOPad*
