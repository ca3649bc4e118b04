# ASAP7 views used by every stage
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram7_256x34.lef

# cell libraries by corner; RVT first, so flops and clock buffers default to it
VT_FLAVORS ?= RVT LVT SLVT
cell_libs = $(foreach vt,$(VT_FLAVORS), \
	$(wildcard $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(wildcard $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz) \
	$(wildcard $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
	$(wildcard $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
SS_LIBS := $(call cell_libs,SS)
TT_LIBS := $(call cell_libs,TT)
FF_LIBS := $(call cell_libs,FF)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x34.lib
