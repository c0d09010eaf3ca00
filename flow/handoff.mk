# hand-off folder of the final layout
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CORNERS = SS FF
# the views name corners as the flow does
flow_corner = $(if $(filter SS,$(1)),slow,fast)
# sign-off run whose drop check the hand-off takes over; it must have run on the final DEF at hand
HANDOFF_DROP_RUN ?= $(BUILD)/signoff/full

# each long step adds its seconds here
seconds = echo "$(1) $$SECONDS s" >> $(HANDOFF_WORK)/seconds.txt

HANDOFF_FILES = mec.odb mec.def mec.gds mec.v mec.lef $(HANDOFF_CORNERS:%=mec_%.lib) $(HANDOFF_CORNERS:%=mec_%.spef) \
  $(VIEW_MODES:%=mec_%.sdc) scan_chains.txt mec_scan.def timing/summary.txt drop/drop.txt

.PHONY: handoff handoff-drop-run handoff-check-faults fault-handoff-chains fault-handoff-drop
handoff: $(HANDOFF_FILES:%=$(HANDOFF)/%)
	@cat $(HANDOFF_WORK)/seconds.txt

$(HANDOFF_WORK)/ready: $(BUILD)/final/done
	mkdir -p $(HANDOFF_WORK)
	rm -f $(HANDOFF_WORK)/seconds.txt
	touch $@

# routed database
$(HANDOFF)/mec.odb $(HANDOFF)/mec.def: $(HANDOFF)/mec.%: $(HANDOFF_WORK)/ready
	cp $(BUILD)/final/mec.$* $@ && $(call seconds,copy_$*)

$(HANDOFF)/mec.gds $(HANDOFF)/mec.v $(HANDOFF)/mec.lef: $(HANDOFF)/mec.%: $(VIEWS)/mec.% $(HANDOFF_WORK)/ready
	cp $< $@ && $(call seconds,copy_$*)

# timing models and parasitics, written in one session a corner
define handoff_corner
$(HANDOFF)/mec_$(1).lib: $(VIEWS)/mec_$(call flow_corner,$(1)).lib $(HANDOFF_WORK)/ready
	cp $$< $$@

$(HANDOFF)/mec_$(1).spef: $(VIEWS)/mec_$(call flow_corner,$(1)).lib $(HANDOFF_WORK)/ready
	cp $(VIEWS)/mec_$(call flow_corner,$(1)).spef $$@ && $$(call seconds,copy_$(1)_spef)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

$(HANDOFF)/mec_%.sdc: $(VIEWS)/mec_%.sdc $(HANDOFF_WORK)/ready
	cp $< $@

# chains traced in the final database, held to the chain file that the flow wrote
$(HANDOFF_WORK)/chains_traced.txt: $(HANDOFF_WORK)/ready flow/handoff_chains.tcl flow/scan_common.tcl
	HANDOFF_DB=$(BUILD)/final/mec.odb HANDOFF_TRACE=$@.new $(OPENROAD_EXE) -exit -no_init -threads 1 \
	  flow/handoff_chains.tcl > $(HANDOFF_WORK)/chains.log 2>&1 && $(call seconds,trace_chains)
	mv $@.new $@

$(HANDOFF)/scan_chains.txt: $(HANDOFF_WORK)/chains_traced.txt $(BUILD)/final/scan_chains.txt scripts/handoff_chains.py
	python3 scripts/handoff_chains.py --trace $< --flow $(BUILD)/final/scan_chains.txt \
	  --table $@.new --def $(HANDOFF)/mec_scan.def
	mv $@.new $@

$(HANDOFF)/mec_scan.def: $(HANDOFF)/scan_chains.txt

# timing of every mode at each corner, in a session that loads that corner alone
define handoff_timing
$(HANDOFF)/timing/$(1)_$(2).txt: $(HANDOFF_WORK)/ready $(VIEWS)/mec_$(call flow_corner,$(2)).lib constraints/mec_$(1).sdc \
  flow/handoff_timing.tcl
	mkdir -p $(HANDOFF)/timing
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff_timing.tcl RUN_LOG_NAME_STEM=handoff_timing_$(1)_$(2) \
	  CORNERS=$(call flow_corner,$(2)) HANDOFF_DB=$(abspath $(BUILD))/final/mec.odb \
	  HANDOFF_SPEF=$(abspath $(VIEWS))/mec_$(call flow_corner,$(2)).spef HANDOFF_SDC=$(CURDIR)/constraints/mec_$(1).sdc \
	  HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_OUT=$(abspath $(HANDOFF))/timing/$(1)_$(2) \
	  > $(HANDOFF_WORK)/timing_$(1)_$(2).log 2>&1 && $$(call seconds,timing_$(1)_$(2))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing,$(mode),$(corner)))))

HANDOFF_TIMING = $(foreach corner,$(HANDOFF_CORNERS),$(VIEW_MODES:%=$(HANDOFF)/timing/%_$(corner).txt))

$(HANDOFF)/timing/summary.txt: $(HANDOFF_TIMING)
	head -1 $< > $@.new
	for file in $^; do tail -n +2 $$file; done >> $@.new
	mv $@.new $@

# static drop of the sign-off run, on the feed points that the bumps step wrote for this layout
$(HANDOFF)/drop/drop.txt: $(HANDOFF_WORK)/ready signoff/mec.toml scripts/handoff_drop.py | bumps
	python3 scripts/handoff_drop.py --run $(HANDOFF_DROP_RUN) --def $(BUILD)/final/mec.def --config signoff/mec.toml \
	  --out $(HANDOFF)/drop && $(call seconds,drop)

# a drop run of its own, for a layout that no whole sign-off run has seen (HANDOFF_DROP_RUN=$(BUILD)/signoff/ir)
handoff-drop-run: bumps
	$(SIGNOFF) --only ir --out $(BUILD)/signoff/ir

# the chain and drop steps on a bad input, where each must fail
handoff-check-faults: fault-handoff-chains fault-handoff-drop

fault-handoff-chains: $(HANDOFF_WORK)/chains_traced.txt
	mkdir -p $(FAULTS)/handoff
	awk -f tests/faults/scan_order_swap.awk $(BUILD)/final/scan_chains.txt > $(FAULTS)/handoff/scan_chains.txt
	! python3 scripts/handoff_chains.py --trace $< --flow $(FAULTS)/handoff/scan_chains.txt \
	  --table $(FAULTS)/handoff/table.txt --def $(FAULTS)/handoff/chains.def 2> $(FAULTS)/handoff/chains.log
	grep -q '^chains: 2 lines of the traced chains differ' $(FAULTS)/handoff/chains.log

fault-handoff-drop:
	mkdir -p $(FAULTS)/handoff
	! python3 scripts/handoff_drop.py --run $(HANDOFF_DROP_RUN) --def tests/cases/design_figures.def \
	  --config signoff/mec.toml --out $(FAULTS)/handoff/drop 2> $(FAULTS)/handoff/drop.log
	grep -q 'with another content than tests/cases/design_figures.def' $(FAULTS)/handoff/drop.log
