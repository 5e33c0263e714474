# ASAP7 as installed with OpenROAD-flow-scripts; nothing of it is copied
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR       = $(PLATFORM_DIR)/lef

# the first Vt named gives the flops and clock buffers
VT_LIST = L R SL
vt_name = $(if $(filter SL,$(1)),SLVT,$(1)VT)
corner_libs = $(foreach vt,$(VT_LIST), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(call vt_name,$(vt))_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(call vt_name,$(vt))_$(1)_nldm_220123.lib)

LIBS_SS = $(call corner_libs,SS)
LIBS_TT = $(call corner_libs,TT)
LIBS_FF = $(call corner_libs,FF)

TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VT_LIST),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# the SRAMs have a typical view only, used at every corner
MACRO_NAMES = fakeregfile_128x64 fakeram_256x64
MACRO_LIBS  = $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
MACRO_LEFS  = $(foreach m,$(MACRO_NAMES),$(LEF_DIR)/$(m).lef)

export PLATFORM_DIR LIBS_SS LIBS_TT LIBS_FF TECH_LEF CELL_LEFS MACRO_LIBS MACRO_LEFS
