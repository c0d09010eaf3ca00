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

# the register-by-register proof and the check of its certificate take 17 to 23 minutes on four threads;
# an answer that is still open after this counts as a failure
EQUIV_WALL_S = 2700

# $(1) work folder, $(2) fault script or empty
define equivalence
	EQUIV_WORK=$(1) EQUIV_FAULT=$(2) EQUIV_DB=$(EQUIV_DB) EQUIV_RTL="$(RTL)" \
	EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_SYNTH_LIBS="$(SYNTH_LIBS)" EQUIV_CLOCKS="$(EQUIV_CLOCKS)" \
	EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_THREADS=$(THREADS) PNR_TOOL=$(PNR_TOOL) tools/equiv.sh
endef

.PHONY: equiv equiv-faults equiv-fault-port equiv-fault-gate

# the placed netlist against the RTL
equiv: $(BUILD)/place/done
	$(call equivalence,$(BUILD)/equiv/placed,)

# each planted change must fail the proof as not equivalent: the driver of lab_tlast inverted, and the first
# two-input and gate of the netlist made an or gate, deep in a register's next-state logic
equiv-faults: equiv-fault-port equiv-fault-gate

equiv-fault-port: $(BUILD)/place/done
	$(call equivalence,$(BUILD)/equiv/fault_port,tests/faults/equiv_port.sed)

equiv-fault-gate: $(BUILD)/place/done
	$(call equivalence,$(BUILD)/equiv/fault_gate,tests/faults/equiv_gate.sed)
