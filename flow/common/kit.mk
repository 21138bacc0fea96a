ifndef KIT_MK
KIT_MK := 1

FLOW_HOME ?= /opt/orfs/flow
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
KIT_LEF_DIR := $(KIT_DIR)/lef

# threshold voltages, first one for flops and clock buffers
KIT_VTS ?= RVT LVT

kit_vt_tag = $(patsubst %VT,%,$(1))
kit_libs = $(foreach vt,$(KIT_VTS),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# the SRAM view is in ns and goes last
KIT_SRAM_LIB := $(KIT_LIB_DIR)/fakeregfile_128x64.lib
KIT_SLOW_LIBS := $(call kit_libs,SS) $(KIT_SRAM_LIB)
KIT_TYPICAL_LIBS := $(call kit_libs,TT) $(KIT_SRAM_LIB)
KIT_FAST_LIBS := $(call kit_libs,FF) $(KIT_SRAM_LIB)

KIT_TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(foreach vt,$(KIT_VTS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(call kit_vt_tag,$(vt))_1x_220121a.lef)
KIT_SRAM_LEF := $(KIT_LEF_DIR)/fakeregfile_128x64.lef
KIT_RC_TCL := $(KIT_DIR)/setRC.tcl
KIT_RCX_RULES := $(KIT_DIR)/rcx_patterns.rules
KIT_TRACKS_TCL := $(KIT_DIR)/openRoad/make_tracks.tcl

# cells that synthesis must not use
# DFFHQx4 and DFFLQx4 have no scan twin, and scan cells, clock gates, latches and
# flops with asynchronous controls are left to the RTL's wrappers and the scan swap.
KIT_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* *_SRAM

# a project check whose report is kept under build/checks and shown, with its status
check_result = @mkdir -p $(BUILD)/checks; $(2) > $(BUILD)/checks/$(1).txt; status=$$?; \
  echo $$status > $(BUILD)/checks/$(1).status; cat $(BUILD)/checks/$(1).txt; exit $$status

export KIT_TECH_LEF KIT_CELL_LEFS KIT_SRAM_LEF KIT_RC_TCL KIT_RCX_RULES KIT_TRACKS_TCL
export KIT_SLOW_LIBS KIT_TYPICAL_LIBS KIT_FAST_LIBS

endif
