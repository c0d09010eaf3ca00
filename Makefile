SHELL = /bin/bash
.DEFAULT_GOAL = help

include flow/flow.mk
include formal/Makefile.inc
include tools/equiv.mk
include flow/check.mk
include flow/handoff.mk

# the simulator scripts find the kit's cell models through it
export FLOW_HOME

SIGNOFF = signoff run signoff/mec.toml
SIGNOFF_JOBS ?= 8
# the whole run holds several copies of the routed design at once; at four jobs its memory in use
# peaked at 31 GB of 47 (run f9), and two constraint audits run side by side
SIGNOFF_FULL_JOBS ?= 4
# --record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_OUT = $(BUILD)/signoff
CHECKS = $(BUILD)/checks
FAULTS = $(BUILD)/faults

.PHONY: help ci bench front cases bank-mapping early signoff
.PHONY: reset-x reset-x-synth power-up fault-power-up scan-shift design-figures floorplan-check
.PHONY: check-faults fault-reset-x fault-scan-chains fault-scan-shift fault-design-figures fault-floorplan
.PHONY: netlist-checks netlist-scan-shift netlist-reset-x netlist-mbist netlist-figures netlist-floorplan
.PHONY: netlist-check-faults fault-netlist-scan-shift fault-netlist-scan-order fault-netlist-reset-x fault-netlist-mbist
.PHONY: fault-netlist-figures fault-netlist-floorplan

# checks of every landing
ci: front place floorplan-check design-figures flow-check fault-flow-check equiv early reset-x power-up check-faults

help:
	@echo "make ci        checks of every landing: front sign-off checks, flow to placement, own checks, early sign-off"
	@echo "make bench     testbench on the RTL through the sign-off command"
	@echo "make front     testbench, coverage and mutants through the sign-off command"
	@echo "make cases     regenerate tests/cases from the reference model"
	@echo "make bank-mapping  the cases and runs/bank_mapping.txt, bank accesses and credit by label bit 0 and parity"
	@echo "make model     model-check the labeler and accumulator protocols"
	@echo "make place     synthesis, floorplan and placement"
	@echo "make final     the layout to GDS, with the ECO stage"
	@echo "make signoff   every result from a clean checkout: layout, own checks and the whole sign-off"
	@echo "make handoff   hand-off folder of the final layout: views, chains, timing by mode and corner, static drop"
	@echo "make netlist-checks        own checks of the final netlist and layout that make final wrote (FINAL=folder)"
	@echo "make netlist-check-faults  each of those checks on a bad input, where it must fail"

# every result from a clean checkout: layout to GDS, the own checks on the final netlist, and the whole sign-off
signoff: final views bumps netlist-checks netlist-check-faults
	$(SIGNOFF) -j $(SIGNOFF_FULL_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full

# function
bench:
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

front:
	$(SIGNOFF) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/front

cases:
	python3 model/generate.py

bank-mapping:
	python3 model/generate.py --banks

# four-state reset simulation
reset-x:
	tools/reset_x.sh --rtl rtl $(CHECKS)/reset_x_rtl

reset-x-synth: synth
	tools/reset_x.sh --netlist $(BUILD)/synth/mec.v $(CHECKS)/reset_x_synth

# the bench's mbist run from all-ones and random register states, with trst_n low for one tck period
power-up:
	tools/power_up.sh rtl $(CHECKS)/power_up

# placed design against the floorplan and scan targets
floorplan-check: place
	python3 scripts/check_floorplan.py

design-figures: place
	python3 scripts/check_design_figures.py --def $(BUILD)/place/mec.def --netlist $(BUILD)/place/mec.v

scan-shift: place
	tools/scan_shift.sh $(BUILD)/place/mec.v $(BUILD)/place/scan_chains.txt $(CHECKS)/scan_shift

# the README's picture, generated from the placed design's picture
doc/figures/mec_placed.png: $(BUILD)/place/mec.png
	convert $< -resize 400x -strip -colors 128 $@

doc/figures/mec_final.png: $(BUILD)/final/done
	convert $(BUILD)/final/mec.png -resize 400x -strip -colors 128 $@

early: place
	$(SIGNOFF) -j $(SIGNOFF_JOBS) --early $(BUILD)/place/mec.def --out $(SIGNOFF_OUT)/early

# each own check seen to fail on a bad input
check-faults: fault-reset-x fault-power-up fault-scan-chains fault-design-figures fault-floorplan

fault-reset-x:
	rm -rf $(FAULTS)/reset_x
	mkdir -p $(FAULTS)/reset_x
	cp -r rtl $(FAULTS)/reset_x/
	patch -s -d $(FAULTS)/reset_x -p1 < tests/faults/reset_x_hresp.patch
	! tools/reset_x.sh --rtl $(FAULTS)/reset_x/rtl $(FAULTS)/reset_x/run
	grep -q 'unknown ahb_hresp' $(FAULTS)/reset_x/run/sim.log

# the TCK end's status synchronizer without its trst_n clear: the assertion of the status crossing fires in
# the first memory test after power-up, before any later trst_n pulse
fault-power-up:
	rm -rf $(FAULTS)/power_up
	mkdir -p $(FAULTS)/power_up
	cp -r rtl $(FAULTS)/power_up/
	patch -s -d $(FAULTS)/power_up -p1 < tests/faults/power_up_tck_sync.patch
	! tools/power_up.sh $(FAULTS)/power_up/rtl $(FAULTS)/power_up/run
	grep -A 1 -m 1 'memory test status changes while the tck end may copy it' $(FAULTS)/power_up/run/start_1.log \
	  | awk '/Time:/ {found = 1; if ($$2 < 100000000) early = 1} END {exit !(found && early)}'

fault-scan-chains:
	mkdir -p $(FAULTS)
	! tools/scan_shift.sh tests/cases/design_figures.v tests/cases/scan_chains_unparsed.txt $(FAULTS)/scan_chains \
	  2> $(FAULTS)/scan_chains.log
	grep -q 'unparsed line' $(FAULTS)/scan_chains.log

fault-scan-shift: place
	rm -rf $(FAULTS)/scan_shift
	mkdir -p $(FAULTS)/scan_shift
	sed -f tests/faults/scan_out_swap.sed $(BUILD)/place/mec.v > $(FAULTS)/scan_shift/mec.v
	! cmp -s $(BUILD)/place/mec.v $(FAULTS)/scan_shift/mec.v
	! tools/scan_shift.sh $(FAULTS)/scan_shift/mec.v $(BUILD)/place/scan_chains.txt $(FAULTS)/scan_shift/run
	grep -q '^SCAN SHIFT FAIL' $(FAULTS)/scan_shift/run/sim.log

fault-design-figures:
	mkdir -p $(FAULTS)
	! python3 scripts/check_design_figures.py --def tests/cases/design_figures.def \
	  --netlist tests/cases/design_figures.v > $(FAULTS)/design_figures.log
	test "$$(grep -c '^[a-z_].* FAIL$$' $(FAULTS)/design_figures.log)" -eq 6

# the placed design with every tenth unnamed logic cell taken out places 1.7 points under the target, and
# fails on utilization alone
fault-floorplan: place
	mkdir -p $(FAULTS)
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_mirrored.def \
	  --chains tests/cases/scan_chains_unbalanced.txt > $(FAULTS)/floorplan.log 2>&1
	awk '/^COMPONENTS/ {cells = 1} /^END COMPONENTS/ {cells = 0} cells && $$2 ~ /^_[0-9]+_$$/ && ++count % 10 == 0 {next} {print}' \
	  $(BUILD)/place/mec.def > $(FAULTS)/floorplan_thin.def
	! python3 scripts/check_floorplan.py --def $(FAULTS)/floorplan_thin.def > $(FAULTS)/floorplan_thin.log
	grep -q '^FAIL utilization' $(FAULTS)/floorplan_thin.log
	test "$$(grep -c '^FAIL' $(FAULTS)/floorplan_thin.log)" -eq 1

# final netlist and layout as make final writes them; the checks only read them, so FINAL may name another build
FINAL ?= $(BUILD)/final
FINAL_CHECKS = $(CHECKS)/final
FINAL_FAULTS = $(FAULTS)/final

netlist-checks: netlist-scan-shift reset-x netlist-reset-x netlist-mbist netlist-figures netlist-floorplan

netlist-scan-shift:
	tools/scan_shift.sh $(FINAL)/mec.v $(FINAL)/scan_chains.txt $(FINAL_CHECKS)/scan_shift

netlist-reset-x:
	tools/reset_x.sh --netlist $(FINAL)/mec.v $(FINAL_CHECKS)/reset_x

netlist-mbist:
	tools/mbist_sim.sh --netlist $(FINAL)/mec.v $(FINAL_CHECKS)/mbist

netlist-figures:
	mkdir -p $(FINAL_CHECKS)
	python3 scripts/check_design_figures.py --routed --def $(FINAL)/mec.def --netlist $(FINAL)/mec.v \
	  | tee $(FINAL_CHECKS)/design_figures.txt; exit $${PIPESTATUS[0]}

netlist-floorplan:
	mkdir -p $(FINAL_CHECKS)
	python3 scripts/check_floorplan.py --routed --def $(FINAL)/mec.def --chains $(FINAL)/scan_chains.txt \
	  | tee $(FINAL_CHECKS)/floorplan.txt; exit $${PIPESTATUS[0]}

# each final netlist check on a bad input
netlist-check-faults: fault-netlist-scan-shift fault-netlist-scan-order fault-netlist-reset-x fault-netlist-mbist \
  fault-netlist-figures fault-netlist-floorplan

fault-netlist-scan-shift:
	rm -rf $(FINAL_FAULTS)/scan_shift
	mkdir -p $(FINAL_FAULTS)/scan_shift
	sed -f tests/faults/scan_out_swap.sed $(FINAL)/mec.v > $(FINAL_FAULTS)/scan_shift/mec.v
	! cmp -s $(FINAL)/mec.v $(FINAL_FAULTS)/scan_shift/mec.v
	! tools/scan_shift.sh $(FINAL_FAULTS)/scan_shift/mec.v $(FINAL)/scan_chains.txt $(FINAL_FAULTS)/scan_shift/run
	grep -q '^SCAN SHIFT FAIL' $(FINAL_FAULTS)/scan_shift/run/sim.log

# two flops swapped in the chain file only: scan_out still passes, and the element probes must fail
fault-netlist-scan-order:
	rm -rf $(FINAL_FAULTS)/scan_order
	mkdir -p $(FINAL_FAULTS)/scan_order
	awk -f tests/faults/scan_order_swap.awk $(FINAL)/scan_chains.txt > $(FINAL_FAULTS)/scan_order/scan_chains.txt
	! cmp -s $(FINAL)/scan_chains.txt $(FINAL_FAULTS)/scan_order/scan_chains.txt
	! tools/scan_shift.sh $(FINAL)/mec.v $(FINAL_FAULTS)/scan_order/scan_chains.txt $(FINAL_FAULTS)/scan_order/run
	grep -q '^SCAN SHIFT PASS' $(FINAL_FAULTS)/scan_order/run/sim.log
	grep -q '^SCAN PROBE FAIL' $(FINAL_FAULTS)/scan_order/run/sim.log
	grep -q 'chain 5 position 100 ' $(FINAL_FAULTS)/scan_order/run/sim.log

fault-netlist-reset-x:
	rm -rf $(FINAL_FAULTS)/reset_x
	mkdir -p $(FINAL_FAULTS)/reset_x
	sed -f tests/faults/reset_x_hresp_netlist.sed $(FINAL)/mec.v > $(FINAL_FAULTS)/reset_x/mec.v
	! cmp -s $(FINAL)/mec.v $(FINAL_FAULTS)/reset_x/mec.v
	! tools/reset_x.sh --netlist $(FINAL_FAULTS)/reset_x/mec.v $(FINAL_FAULTS)/reset_x/run
	grep -q 'unknown ahb_hresp' $(FINAL_FAULTS)/reset_x/run/sim.log

# bit 3 of word 5 of the first cluster bank (macro 8) stuck at 1: status reads done, fail and macro 8 failed
fault-netlist-mbist:
	rm -rf $(FINAL_FAULTS)/mbist
	! tools/mbist_sim.sh --netlist $(FINAL)/mec.v $(FINAL_FAULTS)/mbist +stuck_macro=8
	grep -q '^mbist TAP: status 1006,' $(FINAL_FAULTS)/mbist/sim.log
	grep -q '^mbist AHB: status 1006,' $(FINAL_FAULTS)/mbist/sim.log

# the bad case as routed, the same case with its wires taken off, which the routed check must not accept, and
# the case with a long functional wire, whose chain hops alone stay under 5% and fail with the enable tree
fault-netlist-figures:
	mkdir -p $(FINAL_FAULTS)
	! python3 scripts/check_design_figures.py --routed --def tests/cases/design_figures.def \
	  --netlist tests/cases/design_figures.v > $(FINAL_FAULTS)/design_figures.log
	test "$$(grep -c '^[a-z_].* FAIL$$' $(FINAL_FAULTS)/design_figures.log)" -eq 6
	sed 's/ + ROUTED .* + USE / + USE /' tests/cases/design_figures.def > $(FINAL_FAULTS)/design_figures_unrouted.def
	! grep -q ROUTED $(FINAL_FAULTS)/design_figures_unrouted.def
	! python3 scripts/check_design_figures.py --routed --def $(FINAL_FAULTS)/design_figures_unrouted.def \
	  --netlist tests/cases/design_figures.v > $(FINAL_FAULTS)/design_figures_unrouted.log
	grep -q '^scan_wire_share .*the DEF is not routed FAIL$$' $(FINAL_FAULTS)/design_figures_unrouted.log
	sed 's/( 6000 1890 ) ( 7560 \* )/( 6000 1890 ) ( 666000 * )/' tests/cases/design_figures.def \
	  > $(FINAL_FAULTS)/design_figures_long.def
	! python3 scripts/check_design_figures.py --routed --def $(FINAL_FAULTS)/design_figures_long.def \
	  --netlist tests/cases/design_figures.v > $(FINAL_FAULTS)/design_figures_long.log
	grep -q '^scan_chain_wire_share  *4\.49% .*info$$' $(FINAL_FAULTS)/design_figures_long.log
	grep -q '^scan_wire_share  *5\.57% .*FAIL$$' $(FINAL_FAULTS)/design_figures_long.log

# the final design with every tenth unnamed logic cell taken out, and a placed DEF given as routed
fault-netlist-floorplan:
	mkdir -p $(FINAL_FAULTS)
	awk '/^COMPONENTS/ {cells = 1} /^END COMPONENTS/ {cells = 0} cells && $$2 ~ /^_[0-9]+_$$/ && ++count % 10 == 0 {next} {print}' \
	  $(FINAL)/mec.def > $(FINAL_FAULTS)/floorplan_thin.def
	! python3 scripts/check_floorplan.py --routed --def $(FINAL_FAULTS)/floorplan_thin.def --chains $(FINAL)/scan_chains.txt \
	  > $(FINAL_FAULTS)/floorplan_thin.log
	grep -q '^FAIL utilization' $(FINAL_FAULTS)/floorplan_thin.log
	! python3 scripts/check_floorplan.py --routed --def tests/cases/floorplan_mirrored.def \
	  --chains tests/cases/scan_chains_unbalanced.txt > $(FINAL_FAULTS)/floorplan_unrouted.log
	grep -q '^FAIL the DEF is not routed$$' $(FINAL_FAULTS)/floorplan_unrouted.log
