# equivalence of the placed netlist with the RTL by eqcheck
# needs RTL, BUILD and the synthesis settings of tools.mk

EQUIV_TOOL = eqcheck
EQUIV_DB ?= $(BUILD)/place/mec.odb
EQUIV_CLOCKS = clk_core clk_fabric tck

# repair may place cells of every Vt, so all three are read
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,\
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(EQUIV_MACRO_LIBS)
EQUIV_MACRO_LIBS = $(SYNTH_LIB_DIR)/fakeram_256x128.lib $(SYNTH_LIB_DIR)/fakeram7_256x34.lib \
  $(SYNTH_LIB_DIR)/fakeregfile_128x64.lib

# the reference takes the macros as boxes, and the clock gate cell that the wrapper instantiates from its library
EQUIV_REF_LIBS = $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(EQUIV_MACRO_LIBS)

# a proof of the whole block takes minutes; an answer that is still open after this counts as a failure
EQUIV_WALL_S = 1800

# $(1) work folder, $(2) fault script or empty
define equivalence
	EQUIV_WORK=$(1) EQUIV_FAULT=$(2) EQUIV_DB=$(EQUIV_DB) EQUIV_STAGES=$(BUILD)/synth/stages EQUIV_RTL="$(RTL)" \
	EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_REF_LIBS="$(EQUIV_REF_LIBS)" EQUIV_CLOCKS="$(EQUIV_CLOCKS)" \
	EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_THREADS=$(THREADS) PNR_TOOL=$(PNR_TOOL) tools/equiv.sh
endef

.PHONY: equiv equiv-fault

# the placed netlist against the RTL
equiv: $(BUILD)/place/done
	$(call equivalence,$(BUILD)/equiv/placed,)

# the same with the driver of the output port lab_tlast inverted, which must fail the proof (eqcheck gave
# NOT-EQUIVALENT at lab_tlast in 10 minutes); with the first and gate made an or gate instead
# (tests/faults/equiv_gate.sed) it ended without an answer after EQUIV_WALL_S
equiv-fault: $(BUILD)/place/done
	$(call equivalence,$(BUILD)/equiv/fault,tests/faults/equiv_port.sed)
