NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
DESIGN_JSON ?= design.json
FLOW_BUILD ?= build/flow
LONGLIFE_DIR ?= build/longlife
TECH_LEF ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

FLOW_SUMS := $(FLOW_BUILD)/sums
FLOW_LOGS := $(FLOW_BUILD)/logs
ORFS_RESULTS := $(FLOW_BUILD)/orfs/results/sky130hd/nakhodka_drm/base
ORFS_REPORTS := $(FLOW_BUILD)/orfs/reports/sky130hd/nakhodka_drm/base

RTL_FILES = $(shell jq -r '.files[]' $(DESIGN_JSON))
RTL_INCLUDES = $(shell jq -r '(.inc // [])[]' $(DESIGN_JSON))

KIT_CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
KIT_SRAMS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
LONGLIFE_INPUTS = flow/longlife.tcl $(TECH_LEF) \
	$(KIT_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(KIT_CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	$(KIT_CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib \
	$(KIT_SRAMS)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $(KIT_SRAMS)/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib \
	$(KIT_SRAMS)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(KIT_SRAMS)/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef
LONGLIFE_VIEWS = $(addprefix $(LONGLIFE_DIR)/, \
	lib/sky130_fd_sc_hd__ss_100C_1v60.lib lib/sky130_fd_sc_hd__ff_n40C_1v95.lib lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib \
	lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef)
LONGLIFE_FILES = $(LONGLIFE_VIEWS) $(LONGLIFE_DIR)/trunk_rule.tcl
SRAM_LIFT_DIR = $(FLOW_BUILD)/sram_lift
SRAM_LIFT_LIBS = $(SRAM_LIFT_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	$(SRAM_LIFT_DIR)/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
SRAM_LIFT_FILES = $(SRAM_LIFT_LIBS) $(SRAM_LIFT_DIR)/lifted_pins.txt
FLOW_LIBS = $(LONGLIFE_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(LONGLIFE_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	$(SRAM_LIFT_LIBS)
# Liberty copies of the fast corner's views scaled by the fast role's cell
# derates over the slow role's, for the stages that time both corners in one
# session with the SDC read for the slow role (flow/derates.tcl)
DERATED_DIR = $(FLOW_BUILD)/derated
FLOW_FAST_LIBS = $(LONGLIFE_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIFT_LIBS)
DERATED_LIBS = $(foreach lib,$(FLOW_FAST_LIBS),$(foreach side,late early,\
	$(DERATED_DIR)/fast_over_slow/$(basename $(notdir $(lib)))_$(side).lib))
LONGLIFE_SLOW_LIBS = $(abspath $(LONGLIFE_DIR))/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(abspath $(LONGLIFE_DIR))/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	$(abspath $(LONGLIFE_DIR))/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib

LAYOUT_LEFS = $(TECH_LEF) $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(abspath $(LONGLIFE_DIR))/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	$(abspath $(LONGLIFE_DIR))/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef

OPENROAD_STAGE = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) LONGLIFE_DIR=$(LONGLIFE_DIR) NUM_CORES=$(NUM_CORES) \
	openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# stamps hold content checksums, so a stage reruns only when its inputs change
define content_sum
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define timed_stage
	@mkdir -p $(FLOW_LOGS)
	@start=$$(date +%s); $(1) > $(FLOW_LOGS)/$(2).log 2>&1; status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start )) s, exit $$status, $(NUM_CORES) threads" | tee $(FLOW_LOGS)/$(2).time; \
	tail -n 5 $(FLOW_LOGS)/$(2).log; exit $$status
endef

.PHONY: longlife sram-lift derated synth floorplan pdn place flow-check flow-check-final flow-check-selftest FORCE
FORCE:

longlife: $(LONGLIFE_FILES)

$(FLOW_SUMS)/longlife.md5: $(LONGLIFE_INPUTS) FORCE
	$(call content_sum,$(PDK_ROOT))

$(LONGLIFE_FILES) &: $(FLOW_SUMS)/longlife.md5
	tclsh flow/longlife.tcl $(LONGLIFE_DIR) $(TECH_LEF)
	touch $(LONGLIFE_FILES)

# SRAM views for the flow stages only, with the bus pins at the data limit
sram-lift: $(SRAM_LIFT_FILES)

$(FLOW_SUMS)/sram_lift.md5: flow/sram_lift.tcl $(LONGLIFE_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
		$(LONGLIFE_DIR)/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib FORCE
	$(call content_sum,)

$(SRAM_LIFT_FILES) &: $(FLOW_SUMS)/sram_lift.md5
	tclsh flow/sram_lift.tcl $(LONGLIFE_DIR) $(SRAM_LIFT_DIR)
	touch $(SRAM_LIFT_FILES)

derated: $(DERATED_LIBS)

$(FLOW_SUMS)/derated.md5: flow/derates.tcl flow/derate_lib.tcl constraints/func.sdc $(FLOW_FAST_LIBS) FORCE
	$(call content_sum,)

$(DERATED_LIBS) &: $(FLOW_SUMS)/derated.md5
	tclsh flow/derates.tcl constraints/func.sdc fast/slow $(DERATED_DIR)/fast_over_slow $(FLOW_FAST_LIBS)
	touch $(DERATED_LIBS)

synth: $(FLOW_BUILD)/1_synth.odb

# only the design fields of design.json are summed, so that a bench change
# does not rerun the flow
$(FLOW_SUMS)/synth.md5: $(RTL_FILES) flow/config.mk constraints/synth.sdc $(LONGLIFE_VIEWS) FORCE
	$(call content_sum,$(RTL_INCLUDES) $(shell jq -c '{top, files, inc, clocks}' $(DESIGN_JSON)))

$(FLOW_BUILD)/1_synth.odb: $(FLOW_SUMS)/synth.md5
	rm -rf $(FLOW_BUILD)/orfs
	$(call timed_stage,$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_BUILD))/orfs \
		FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) LONGLIFE_DIR=$(abspath $(LONGLIFE_DIR)) \
		LIB_FILES="$(LONGLIFE_SLOW_LIBS)" \
		VERILOG_FILES="$(abspath $(RTL_FILES))" VERILOG_INCLUDE_DIRS="$(abspath $(RTL_INCLUDES))" synth,1_synth)
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_BUILD)/1_synth_stat.txt
	awk '/design hierarchy/ {found = 1} found && $$3 == "nakhodka_drm" {print "synthesized cells, macros included:", $$1; exit}' $(FLOW_BUILD)/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

floorplan: $(FLOW_BUILD)/2_floorplan.odb

$(FLOW_SUMS)/floorplan.md5: $(FLOW_BUILD)/1_synth.odb flow/setup.tcl flow/floorplan.tcl $(FLOW_LIBS) FORCE
	$(call content_sum,)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_SUMS)/floorplan.md5
	$(call timed_stage,$(OPENROAD_STAGE) flow/floorplan.tcl,2_floorplan)

pdn: $(FLOW_BUILD)/3_pdn.odb

$(FLOW_SUMS)/pdn.md5: $(FLOW_BUILD)/2_floorplan.odb flow/setup.tcl flow/pdn.tcl $(FLOW_LIBS) FORCE
	$(call content_sum,)

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_SUMS)/pdn.md5
	$(call timed_stage,$(OPENROAD_STAGE) flow/pdn.tcl,3_pdn)

place: $(FLOW_BUILD)/4_place.odb

$(FLOW_SUMS)/place.md5: $(FLOW_BUILD)/3_pdn.odb flow/setup.tcl flow/place.tcl constraints/func.sdc $(FLOW_LIBS) FORCE
	$(call content_sum,)

$(FLOW_BUILD)/4_place.odb: $(FLOW_SUMS)/place.md5
	$(call timed_stage,$(OPENROAD_STAGE) flow/place.tcl,4_place)
	klayout -zz -r flow/layout_image.py -rd def=$(FLOW_BUILD)/4_place.def -rd png=$(FLOW_BUILD)/4_place.png \
		-rd lefs="$(LAYOUT_LEFS)" -rd show=cells

FLOOR_DB ?= $(FLOW_BUILD)/4_place.odb
FLOOR_CHECK = FLOOR_DB=$(FLOOR_DB) FLOOR_TRUNK=$(FLOW_BUILD)/trunk_nets.txt FLOOR_SETTINGS="flow/config.mk flow/place.tcl" \
	openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/check_floorplan.tcl

flow-check: $(FLOW_BUILD)/4_place.odb
	$(FLOOR_CHECK)

# same checks on the final database, with the tree and ECO cells
flow-check-final: $(FLOW_BUILD)/6_final.odb
	FLOOR_FINAL=1 $(MAKE) --no-print-directory flow-check FLOOR_DB=$(FLOW_BUILD)/6_final.odb

# each case under tests/cases/floorplan must be refused by the check
flow-check-selftest: $(FLOW_BUILD)/4_place.odb
	@failed=0; for case in tests/cases/floorplan/*.tcl; do \
		if FLOOR_CASE=$$case $(FLOOR_CHECK) > $(FLOW_LOGS)/selftest_$$(basename $$case .tcl).log 2>&1; then \
			echo "$$case: accepted, expected a refusal"; failed=$$((failed + 1)); \
		else echo "$$case: refused"; grep -h "^FAIL" $(FLOW_LOGS)/selftest_$$(basename $$case .tcl).log | head -3; fi; \
	done; exit $$failed

SCAN_CHAINS = $(FLOW_BUILD)/scan_chains.txt
TRUNK_NETS = $(FLOW_BUILD)/trunk_nets.txt
SPEF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF = $(FLOW_BUILD)/handoff
KLAYOUT_TECH = $(FLOW_BUILD)/klayout.lyt
KIT_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	$(KIT_SRAMS)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds $(KIT_SRAMS)/gds/sky130_sram_1kbyte_1rw1r_8x1024_8.gds

.PHONY: scan cts trunk global_route route eco final handoff

scan: $(FLOW_BUILD)/4_1_scan.odb

$(FLOW_SUMS)/scan.md5: $(FLOW_BUILD)/4_place.odb $(FLOW_BUILD)/4_place.def flow/setup.tcl flow/stages.tcl flow/derates.tcl flow/scan.tcl constraints/func.sdc $(FLOW_LIBS) FORCE
	$(call content_sum,)

$(FLOW_BUILD)/4_1_scan.odb: $(FLOW_SUMS)/scan.md5
	$(call timed_stage,$(OPENROAD_STAGE) flow/scan.tcl,4_1_scan)

# TRUNK_PREROUTE=1 routes the trunk alone on met4 and met5 and fixes its
# wiring before any other net is routed. It is off by default, because the
# route stage does not yet run after it (DRT-0155 on the trunk's met5 guides
# in route_28), and the trunk is left to the routers with the other nets,
# with the tree of the releases up to 1.1.
TRUNK_PREROUTE ?= 0

cts: $(FLOW_BUILD)/4_2_cts.odb

$(FLOW_SUMS)/cts.md5: $(FLOW_BUILD)/4_1_scan.odb flow/setup.tcl flow/stages.tcl flow/cts.tcl constraints/func.sdc $(FLOW_LIBS) flow/derates.tcl $(DERATED_LIBS) FORCE
	$(call content_sum,TRUNK_PREROUTE=$(TRUNK_PREROUTE))

$(FLOW_BUILD)/4_2_cts.odb: $(FLOW_SUMS)/cts.md5
	$(call timed_stage,TRUNK_PREROUTE=$(TRUNK_PREROUTE) $(OPENROAD_STAGE) flow/cts.tcl,4_2_cts)

trunk: $(FLOW_BUILD)/4_4_trunk.odb

$(FLOW_SUMS)/trunk.md5: $(FLOW_BUILD)/4_2_cts.odb flow/setup.tcl flow/trunk.py $(LONGLIFE_DIR)/trunk_rule.tcl $(FLOW_LIBS) FORCE
	$(call content_sum,)

$(FLOW_BUILD)/4_3_trunk.odb $(TRUNK_NETS) &: $(FLOW_SUMS)/trunk.md5
	$(call timed_stage,FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) LONGLIFE_DIR=$(LONGLIFE_DIR) \
		openroad -python -no_splash -exit -threads $(NUM_CORES) flow/trunk.py,4_3_trunk)

# The trunk's detailed route is held at four threads, with which its
# convergence was measured, since the router's result depends on the count.
TRUNK_THREADS = 4
TRUNK_STAGE = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) LONGLIFE_DIR=$(LONGLIFE_DIR) NUM_CORES=$(TRUNK_THREADS) \
	openroad -no_init -no_splash -exit -threads $(TRUNK_THREADS)

$(FLOW_SUMS)/trunk_route.md5: $(FLOW_BUILD)/4_3_trunk.odb $(TRUNK_NETS) flow/setup.tcl flow/stages.tcl flow/trunk_grid.tcl flow/trunk_route.tcl flow/trunk_diodes.tcl \
		flow/trunk_fix.py flow/trunk_wires.py flow/extract.tcl checks/clock_tree.tcl checks/trunk_report.tcl checks/layout.tcl constraints/func.sdc \
		$(LONGLIFE_DIR)/trunk_rule.tcl $(FLOW_LIBS) FORCE
	$(call content_sum,TRUNK_PREROUTE=$(TRUNK_PREROUTE))

$(FLOW_BUILD)/4_4_trunk.odb: $(FLOW_SUMS)/trunk_route.md5
ifeq ($(TRUNK_PREROUTE),1)
	cp $(FLOW_BUILD)/4_3_trunk.odb $(FLOW_BUILD)/4_4_trunk_input.odb
	$(TRUNK_STAGE) flow/trunk_grid.tcl > $(FLOW_LOGS)/4_4_trunk_grid.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/4_4_trunk_grid.log; exit 1; }
	@grep '^trunk: ' $(FLOW_LOGS)/4_4_trunk_grid.log
	@for round in 1 2 3 4; do \
		start=$$(date +%s); $(TRUNK_STAGE) flow/trunk_route.tcl > $(FLOW_LOGS)/4_4_trunk_route_$$round.log 2>&1 \
			|| { tail -n 20 $(FLOW_LOGS)/4_4_trunk_route_$$round.log; exit 1; }; \
		echo "4_4_trunk_route round $$round $$(( $$(date +%s) - start )) s, $(TRUNK_THREADS) threads" | tee $(FLOW_LOGS)/4_4_trunk_route_$$round.time; \
		grep '^trunk: ' $(FLOW_LOGS)/4_4_trunk_route_$$round.log; \
		[ -s $(FLOW_BUILD)/4_4_trunk_antenna_pins.txt ] || break; \
		[ $$round -lt 4 ] || { echo "trunk: inputs over the antenna ratio after three rounds of diodes"; exit 1; }; \
		$(TRUNK_STAGE) flow/trunk_diodes.tcl > $(FLOW_LOGS)/4_4_trunk_diodes_$$round.log 2>&1 \
			|| { tail -n 20 $(FLOW_LOGS)/4_4_trunk_diodes_$$round.log; exit 1; }; \
		grep '^trunk: ' $(FLOW_LOGS)/4_4_trunk_diodes_$$round.log; \
	done
	$(call timed_stage,FLOW_BUILD=$(FLOW_BUILD) openroad -python -no_splash -exit -threads $(NUM_CORES) flow/trunk_fix.py,4_4_trunk_fix)
	: > $(FLOW_BUILD)/trunk_left.txt
	-$(MAKE) --no-print-directory trunk-report ROUTED_DB=$(FLOW_BUILD)/4_4_trunk.odb TRUNK_REPORT=$(FLOW_BUILD)/4_4_trunk_report.txt
	for corner in $(SPEF_CORNERS); do \
		EXTRACT_STAGE=4_4_trunk EXTRACT_CORNER=$$corner EXTRACT_SPEF=$(FLOW_BUILD)/4_4_trunk_$$corner.spef \
		$(OPENROAD_STAGE) flow/extract.tcl > $(FLOW_LOGS)/4_4_trunk_extract_$$corner.log 2>&1 || exit 1; \
		CHECK_DB=$(FLOW_BUILD)/4_4_trunk.odb CHECK_CORNER=$$corner CHECK_SPEF= CHECK_TRUNK_SPEF=$(FLOW_BUILD)/4_4_trunk_$$corner.spef \
		CHECK_SDC=constraints/func.sdc $(CLOCK_TREE) > $(FLOW_LOGS)/4_4_trunk_clock_$$corner.log 2>&1; status=$$?; \
		grep -E '^(clk|pclk) .* (insertion|skew) ' $(FLOW_LOGS)/4_4_trunk_clock_$$corner.log; \
		[ $$status = 0 ] || { echo "trunk: clock check failed at $$corner"; tail -n 5 $(FLOW_LOGS)/4_4_trunk_clock_$$corner.log; exit 1; }; \
	done
else
	cp $(FLOW_BUILD)/4_3_trunk.odb $@
	cp $(TRUNK_NETS) $(FLOW_BUILD)/trunk_left.txt
endif

global_route: $(FLOW_BUILD)/5_1_grt.odb

$(FLOW_SUMS)/global_route.md5: $(FLOW_BUILD)/4_4_trunk.odb $(TRUNK_NETS) flow/setup.tcl flow/stages.tcl flow/eco_wires.tcl flow/global_route.tcl constraints/func.sdc $(FLOW_LIBS) flow/derates.tcl $(DERATED_LIBS) FORCE
	$(call content_sum,)

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_SUMS)/global_route.md5
	$(call timed_stage,$(OPENROAD_STAGE) flow/global_route.tcl,5_1_grt)

route: $(FLOW_BUILD)/5_route.odb

$(FLOW_SUMS)/route.md5: $(FLOW_BUILD)/5_1_grt.odb flow/setup.tcl flow/stages.tcl flow/eco_wires.tcl flow/route.tcl $(FLOW_LIBS) flow/derates.tcl $(DERATED_LIBS) FORCE
	$(call content_sum,)

$(FLOW_BUILD)/5_route.odb: $(FLOW_SUMS)/route.md5
	$(call timed_stage,$(OPENROAD_STAGE) flow/route.tcl,5_route)

# ECO on the routed extraction at both timing corners. The opens rounds
# after it reroute trunk nets that the ECO's detailed route cut, up to five:
# route_21 needed three (5, 1 and 3 nets), since each round cut others.
# The stage fails when any net outside those that the ECO logged, or any
# trunk net at all, has other wiring than before the edits.
eco: $(FLOW_BUILD)/6_final.odb

# signal nets buffered at their drivers even with nothing to repair, for
# trials of the ECO on a routed database; empty in the flow
ECO_BUFFER_NETS ?=

ECO_WIRES_CHECK = ECO_DB=$(FLOW_BUILD)/6_eco_routed.odb ECO_WIRES=$(FLOW_BUILD)/6_eco_wires.txt \
	ECO_NETS=$(FLOW_BUILD)/6_eco_nets.txt ECO_OPENS=$(FLOW_BUILD)/6_eco_opens_nets.txt ECO_TRUNK=$(TRUNK_NETS) \
	openroad -no_init -no_splash -exit -threads $(NUM_CORES) checks/eco_wires.tcl

$(FLOW_SUMS)/eco.md5: $(FLOW_BUILD)/5_route.odb $(TRUNK_NETS) flow/setup.tcl flow/stages.tcl flow/extract.tcl flow/eco.tcl \
		flow/eco_wires.tcl flow/eco_antennas.tcl flow/eco_opens.tcl flow/eco_fill.tcl checks/spef_opens.py \
		checks/eco_wires.tcl checks/layout.tcl constraints/func.sdc $(FLOW_LIBS) flow/derates.tcl $(DERATED_LIBS) FORCE
	$(call content_sum,ECO_BUFFER_NETS=$(ECO_BUFFER_NETS))

$(FLOW_BUILD)/6_final.odb: $(FLOW_SUMS)/eco.md5
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
		EXTRACT_STAGE=5_route EXTRACT_CORNER=$$corner EXTRACT_SPEF=$(FLOW_BUILD)/5_route_$$corner.spef \
		$(OPENROAD_STAGE) flow/extract.tcl > $(FLOW_LOGS)/5_route_extract_$$corner.log 2>&1 || exit 1; \
	done
	rm -f $(FLOW_BUILD)/6_eco_avoid.txt $(FLOW_BUILD)/6_eco_wires.txt $(FLOW_BUILD)/6_eco_nets.txt
	@# Each attempt reroutes the held nets that the earlier ones met: on
	@# route_29's database the buf_8 at a gain-table driver met three held
	@# nets in turn, and the fourth attempt routed clean.
	@for attempt in 1 2 3 4 5; do \
		echo "6_eco attempt $$attempt"; \
		$(MAKE) --no-print-directory eco-attempt NUM_CORES=$(NUM_CORES) FLOW_BUILD=$(FLOW_BUILD) \
			LONGLIFE_DIR=$(LONGLIFE_DIR) ECO_BUFFER_NETS="$(ECO_BUFFER_NETS)" && exit 0; \
		cp $(FLOW_LOGS)/6_eco.log $(FLOW_LOGS)/6_eco_attempt$$attempt.log; \
		grep -q 'recorded for the next attempt' $(FLOW_LOGS)/6_eco.log || exit 1; \
	done; exit 1
	@grep '^eco: ' $(FLOW_LOGS)/6_eco.log
	@for round in 2 3 4 5 6; do \
		[ -f $(FLOW_BUILD)/6_eco_antenna_nets.txt ] || break; \
		ECO_ANTENNA_ROUND=$$round $(OPENROAD_STAGE) flow/eco_antennas.tcl > $(FLOW_LOGS)/6_eco_antennas_$$round.log 2>&1 \
			|| { tail -n 20 $(FLOW_LOGS)/6_eco_antennas_$$round.log; exit 1; }; \
		grep '^eco: ' $(FLOW_LOGS)/6_eco_antennas_$$round.log; \
	done
	@: > $(FLOW_BUILD)/6_eco_opens_nets.txt
	@for round in 1 2 3 4 5 6; do \
		EXTRACT_STAGE=6_eco_routed EXTRACT_CORNER=ss_100C_1v60 EXTRACT_SPEF=$(FLOW_BUILD)/6_eco_opens.spef \
		$(OPENROAD_STAGE) flow/extract.tcl > $(FLOW_LOGS)/6_eco_opens_extract_$$round.log 2>&1 || exit 1; \
		python3 checks/spef_opens.py $(FLOW_BUILD)/6_eco_opens.spef > $(FLOW_LOGS)/6_eco_opens_$$round.txt 2>&1; status=$$?; \
		tail -n 2 $(FLOW_LOGS)/6_eco_opens_$$round.txt; \
		[ $$status = 0 ] && break; \
		grep -q '^open ' $(FLOW_LOGS)/6_eco_opens_$$round.txt || exit 1; \
		[ $$round -le 5 ] || { echo "6_eco: still open after five rounds"; exit 1; }; \
		grep '^open ' $(FLOW_LOGS)/6_eco_opens_$$round.txt >> $(FLOW_BUILD)/6_eco_opens_nets.txt; \
		OPEN_NETS=$(FLOW_LOGS)/6_eco_opens_$$round.txt $(OPENROAD_STAGE) flow/eco_opens.tcl \
			> $(FLOW_LOGS)/6_eco_opens_round$$round.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/6_eco_opens_round$$round.log; exit 1; }; \
	done
	@$(ECO_WIRES_CHECK) > $(FLOW_LOGS)/6_eco_wires.log 2>&1; status=$$?; \
		grep -v -E '^\[(INFO|WARNING)' $(FLOW_LOGS)/6_eco_wires.log | head -n 60; \
		[ $$status = 0 ] || { echo "6_eco: wiring changed outside the logged nets, or the comparison did not run"; tail -n 1 $(FLOW_LOGS)/6_eco_wires.log; exit 1; }
	$(call timed_stage,$(OPENROAD_STAGE) flow/eco_fill.tcl,6_eco_fill)

# One ECO attempt. A pin left without an access point is recorded in
# 6_eco_avoid.txt, which the next attempt reads.
.PHONY: eco-attempt
eco-attempt:
	$(call timed_stage,ECO_BUFFER_NETS="$(ECO_BUFFER_NETS)" $(OPENROAD_STAGE) flow/eco.tcl,6_eco)

final: $(FLOW_BUILD)/6_final.gds

$(KLAYOUT_TECH): $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--reference-dir $(FLOW_BUILD) --lef-files $(LAYOUT_LEFS)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb flow/stages.tcl flow/derates.tcl flow/final.tcl flow/extract.tcl $(KLAYOUT_TECH)
	$(call timed_stage,$(OPENROAD_STAGE) flow/final.tcl,6_final)
	for corner in $(SPEF_CORNERS); do \
		EXTRACT_STAGE=6_final EXTRACT_CORNER=$$corner EXTRACT_SPEF=$(FLOW_BUILD)/6_final_$$corner.spef \
		$(OPENROAD_STAGE) flow/extract.tcl > $(FLOW_LOGS)/6_final_extract_$$corner.log 2>&1 || exit 1; \
	done
	klayout -zz -r flow/layout_image.py -rd def=$(FLOW_BUILD)/6_final.def -rd png=$(FLOW_BUILD)/6_final.png \
		-rd lefs="$(LAYOUT_LEFS)"
	cd $(FLOW_BUILD) && klayout -zz -rd design_name=nakhodka_drm -rd in_def=6_final.def \
		-rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=6_final.tmp.gds \
		-rd tech_file=klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > logs/6_final_gds.log 2>&1 \
		|| { tail -20 logs/6_final_gds.log; exit 1; }
	mv $(FLOW_BUILD)/6_final.tmp.gds $@

# hand-off views and their checks
# An empty HANDOFF_SPEF times with placement parasitics, and an empty
# HANDOFF_GDS leaves the GDS out, which the last step counts as missing.
HANDOFF_DB ?= $(FLOW_BUILD)/6_final.odb
HANDOFF_GDS ?= $(FLOW_BUILD)/6_final.gds
HANDOFF_SPEF ?= $(FLOW_BUILD)/6_final_%.spef
HANDOFF_WORK = $(FLOW_BUILD)/handoff_work
HANDOFF_FILES = nakhodka_drm.gds nakhodka_drm.lef nakhodka_drm.v nakhodka_drm_pg.v \
	$(foreach corner,$(SPEF_CORNERS),nakhodka_drm_$(corner).lib nakhodka_drm_$(corner).spef port_timing_$(corner).txt) \
	nakhodka_drm_func.sdc nakhodka_drm_shift.sdc nakhodka_drm_trunk.txt pin_check.txt
HANDOFF_STAGE = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) LONGLIFE_DIR=$(LONGLIFE_DIR) \
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_VIEWS_SDC=$(HANDOFF_WORK)/func_views.sdc \
	openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/handoff.tcl
HANDOFF_TIMING = TIMING_DB=$(HANDOFF_DB) TIMING_SDC=$(HANDOFF_WORK)/func_views.sdc TIMING_LIB_DIR=$(LONGLIFE_DIR)/lib \
	TIMING_RC_SCRIPT=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl tclsh checks/handoff_timing.tcl

handoff: $(HANDOFF_DB) $(HANDOFF_GDS) $(LONGLIFE_FILES) flow/handoff.tcl flow/derates.tcl flow/derate_lib.tcl \
		checks/handoff_pins.tcl checks/handoff_timing.tcl checks/port_timing.tcl
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK) $(FLOW_LOGS)
	grep -v '^set_driving_cell' constraints/func.sdc > $(HANDOFF_WORK)/func_views.sdc
	for corner in $(SPEF_CORNERS); do \
		spef=$$(echo '$(HANDOFF_SPEF)' | sed "s/%/$$corner/"); \
		HANDOFF_CORNER=$$corner HANDOFF_SPEF=$$spef $(HANDOFF_STAGE) > $(FLOW_LOGS)/handoff_$$corner.log 2>&1 \
			|| { tail -20 $(FLOW_LOGS)/handoff_$$corner.log; exit 1; }; \
		tail -n 1 $(FLOW_LOGS)/handoff_$$corner.log; \
		[ -z "$$spef" ] || cp $$spef $(HANDOFF)/nakhodka_drm_$$corner.spef; \
	done
	[ -z "$(HANDOFF_GDS)" ] || cp $(HANDOFF_GDS) $(HANDOFF)/nakhodka_drm.gds
	cp constraints/func.sdc $(HANDOFF)/nakhodka_drm_func.sdc
	cp constraints/shift.sdc $(HANDOFF)/nakhodka_drm_shift.sdc
	-$(MAKE) --no-print-directory trunk-report ROUTED_DB=$(HANDOFF_DB) TRUNK_REPORT=$(HANDOFF)/nakhodka_drm_trunk.txt
	@failed=0; \
	PINS_LEF=$(HANDOFF)/nakhodka_drm.lef PINS_FLOORPLAN=$(HANDOFF_WORK)/floorplan.txt PINS_REPORT=$(HANDOFF)/pin_check.txt \
		tclsh checks/handoff_pins.tcl > $(HANDOFF_WORK)/pin_check.log 2>&1 || failed=1; \
	echo "pin check: $$(tail -n 2 $(HANDOFF_WORK)/pin_check.log | tr '\n' ' ')"; \
	for corner in $(SPEF_CORNERS); do \
		spef=$$(echo '$(HANDOFF_SPEF)' | sed "s/%/$$corner/"); \
		TIMING_CORNER=$$corner TIMING_SPEF=$$spef TIMING_MODEL=$(HANDOFF)/nakhodka_drm_$$corner.lib \
			TIMING_REPORT=$(HANDOFF)/port_timing_$$corner.txt TIMING_OUT=$(HANDOFF_WORK)/timing_$$corner \
			$(HANDOFF_TIMING) > $(HANDOFF_WORK)/port_timing_$$corner.log 2>&1 || failed=1; \
		echo "port timing $$corner: $$(tail -n 2 $(HANDOFF_WORK)/port_timing_$$corner.log | tr '\n' ' ')"; \
	done; \
	for file in $(HANDOFF_FILES); do \
		[ -s $(HANDOFF)/$$file ] || { echo "handoff: $$file missing"; failed=1; }; \
	done; \
	ls -l $(HANDOFF); \
	if [ $$failed = 0 ]; then echo "handoff PASS"; else echo "handoff FAIL"; fi; exit $$failed
