# ASAP7 VIEWS
PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM)/lib/NLDM
KIT_LEF := $(PLATFORM)/lef
VTS := L SL

TECH_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VTS),$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_TECH := $(PLATFORM)/KLayout/asap7.lyt

PARTITION_MACROS := fakeregfile_128x64 fakeram_256x64
TOP_MACROS := fakeram7_2048x39 fakeram_256x128
MACROS := $(PARTITION_MACROS) $(TOP_MACROS)
MACRO_LEFS := $(foreach m,$(MACROS),$(KIT_LEF)/$(m).lef)
# The macros have a typical view only, which stands for every corner.
MACRO_LIBS := $(foreach m,$(MACROS),$(KIT_LIB)/$(m).lib)

vt_libs = $(foreach vt,$(VTS),$(KIT_LIB)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
LIBS_SS := $(call vt_libs,SS)
LIBS_TT := $(call vt_libs,TT)
LIBS_FF := $(call vt_libs,FF)

# CELL CHOICES
# DFFHQx4 and DFFLQx4 have no scan twin. The x1p and xp sizes are left out as in the kit's own flow.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
CLOCK_GATE := ICGx1_ASAP7_75t_L
TIE_HIGH := TIEHIx1_ASAP7_75t_L H
TIE_LOW := TIELOx1_ASAP7_75t_L L
TAP_CELL := TAPCELL_ASAP7_75t_L
SITE := asap7sc7p5t
