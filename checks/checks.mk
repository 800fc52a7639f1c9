FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
FLOW_BUILD ?= build/flow
LONGLIFE_DIR ?= build/longlife
CHECKS_BUILD ?= build/checks

CHECK_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CHECK_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(LONGLIFE_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	$(LONGLIFE_DIR)/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef
CHECK_OPENROAD = CHECK_LEFS="$(CHECK_LEFS)" openroad -no_init -no_splash -exit -threads 2

# inputs with the flow's defaults, % in CLOCK_SPEF stands for the corner
CLOCK_DB ?= $(FLOW_BUILD)/6_final.odb
CLOCK_SPEF ?= $(FLOW_BUILD)/6_final_%.spef
CLOCK_SDC ?= constraints/func.sdc
ROUTED_DB ?= $(FLOW_BUILD)/6_final.odb
TRUNK_RULE ?= clock_trunk
TRUNK_LIST ?= $(FLOW_BUILD)/trunk_nets.txt
TRUNK_REPORT ?= $(CHECKS_BUILD)/trunk_report.txt
SCAN_NETLIST ?= $(FLOW_BUILD)/6_final.v
SCAN_REPORT ?= $(FLOW_BUILD)/scan_chains.txt

CLOCK_TREE = CHECK_LIB_DIR=$(LONGLIFE_DIR)/lib CHECK_RC_SCRIPT=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	$(CHECK_OPENROAD) checks/clock_tree.tcl
SIGNAL_LAYERS = CHECK_TRUNK_RULE=$(TRUNK_RULE) CHECK_TRUNK_LIST=$(TRUNK_LIST) $(CHECK_OPENROAD) checks/signal_layers.tcl
TRUNK = CHECK_TRUNK_RULE=$(TRUNK_RULE) CHECK_TRUNK_LIST=$(TRUNK_LIST) $(CHECK_OPENROAD) checks/trunk_report.tcl

# the bad-input cases carry their trunk by the rule alone
SIGNAL_LAYERS_CASE = CHECK_TRUNK_RULE=$(TRUNK_RULE) CHECK_TRUNK_LIST= $(CHECK_OPENROAD) checks/signal_layers.tcl
TRUNK_CASE = CHECK_TRUNK_RULE=$(TRUNK_RULE) CHECK_TRUNK_LIST= $(CHECK_OPENROAD) checks/trunk_report.tcl
SCAN_SHIFT = SCAN_LIBERTY=$(LONGLIFE_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib SCAN_CHAINS=8 \
	SCAN_SRAM_DIR=$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog \
	SCAN_CELL_LEF=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	SCAN_CLOCKS="clk pclk" SCAN_RESETS="rst_n presetn" tclsh checks/scan_shift.tcl

# Tool notes go to the log and the check's lines to the screen. A script
# that stops on an error before its verdict is given a FAIL.
define show_check
	grep -v -E '^\[(INFO|WARNING)|^ +sky130_sram' $(1); \
	if [ $$status != 0 ] && [ "$$(tail -n 1 $(1))" != FAIL ]; then echo "stopped with status $$status"; echo FAIL; fi
endef

define check_run
	@mkdir -p $(CHECKS_BUILD)
	@$(1) > $(CHECKS_BUILD)/$(2).log 2>&1; status=$$?; \
	$(call show_check,$(CHECKS_BUILD)/$(2).log); exit $$status
endef

.PHONY: clock-check layer-check trunk-report open-check scan-check checks-selftest longlife-selftest derates-selftest handoff-selftest

# one corner per openroad session
clock-check:
	@mkdir -p $(CHECKS_BUILD)
	@failed=0; for corner in $(CHECK_CORNERS); do \
		spef=$$(echo '$(CLOCK_SPEF)' | sed "s/%/$$corner/"); \
		CHECK_DB=$(CLOCK_DB) CHECK_CORNER=$$corner CHECK_SPEF=$$spef CHECK_SDC=$(CLOCK_SDC) \
			$(CLOCK_TREE) > $(CHECKS_BUILD)/clock_$$corner.log 2>&1; status=$$?; \
		[ $$status = 0 ] || failed=1; \
		$(call show_check,$(CHECKS_BUILD)/clock_$$corner.log); \
	done; \
	if [ $$failed = 0 ]; then echo "clock-check PASS"; else echo "clock-check FAIL"; fi; exit $$failed

layer-check:
	$(call check_run,CHECK_DB=$(ROUTED_DB) $(SIGNAL_LAYERS),signal_layers)

trunk-report:
	$(call check_run,CHECK_DB=$(ROUTED_DB) CHECK_REPORT=$(TRUNK_REPORT) $(TRUNK),trunk_report)

# every net's extracted resistor network joins all its pins, at each corner
OPENS_SPEF ?= $(FLOW_BUILD)/6_final_%.spef
open-check:
	@mkdir -p $(CHECKS_BUILD)
	@failed=0; for corner in $(CHECK_CORNERS); do \
		spef=$$(echo '$(OPENS_SPEF)' | sed "s/%/$$corner/"); echo "$$corner: $$spef"; \
		python3 checks/spef_opens.py $$spef > $(CHECKS_BUILD)/opens_$$corner.log 2>&1 || failed=1; \
		tail -n 2 $(CHECKS_BUILD)/opens_$$corner.log; grep '^open ' $(CHECKS_BUILD)/opens_$$corner.log | head -5; \
	done; \
	if [ $$failed = 0 ]; then echo "open-check PASS"; else echo "open-check FAIL"; fi; exit $$failed

scan-check:
	$(call check_run,SCAN_NETLIST=$(SCAN_NETLIST) SCAN_REPORT=$(SCAN_REPORT) SCAN_TOP=nakhodka_drm SCAN_OUT=$(CHECKS_BUILD)/scan $(SCAN_SHIFT),scan_shift)

# every check must refuse its bad input under tests/cases/checks for the reason given
CASES = tests/cases/checks
comma := ,
define expect_failure
	@mkdir -p $(CHECKS_BUILD)/selftest
	@log=$(CHECKS_BUILD)/selftest/$(1).log; \
	if $(3) > $$log 2>&1; then echo "$(1): passed, a failure was expected"; exit 1; fi; \
	if ! grep -q -x FAIL $$log || ! grep -q -E '$(2)' $$log; then \
		echo "$(1): failed for another reason than '$(2)'"; tail -n 5 $$log; exit 1; fi; \
	echo "$(1): refused, $$(grep -m 1 -E '$(2)' $$log)"
endef

# The derated Liberty copies of the flow's two-corner sessions must refuse a
# derate that they cannot carry, or a role without an early cell derate.
derates-selftest:
	$(call expect_failure,derates_unknown_flag,^derates: .*set_timing_derate flag -cell_check is not handled$$,\
		tclsh flow/derates.tcl tests/cases/derates/unknown_flag.sdc slow $(CHECKS_BUILD)/selftest/derates $(SRAM_LIFT_LIBS))
	$(call expect_failure,derates_no_early,^derates: .*gives no early cell derate for role slow$$,\
		tclsh flow/derates.tcl tests/cases/derates/no_early.sdc slow $(CHECKS_BUILD)/selftest/derates $(SRAM_LIFT_LIBS))
	$(call expect_failure,derates_cell_objects,^derates: .*objects other than library cells$$,\
		tclsh flow/derates.tcl tests/cases/derates/cell_objects.sdc slow $(CHECKS_BUILD)/selftest/derates $(SRAM_LIFT_LIBS))

# the long-life view must refuse a settings file that loosens the kit
longlife-selftest:
	$(call expect_failure,longlife_loosening,^longlife: looser than the kit: sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib line [0-9]+ max_transition 1.0 above the kit.s 0.04$$,\
		tclsh flow/longlife.tcl $(CHECKS_BUILD)/selftest/longlife $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		tests/cases/longlife/loosening.tcl)

# The hand-off checks must refuse a pin off its edge or layer, and a model
# of the fast corner compared at the slow one. The second case reads the
# views that make handoff built.
handoff-selftest:
	$(call expect_failure,handoff_pins_moved,^apb_psel on met1$(comma) planned met2 or met3 fail$$,\
		PINS_LEF=tests/cases/handoff/pins_moved.lef PINS_FLOORPLAN=tests/cases/handoff/pins_floorplan.txt \
		PINS_REPORT=$(CHECKS_BUILD)/selftest/pins_moved.txt tclsh checks/handoff_pins.tcl)
	$(call expect_failure,handoff_model_corner,^eq_valid +setup +[-0-9.]+ +[-0-9.]+ +[-+0-9.]+ fail$$,\
		TIMING_CORNER=ss_100C_1v60 TIMING_MODEL=$(HANDOFF)/nakhodka_drm_ff_n40C_1v95.lib TIMING_SPEF=$(subst %,ss_100C_1v60,$(HANDOFF_SPEF)) \
		TIMING_REPORT=$(CHECKS_BUILD)/selftest/model_corner.txt TIMING_OUT=$(CHECKS_BUILD)/selftest/model_corner $(HANDOFF_TIMING))

# the clean trunk case, a pin stack with the router's met3 patch under a
# double-width met4 wire, must pass the trunk report
define expect_pass
	@mkdir -p $(CHECKS_BUILD)/selftest
	@log=$(CHECKS_BUILD)/selftest/$(1).log; \
	if ! $(2) > $$log 2>&1 || ! grep -q -x PASS $$log; then echo "$(1): refused, a pass was expected"; tail -n 5 $$log; exit 1; fi; \
	echo "$(1): passed, $$(grep -m 1 '^trunk nets' $$log)"
endef

.PHONY: trunk-clean-selftest
trunk-clean-selftest:
	$(call expect_pass,trunk_clean_stack,CHECK_DB=$(CASES)/trunk_clean_stack.def \
		CHECK_REPORT=$(CHECKS_BUILD)/selftest/trunk_clean_stack.txt $(TRUNK_CASE))

checks-selftest: longlife-selftest derates-selftest trunk-clean-selftest eco-selftest
	$(call expect_failure,clock_skew,^clk ss_100C_1v60 skew [0-9.]+ ns .* fail$$,\
		CHECK_DB=$(CASES)/clock_skewed_tree.def CHECK_CORNER=ss_100C_1v60 CHECK_SDC=$(CASES)/clock_case.sdc CHECK_SPEF= $(CLOCK_TREE))
	$(call expect_failure,clock_transition,^clk ss_100C_1v60 transition [0-9.]+ ns limit 0.5$(comma) .* [1-9][0-9]* over fail$$,\
		CHECK_DB=$(CASES)/clock_skewed_tree.def CHECK_CORNER=ss_100C_1v60 CHECK_SDC=$(CASES)/clock_case_slow_port.sdc CHECK_SPEF= $(CLOCK_TREE))
	$(call expect_failure,clock_sram_sinks,^clk ss_100C_1v60 insertion 3.547 ns limit 3.5$(comma) latest at macro latest_sram/clk fail$$,\
		CHECK_CORNER=ss_100C_1v60 CHECK_ARRIVALS=$(CASES)/clock_sinks_route_24.txt $(CLOCK_TREE))
	$(call expect_failure,clock_spef_missing,^error: cannot read .*missing.spef$$,\
		CHECK_DB=$(CASES)/clock_skewed_tree.def CHECK_CORNER=tt_025C_1v80 CHECK_SDC=$(CASES)/clock_case.sdc \
		CHECK_SPEF=$(CASES)/missing.spef $(CLOCK_TREE))
	$(call expect_failure,clock_spef_partial,^clock pins without parasitics 1 fail$$,\
		CHECK_DB=$(CASES)/clock_skewed_tree.def CHECK_CORNER=tt_025C_1v80 CHECK_SDC=$(CASES)/clock_case.sdc \
		CHECK_SPEF=$(CASES)/clock_case_partial.spef $(CLOCK_TREE))
	$(call expect_failure,clock_trunk_empty,^error: .*clock_trunk_empty.spef holds no net$$,\
		CHECK_DB=$(CASES)/clock_skewed_tree.def CHECK_CORNER=tt_025C_1v80 CHECK_SDC=$(CASES)/clock_case.sdc \
		CHECK_SPEF= CHECK_TRUNK_SPEF=$(CASES)/clock_trunk_empty.spef $(CLOCK_TREE))
	$(call expect_failure,signal_on_met5,^net data_b SIGNAL above met4: .*met5.* fail$$,\
		CHECK_DB=$(CASES)/signal_on_met5.def $(SIGNAL_LAYERS_CASE))
	$(call expect_failure,layers_unrouted,^routed signal nets 0,\
		CHECK_DB=$(CASES)/clock_skewed_tree.def $(SIGNAL_LAYERS_CASE))
	$(call expect_failure,trunk_single_width,^clock_trunk_root +wire +met5 .* 1\.600 +3\.200 .* fail\(width\)$$,\
		CHECK_DB=$(CASES)/trunk_single_width.def CHECK_REPORT=$(CHECKS_BUILD)/selftest/trunk_single_width.txt $(TRUNK_CASE))
	$(call expect_failure,trunk_close_neighbour,^clock_trunk_root +wire +met4 .* 0\.300 +0\.600 +data_c +fail\(spacing\)$$,\
		CHECK_DB=$(CASES)/trunk_close_neighbour.def CHECK_REPORT=$(CHECKS_BUILD)/selftest/trunk_close_neighbour.txt $(TRUNK_CASE))
	$(call expect_failure,trunk_close_trunk,^clock_trunk_branch +wire +met5 .* 1\.600 +3\.200 +clock_trunk_root +fail\(spacing\)$$,\
		CHECK_DB=$(CASES)/trunk_close_neighbour.def CHECK_REPORT=$(CHECKS_BUILD)/selftest/trunk_close_trunk.txt $(TRUNK_CASE))
	$(call expect_failure,trunk_close_strap,^clock_trunk_spur +wire +met5 .* 1\.600 +3\.200 +VGND +fail\(spacing\)$$,\
		CHECK_DB=$(CASES)/trunk_close_neighbour.def CHECK_REPORT=$(CHECKS_BUILD)/selftest/trunk_close_strap.txt $(TRUNK_CASE))
	$(call expect_failure,trunk_on_met3,^clock_trunk_root +wire +met3 +100\.310 +19\.850 +120\.150 .* fail\(wire\)$$,\
		CHECK_DB=$(CASES)/trunk_on_met3.def CHECK_REPORT=$(CHECKS_BUILD)/selftest/trunk_on_met3.txt $(TRUNK_CASE))
	$(call expect_failure,trunk_met3_patch,^clock_trunk_root +wire +met3 +100\.310 +19\.850 +101\.950 .* fail\(wire\)$$,\
		CHECK_DB=$(CASES)/trunk_met3_patch.def CHECK_REPORT=$(CHECKS_BUILD)/selftest/trunk_met3_patch.txt $(TRUNK_CASE))
	$(call expect_failure,trunk_met3_area,^clock_trunk_root +stack +li1-met4 .* 0\.1889 +0\.2400 .* fail\(area\)$$,\
		CHECK_DB=$(CASES)/trunk_met3_area.def CHECK_REPORT=$(CHECKS_BUILD)/selftest/trunk_met3_area.txt $(TRUNK_CASE))
	$(call expect_failure,trunk_landing_single,^clock_trunk_root +stack +li1-met4 .* 0\.330 +- .* fail\(landing\)$$,\
		CHECK_DB=$(CASES)/trunk_landing_single.def CHECK_REPORT=$(CHECKS_BUILD)/selftest/trunk_landing_single.txt $(TRUNK_CASE))
	$(call expect_failure,trunk_unrouted,^clock_trunk_root +net +pins +2 .* fail\(unrouted\)$$,\
		CHECK_DB=$(CASES)/trunk_unrouted.def CHECK_REPORT=$(CHECKS_BUILD)/selftest/trunk_unrouted.txt $(TRUNK_CASE))
	$(call expect_failure,trunk_list_missing,^error: cannot read the trunk list .*missing_trunk_nets.txt$$,\
		CHECK_DB=$(CASES)/trunk_clean_stack.def CHECK_REPORT=$(CHECKS_BUILD)/selftest/trunk_list_missing.txt \
		CHECK_TRUNK_RULE=$(TRUNK_RULE) CHECK_TRUNK_LIST=$(CASES)/missing_trunk_nets.txt $(CHECK_OPENROAD) checks/trunk_report.tcl)
	$(call expect_failure,trunk_none,^error: no net has the rule clock_trunk,\
		CHECK_DB=$(CASES)/clock_skewed_tree.def CHECK_REPORT=$(CHECKS_BUILD)/selftest/trunk_none.txt $(TRUNK_CASE))
	$(call expect_failure,scan_broken_chain,^chain 5 length 2 compared [0-9]+ mismatches [1-9][0-9]* .*fail$$,\
		SCAN_NETLIST=$(CASES)/scan_broken_chain.v SCAN_REPORT= SCAN_TOP=scan_case SCAN_OUT=$(CHECKS_BUILD)/selftest/scan $(SCAN_SHIFT))
	$(call expect_failure,scan_report_mismatch,^report chain 5 length 3 in .* 2 in the netlist fail$$,\
		SCAN_NETLIST=$(CASES)/scan_broken_chain.v SCAN_REPORT=$(CASES)/scan_case_chains.txt SCAN_TOP=scan_case \
		SCAN_OUT=$(CHECKS_BUILD)/selftest/scan $(SCAN_SHIFT))
	$(call expect_failure,scan_gate_wrong_input,^trace chain 7 length 2 breaks after second_flop_7$(comma) which reaches 0 scan inputs fail$$,\
		SCAN_NETLIST=$(CASES)/scan_gate_wrong_input.v SCAN_REPORT= SCAN_TOP=scan_case SCAN_OUT=$(CHECKS_BUILD)/selftest/scan $(SCAN_SHIFT))
	$(call expect_failure,scan_functional_leak,^functional chain 2 length 2 changed [0-9]+ differing 1 first at flop 1 scan_out high 0 fail$$,\
		SCAN_NETLIST=$(CASES)/scan_functional_leak.v SCAN_REPORT= SCAN_TOP=scan_case SCAN_OUT=$(CHECKS_BUILD)/selftest/scan $(SCAN_SHIFT))
	$(call expect_failure,scan_out_ungated,^functional chain 0 length 2 changed [0-9]+ differing 0 scan_out high [1-9][0-9]* fail$$,\
		SCAN_NETLIST=$(CASES)/scan_out_ungated.v SCAN_REPORT= SCAN_TOP=scan_case SCAN_OUT=$(CHECKS_BUILD)/selftest/scan $(SCAN_SHIFT))
	$(call expect_failure,spef_open_net,^open split groups 2$$,\
		python3 checks/spef_opens.py $(CASES)/spef_open_net.spef)
	$(call expect_failure,spef_missing_port,^open clock_in groups 2$$,\
		python3 checks/spef_opens.py $(CASES)/spef_missing_port.spef)
	@echo "checks-selftest PASS"

# The ECO's wire comparison must refuse a net changed outside the logged
# nets, a trunk net changed even when logged, and a missing digest file.
ECO_CASES = tests/cases/eco
ECO_WIRES_CASE = ECO_WIRES=$(ECO_CASES)/wires_before.txt ECO_TRUNK=$(ECO_CASES)/trunk_nets.txt \
	$(CHECK_OPENROAD) checks/eco_wires.tcl

.PHONY: eco-selftest
eco-selftest:
	$(call expect_failure,eco_neighbour_moved,^net data_c changed outside the logged nets fail$$,\
		ECO_DB=$(ECO_CASES)/neighbour_moved.def ECO_NETS=$(ECO_CASES)/nets_edited.txt $(ECO_WIRES_CASE))
	$(call expect_failure,eco_trunk_logged,^trunk net clock_trunk_root changed$(comma) logged as diode in antenna round 1 fail$$,\
		ECO_DB=$(ECO_CASES)/trunk_moved.def ECO_NETS=$(ECO_CASES)/nets_trunk_diode.txt $(ECO_WIRES_CASE))
	$(call expect_failure,eco_wires_missing,^error: cannot read .*missing.txt$$,\
		ECO_DB=$(ECO_CASES)/neighbour_moved.def ECO_NETS=$(ECO_CASES)/nets_edited.txt ECO_WIRES=$(ECO_CASES)/missing.txt \
		ECO_TRUNK=$(ECO_CASES)/trunk_nets.txt $(CHECK_OPENROAD) checks/eco_wires.tcl)
