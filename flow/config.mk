# ORFS synthesis settings for sca

export DESIGN_NAME     = sca
export DESIGN_NICKNAME = sca
export PLATFORM        = ihp-sg13g2

SCA_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)
SCA_RTL  ?= $(SCA_ROOT)/rtl

export VERILOG_FILES      = $(sort $(wildcard $(SCA_RTL)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT       = $(SCA_ROOT)/flow/synth.tcl
export SDC_FILE           = $(SCA_ROOT)/flow/sdc/sca.sdc

# The SDC reads its mode first, so ABC gets the period here.
export ABC_CLOCK_PERIOD_IN_PS = 7000
export ABC_AREA               = 1

export NUM_CORES = 8

# SRAM views straight from the kit
SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SCA_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SCA_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SCA_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SCA_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SCA_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

export CORNERS = slow fast

# Synthesis maps against the slow corner, where setup is judged.
export LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
