# =============================================================================
# settings.mk : kit files and synthesis settings
# =============================================================================

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR             := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR             := $(PLATFORM_DIR)/lef

# -----------------------------------------------------------------------------
# Threshold voltages and macros
# -----------------------------------------------------------------------------
# LVT comes first: it sets the units, and the flops and clock buffers follow it.
VT_FLAVOURS         := L R SL
MACROS              := fakeram_256x64 fakeram7_2048x39 fakeram7_256x34

vt_libs = $(foreach vt,$(VT_FLAVOURS), \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

export LIBS_SS      := $(call vt_libs,SS) $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
export LIBS_FF      := $(call vt_libs,FF) $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
export TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS    := $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                       $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# DFFHQx4 and DFFLQx4 have no scan twin, so flops map to DFFHQN, which the scan
# step swaps for SDFH. Scan flops and clock gates are left to the scan step and
# to the RTL's wrappers.
export SYNTH_TOP      := tartu_sch
export SYNTH_EFFORT   := high
export SYNTH_TRIES    := 4
export SYNTH_THREADS  := 8
export SYNTH_LIBS     := $(LIBS_SS)
#
# The kit's RVT fast-corner Liberty gives XOR2 and XNOR2 (x1, x2) a third,
# non-unate arc from each input that its slow-corner Liberty lacks. With both
# corners loaded, the timer drops that arc at the fast corner with a warning, so
# hold through those four cells would not be timed in the layout stages. They
# stay out of synthesis and every repair; the LVT and SLVT ones match.
UNMATCHED_FF_ARCS     := XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*DC* DFFHQx4* DFFLQx4* $(UNMATCHED_FF_ARCS)
export SYNTH_DONT_USE := $(DONT_USE_CELLS)
export SYNTH_GATE_MIN_BITS ?= 8
