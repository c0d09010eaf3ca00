# stages of the layout; each starts from the database that the stage before it saved, and runs again only
# when the content of its inputs changes (a stamp holds their checksums and is rewritten only on a change)

include tools/tools.mk

BUILD ?= build
export BUILD
RTL = rtl/mec_pkg.sv $(filter-out rtl/mec_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC = constraints/mec_func.sdc
SHIFT_SDC = constraints/mec_shift.sdc
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
FLOW_INPUTS = flow/config.mk tools/tools.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(BUILD)/orfs FLOW_VARIANT=base NUM_CORES=$(THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"
RESULTS = $(BUILD)/orfs/results/asap7/mec/base

.PHONY: synth floorplan place cts grt route eco final picture FORCE
synth: $(BUILD)/synth/done
floorplan: $(BUILD)/floorplan/done
place: $(BUILD)/place/done
cts: $(BUILD)/cts/done
grt: $(BUILD)/route/global.done
route: $(BUILD)/route/done
eco: $(BUILD)/eco/done
final: $(BUILD)/final/done

# $(1): files whose content the stamp holds
# the settings of a later stage are its section of flow/config.mk and tools/tools.mk, so that a change in one
# stage's settings does not redo the stages before it
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(BUILD)/stamps/synth: FORCE
	$(call stamp,$(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk)

$(BUILD)/synth/done: $(BUILD)/stamps/synth
	mkdir -p $(BUILD)/synth
	$(call synthesize,$(RTL),$(FUNC_SDC),$(BUILD)/synth/mec.new.v,$(BUILD)/synth/stages) > $(BUILD)/synth/synth.log 2>&1
	if cmp -s $(BUILD)/synth/mec.new.v $(BUILD)/synth/mec.v; then rm $(BUILD)/synth/mec.new.v; \
	else mv $(BUILD)/synth/mec.new.v $(BUILD)/synth/mec.v; fi
	touch $@

# floorplan: outline, macros, pins, scan flops, taps and grid
# the settings up to placement are those ahead of the clock tree section
$(BUILD)/stamps/floorplan: $(BUILD)/synth/done FORCE
	@mkdir -p $(BUILD)/stamps
	sed -s '/^\# clock tree$$/,$$d' $(FLOW_INPUTS) > $(BUILD)/stamps/floorplan.settings
	$(call stamp,$(BUILD)/synth/mec.v $(FUNC_SDC) flow/floorplan.py flow/pdn.tcl flow/scan_common.tcl flow/scan_swap.tcl $(BUILD)/stamps/floorplan.settings)

$(BUILD)/floorplan/done: $(BUILD)/stamps/floorplan
	python3 flow/floorplan.py write --platform $(PLATFORM_DIR) --out $(BUILD)/floorplan
	mkdir -p $(RESULTS)
	cp $(BUILD)/synth/mec.v $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	cp $(RESULTS)/2_floorplan.odb $(BUILD)/floorplan/mec.odb
	touch $@

# global placement, scan stitching, detailed placement and timing repair
$(BUILD)/stamps/place: $(BUILD)/floorplan/done FORCE
	$(call stamp,$(BUILD)/stamps/floorplan flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/report_place.tcl)

$(BUILD)/place/done: $(BUILD)/stamps/place
	mkdir -p $(BUILD)/place
	$(ORFS) do-place do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(BUILD)/place/mec.odb
	cp $(RESULTS)/scan_chains.txt $(BUILD)/place/scan_chains.txt
	LAYOUT_DB=$(RESULTS)/3_6_place_repair_timing.odb LAYOUT_DEF=$(BUILD)/place/mec.def LAYOUT_NETLIST=$(BUILD)/place/mec.v $(OPENROAD_EXE) -exit -no_init flow/write_def.tcl > $(BUILD)/place/write_def.log 2>&1
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl PLACE_REPORT_DIR=$(abspath $(BUILD)/place) > $(BUILD)/place/report.log 2>&1
	touch $@

# picture of the placed design
picture: $(BUILD)/place/mec.png

$(BUILD)/place/mec.png: $(BUILD)/place/done
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(BUILD)/place/mec.def LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -threads 1 flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

LOGS = $(BUILD)/orfs/logs/asap7/mec/base

# $(1): heading of a section in flow/config.mk and tools/tools.mk
settings = sed -n '/^\# $(1)$$/,/^$$/p' flow/config.mk tools/tools.mk

# $(1) stage folder, $(2) database and $(3) constraints in the results, $(4) parasitics, $(5) logs of the stage
define report_stage
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=report_$(notdir $(1)) \
	  STAGE_DB=$(2) STAGE_SDC=$(3) STAGE_PARASITICS=$(4) STAGE_REPORT_DIR=$(abspath $(1)) > $(1)/report.log 2>&1
	for log in $(5); do echo "$$log: `grep -h 'Elapsed time' $(LOGS)/$$log.log | tail -1`"; done >> $(1)/summary.txt
endef

# clock tree for the registers, macros hung on its leaves, then repair at both corners
$(BUILD)/stamps/cts: $(BUILD)/place/done FORCE
	@mkdir -p $(BUILD)/stamps
	$(call settings,clock tree) > $(BUILD)/stamps/cts.settings
	$(call stamp,$(BUILD)/place/mec.odb $(FUNC_SDC) $(BUILD)/stamps/cts.settings flow/cts_pre.tcl flow/cts_post.tcl)

$(BUILD)/cts/done: $(BUILD)/stamps/cts
	mkdir -p $(BUILD)/cts
	cp $(BUILD)/place/mec.odb $(RESULTS)/3_place.odb
	$(ORFS) do-cts > $(BUILD)/cts/run.log 2>&1
	cp $(RESULTS)/4_cts.odb $(BUILD)/cts/mec.odb
	cp $(RESULTS)/4_cts.sdc $(BUILD)/cts/mec.sdc
	$(call report_stage,$(BUILD)/cts,4_cts.odb,4_cts.sdc,placement,4_1_cts)
	touch $@

# global route, with repair on its parasitics
$(BUILD)/stamps/grt: $(BUILD)/cts/done FORCE
	$(call settings,global route) > $(BUILD)/stamps/grt.settings
	$(call stamp,$(BUILD)/cts/mec.odb $(BUILD)/cts/mec.sdc $(BUILD)/stamps/grt.settings flow/grt_pre.tcl)

$(BUILD)/route/global.done: $(BUILD)/stamps/grt
	mkdir -p $(BUILD)/route/global
	cp $(BUILD)/cts/mec.odb $(RESULTS)/4_cts.odb
	cp $(BUILD)/cts/mec.sdc $(RESULTS)/4_cts.sdc
	$(ORFS) do-5_1_grt > $(BUILD)/route/global/run.log 2>&1
	cp $(RESULTS)/5_1_grt.odb $(BUILD)/route/global.odb
	cp $(RESULTS)/5_1_grt.sdc $(BUILD)/route/global.sdc
	cp $(BUILD)/orfs/reports/asap7/mec/base/congestion.rpt $(BUILD)/route/global/congestion.rpt
	$(call report_stage,$(BUILD)/route/global,5_1_grt.odb,5_1_grt.sdc,global_routing,5_1_grt)
	grep -hiE 'overflow' $(LOGS)/5_1_grt.log | tail -4 >> $(BUILD)/route/global/summary.txt
	touch $@

# detailed route on M1 to M7, antenna repair and fill cells
$(BUILD)/stamps/route: $(BUILD)/route/global.done FORCE
	$(call settings,detailed route) > $(BUILD)/stamps/route.settings
	$(call stamp,$(BUILD)/route/global.odb $(BUILD)/route/global.sdc $(BUILD)/stamps/route.settings)

$(BUILD)/route/done: $(BUILD)/stamps/route
	cp $(BUILD)/route/global.odb $(RESULTS)/5_1_grt.odb
	cp $(BUILD)/route/global.sdc $(RESULTS)/5_1_grt.sdc
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(BUILD)/route/run.log 2>&1
	cp $(RESULTS)/5_route.odb $(BUILD)/route/mec.odb
	cp $(RESULTS)/5_route.sdc $(BUILD)/route/mec.sdc
	cp $(BUILD)/orfs/reports/asap7/mec/base/5_route_drc.rpt $(BUILD)/route/drc.rpt
	$(call report_stage,$(BUILD)/route,5_route.odb,5_route.sdc,extracted,5_2_route 5_3_fillcell)
	grep -hE 'Number of violations|Total wire length =' $(LOGS)/5_2_route.log | tail -2 >> $(BUILD)/route/summary.txt
	touch $@

# repair of what still fails on extracted parasitics in the functional and shift modes, routed again where it
# changes anything
$(BUILD)/stamps/eco: $(BUILD)/route/done FORCE
	$(call settings,eco) > $(BUILD)/stamps/eco.settings
	$(call stamp,$(BUILD)/route/mec.odb $(BUILD)/route/mec.sdc $(SHIFT_SDC) $(BUILD)/stamps/eco.settings flow/eco.tcl)

$(BUILD)/eco/done: $(BUILD)/stamps/eco
	mkdir -p $(BUILD)/eco
	cp $(BUILD)/route/mec.odb $(RESULTS)/5_route.odb
	cp $(BUILD)/route/mec.sdc $(RESULTS)/5_route.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco ECO_DB=5_route.odb ECO_SDC=5_route.sdc \
	  ECO_SHIFT_SDC=$(CURDIR)/$(SHIFT_SDC) ECO_DIR=$(abspath $(BUILD)/eco) > $(BUILD)/eco/run.log 2>&1
	cat $(BUILD)/eco/eco.txt
	touch $@

# final database, DEF, netlist and stream
$(BUILD)/stamps/final: $(BUILD)/eco/done FORCE
	$(call settings,final) > $(BUILD)/stamps/final.settings
	$(call stamp,$(BUILD)/eco/mec.odb $(BUILD)/eco/mec.sdc $(BUILD)/stamps/final.settings flow/gds_pins.py)

$(BUILD)/final/done: $(BUILD)/stamps/final
	mkdir -p $(BUILD)/final
	cp $(BUILD)/eco/mec.odb $(RESULTS)/5_route.odb
	cp $(BUILD)/eco/mec.sdc $(RESULTS)/5_route.sdc
	cp $(BUILD)/place/scan_chains.txt $(BUILD)/final/scan_chains.txt
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $(BUILD)/final/run.log 2>&1
	cp $(RESULTS)/6_final.odb $(BUILD)/final/mec.odb
	cp $(RESULTS)/6_final.sdc $(BUILD)/final/mec.sdc
	cp $(RESULTS)/6_final.def $(BUILD)/final/mec.def
	cp $(RESULTS)/6_final.v $(BUILD)/final/mec.v
	klayout -zz -rd source=$(RESULTS)/6_final.gds -rd target=$(BUILD)/final/mec.gds -r flow/gds_pins.py \
	  > $(BUILD)/final/gds_pins.log 2>&1
	$(call report_stage,$(BUILD)/final,6_final.odb,6_final.sdc,extracted,6_1_fill 6_report)
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(BUILD)/final/mec.def LAYOUT_PICTURE=$(BUILD)/final/mec.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 1 flow/picture.tcl > $(BUILD)/final/picture.log 2>&1
	touch $@

# hand-off views of the final database: each timing model and its parasitics from a session with one corner
# loaded, and from constraints without set_driving_cell, whose cell the model would count into every arc;
# the flow's written constraints name the slow library in that command, which the fast session lacks
VIEWS = $(BUILD)/views
VIEW_CORNERS = slow fast
VIEW_MODES = func shift capture mbist
VIEW = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl VIEW_DIR=$(abspath $(VIEWS))

.PHONY: views
views: $(VIEWS)/mec.gds $(VIEWS)/mec.v $(VIEWS)/mec.lef $(VIEW_CORNERS:%=$(VIEWS)/mec_%.lib) \
  $(VIEW_MODES:%=$(VIEWS)/mec_%.sdc) $(VIEWS)/scan_chains.txt

$(VIEWS)/final.done: $(BUILD)/final/done
	mkdir -p $(VIEWS)
	cp $(BUILD)/final/mec.odb $(RESULTS)/6_final.odb
	sed '/^set_driving_cell/d' $(BUILD)/final/mec.sdc > $(RESULTS)/6_final_undriven.sdc
	touch $@

$(VIEWS)/mec.gds $(VIEWS)/mec.v: $(VIEWS)/mec.%: $(VIEWS)/final.done
	cp $(BUILD)/final/mec.$* $@

# chain definitions: each chain's ports, then its elements from scan_in to scan_out with clock, edge and parity
$(VIEWS)/scan_chains.txt: $(VIEWS)/final.done
	cp $(BUILD)/final/scan_chains.txt $@

$(VIEWS)/mec.lef: $(VIEWS)/final.done
	$(VIEW) RUN_LOG_NAME_STEM=views_lef VIEW_CORNER= VIEW_MODE= > $(VIEWS)/mec.lef.log 2>&1

$(VIEWS)/undriven.sdc: $(FUNC_SDC)
	mkdir -p $(VIEWS)
	sed '/^set_driving_cell/d' $< > $@

$(VIEWS)/mec_%.lib: $(VIEWS)/final.done $(VIEWS)/undriven.sdc
	$(VIEW) RUN_LOG_NAME_STEM=views_$* CORNERS=$* VIEW_CORNER=$* VIEW_MODE= VIEW_SDC=$(abspath $(VIEWS))/undriven.sdc \
	  > $(VIEWS)/mec_$*.lib.log 2>&1

$(VIEWS)/mec_%.sdc: constraints/mec_%.sdc $(VIEWS)/final.done
	$(VIEW) RUN_LOG_NAME_STEM=views_$* CORNERS=slow VIEW_CORNER= VIEW_MODE=$* VIEW_SDC=$(CURDIR)/$< \
	  > $(VIEWS)/mec_$*.sdc.log 2>&1

# supply feed points of the sign-off configuration: the final layout's M9 straps under each bump
.PHONY: bumps
bumps: $(BUILD)/final/done
	python3 flow/bumps.py --def $(BUILD)/final/mec.def --config signoff/mec.toml
