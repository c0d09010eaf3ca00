# tools of the flow: synthesis by gatesyn, placement and routing by laypnr through OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# threads are pinned so that runs repeat
THREADS ?= 4

# synthesis
SYNTH_TOOL = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SYNTH_VTS = RVT LVT
SYNTH_LIBS = $(foreach vt,$(SYNTH_VTS),\
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(SYNTH_LIB_DIR)/fakeram_256x128.lib $(SYNTH_LIB_DIR)/fakeram7_256x34.lib $(SYNTH_LIB_DIR)/fakeregfile_128x64.lib

# $(1) sources, $(2) constraints, $(3) netlist, $(4) stages folder
define synthesize
	SYNTH_SOURCES="$(1)" SYNTH_SDC="$(2)" SYNTH_NETLIST="$(3)" SYNTH_STAGES="$(4)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_THREADS=$(THREADS) $(SYNTH_TOOL) $(SYNTH_SCRIPT)
endef

# placement and routing
PNR_TOOL = laypnr
export OPENROAD_EXE = $(shell command -v $(PNR_TOOL))
export PNR_SEED = 1
export OR_SEED = 1

# clock tree
# skew bounded, or the builder spends it on data paths; 60 ps of clock slew at SS keeps TT well inside its limit
export CTS_TOOL_ARGS = -max_skew 40 -max_slew 60

# counts by unit
# synthesis with the modules kept, which the layout never reads
.PHONY: synth-units
synth-units:
	mkdir -p $(BUILD)/units
	SYNTH_SOURCES="$(RTL)" SYNTH_SDC="$(FUNC_SDC)" SYNTH_NETLIST=$(BUILD)/units/mec.v SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth_units.tcl > $(BUILD)/units/synth.log 2>&1
	python3 scripts/count_units.py --netlist $(BUILD)/units/mec.v | tee $(BUILD)/units/units.txt
