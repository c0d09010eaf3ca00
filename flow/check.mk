# the placed design against the constraints of every mode, the macro rules and the supply connections

FLOW_CHECK = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl
FLOW_FAULTS = $(BUILD)/faults/flow_check

.PHONY: flow-check fault-flow-check

flow-check: $(BUILD)/place/done
	mkdir -p $(BUILD)/checks
	$(FLOW_CHECK) RUN_LOG_NAME_STEM=flow_check FLOW_CHECK_DB=$(abspath $(BUILD)/place/mec.odb) \
	  FLOW_CHECK_SDC=$(CURDIR)/constraints FLOW_CHECK_DIR=$(abspath $(BUILD)/checks/flow_check) \
	  > $(BUILD)/checks/flow_check.log 2>&1; status=$$?; grep -h '^flow check' $(BUILD)/checks/flow_check.log; exit $$status

# $(1) case, $(2) database, $(3) constraints folder
define flow_check_run
	$(FLOW_CHECK) RUN_LOG_NAME_STEM=flow_check_$(1) FLOW_CHECK_DB=$(abspath $(2)) FLOW_CHECK_SDC=$(abspath $(3)) \
	  FLOW_CHECK_DIR=$(abspath $(FLOW_FAULTS)/$(1)) > $(FLOW_FAULTS)/$(1).log 2>&1
endef

# a bad case must fail, and every fault that the good inputs lack must be of the case's own checks
# $(1) case, $(2) checks it may fail
define flow_check_new
	sort $(FLOW_FAULTS)/$(1)/faults.txt | comm -13 $(FLOW_FAULTS)/good.faults - > $(FLOW_FAULTS)/$(1).new
	test -s $(FLOW_FAULTS)/$(1).new
	! grep -v -E '^($(2)): ' $(FLOW_FAULTS)/$(1).new
endef

# the good inputs run first, as the faults they already have are no proof against a bad case
fault-flow-check: $(BUILD)/place/done
	rm -rf $(FLOW_FAULTS)
	mkdir -p $(FLOW_FAULTS)/tdo_unconstrained.sdc $(FLOW_FAULTS)/trst_unbounded.sdc $(FLOW_FAULTS)/missing_port.sdc
	-$(call flow_check_run,good,$(BUILD)/place/mec.odb,constraints)
	sort $(FLOW_FAULTS)/good/faults.txt > $(FLOW_FAULTS)/good.faults

	cp constraints/mec_*.sdc $(FLOW_FAULTS)/tdo_unconstrained.sdc/
	sed -f tests/faults/flow_check_tdo_unconstrained.sed constraints/mec_func.sdc > $(FLOW_FAULTS)/tdo_unconstrained.sdc/mec_func.sdc
	! cmp -s constraints/mec_func.sdc $(FLOW_FAULTS)/tdo_unconstrained.sdc/mec_func.sdc
	! $(call flow_check_run,tdo_unconstrained,$(BUILD)/place/mec.odb,$(FLOW_FAULTS)/tdo_unconstrained.sdc)
	grep '^flow check FAIL unconstrained: mode func endpoint tdo$$' $(FLOW_FAULTS)/tdo_unconstrained.log
	$(call flow_check_new,tdo_unconstrained,unconstrained)

	cp constraints/mec_*.sdc $(FLOW_FAULTS)/trst_unbounded.sdc/
	sed -f tests/faults/flow_check_trst_unbounded.sed constraints/mec_func.sdc > $(FLOW_FAULTS)/trst_unbounded.sdc/mec_func.sdc
	! cmp -s constraints/mec_func.sdc $(FLOW_FAULTS)/trst_unbounded.sdc/mec_func.sdc
	! $(call flow_check_run,trst_unbounded,$(BUILD)/place/mec.odb,$(FLOW_FAULTS)/trst_unbounded.sdc)
	grep '^flow check FAIL unconstrained: mode func endpoint u_control.u_tck_bridge.u_status_sync.first\[0\]' \
	  $(FLOW_FAULTS)/trst_unbounded.log
	$(call flow_check_new,trst_unbounded,unconstrained)

	cp constraints/mec_*.sdc $(FLOW_FAULTS)/missing_port.sdc/
	sed -f tests/faults/flow_check_missing_port.sed constraints/mec_capture.sdc > $(FLOW_FAULTS)/missing_port.sdc/mec_capture.sdc
	! cmp -s constraints/mec_capture.sdc $(FLOW_FAULTS)/missing_port.sdc/mec_capture.sdc
	! $(call flow_check_run,missing_port,$(BUILD)/place/mec.odb,$(FLOW_FAULTS)/missing_port.sdc)
	grep "^flow check FAIL constraint: mode capture: STA-[0-9]* port 'rst_fabric_reset_n' not found" $(FLOW_FAULTS)/missing_port.log
	$(call flow_check_new,missing_port,constraint)

	FAULT_SOURCE=$(abspath $(BUILD)/place/mec.odb) FAULT_DB=$(abspath $(FLOW_FAULTS)/macro_off_core.odb) \
	  $(OPENROAD_EXE) -exit -no_init tests/faults/flow_check_macro_off_core.tcl > $(FLOW_FAULTS)/macro_off_core.make.log 2>&1
	! $(call flow_check_run,macro_off_core,$(FLOW_FAULTS)/macro_off_core.odb,constraints)
	grep '^flow check FAIL macro: u_back_end.u_bank_0.g_macro.u_macro .* is outside the core' $(FLOW_FAULTS)/macro_off_core.log
	$(call flow_check_new,macro_off_core,macro|placement)

	FAULT_SOURCE=$(abspath $(BUILD)/place/mec.odb) FAULT_DB=$(abspath $(FLOW_FAULTS)/vdd_open.odb) \
	  $(OPENROAD_EXE) -exit -no_init tests/faults/flow_check_vdd_open.tcl > $(FLOW_FAULTS)/vdd_open.make.log 2>&1
	! $(call flow_check_run,vdd_open,$(FLOW_FAULTS)/vdd_open.odb,constraints)
	grep "^flow check FAIL supply: `sed -n 's/^opened //p' $(FLOW_FAULTS)/vdd_open.make.log` pin VDD is on no net, not VDD$$" \
	  $(FLOW_FAULTS)/vdd_open.log
	$(call flow_check_new,vdd_open,supply)
