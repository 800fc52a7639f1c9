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
LONGLIFE_FILES = $(LONGLIFE_VIEWS) $(LONGLIFE_DIR)/trunk_rule.tcl $(LONGLIFE_DIR)/lifted_pins.txt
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

.PHONY: longlife synth floorplan pdn place flow-check flow-check-selftest FORCE
FORCE:

longlife: $(LONGLIFE_FILES)

$(FLOW_SUMS)/longlife.md5: $(LONGLIFE_INPUTS) FORCE
	$(call content_sum,$(PDK_ROOT))

$(LONGLIFE_FILES) &: $(FLOW_SUMS)/longlife.md5
	tclsh flow/longlife.tcl $(LONGLIFE_DIR) $(TECH_LEF)
	touch $(LONGLIFE_FILES)

synth: $(FLOW_BUILD)/1_synth.odb

$(FLOW_SUMS)/synth.md5: $(DESIGN_JSON) $(RTL_FILES) flow/config.mk constraints/func.sdc $(LONGLIFE_VIEWS) FORCE
	$(call content_sum,$(RTL_INCLUDES))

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

$(FLOW_SUMS)/floorplan.md5: $(FLOW_BUILD)/1_synth.odb flow/setup.tcl flow/floorplan.tcl FORCE
	$(call content_sum,)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_SUMS)/floorplan.md5
	$(call timed_stage,$(OPENROAD_STAGE) flow/floorplan.tcl,2_floorplan)

pdn: $(FLOW_BUILD)/3_pdn.odb

$(FLOW_SUMS)/pdn.md5: $(FLOW_BUILD)/2_floorplan.odb flow/setup.tcl flow/pdn.tcl FORCE
	$(call content_sum,)

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_SUMS)/pdn.md5
	$(call timed_stage,$(OPENROAD_STAGE) flow/pdn.tcl,3_pdn)

place: $(FLOW_BUILD)/4_place.odb

$(FLOW_SUMS)/place.md5: $(FLOW_BUILD)/3_pdn.odb flow/setup.tcl flow/place.tcl constraints/func.sdc FORCE
	$(call content_sum,)

$(FLOW_BUILD)/4_place.odb: $(FLOW_SUMS)/place.md5
	$(call timed_stage,$(OPENROAD_STAGE) flow/place.tcl,4_place)
	klayout -zz -r flow/layout_image.py -rd def=$(FLOW_BUILD)/4_place.def -rd png=$(FLOW_BUILD)/4_place.png \
		-rd lefs="$(LAYOUT_LEFS)" -rd show=cells

FLOOR_CHECK = FLOOR_DB=$(FLOW_BUILD)/4_place.odb FLOOR_SETTINGS="flow/config.mk flow/place.tcl" \
	openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/check_floorplan.tcl

flow-check: $(FLOW_BUILD)/4_place.odb
	$(FLOOR_CHECK)

# each case under tests/cases/floorplan must be refused by the check
flow-check-selftest: $(FLOW_BUILD)/4_place.odb
	@failed=0; for case in tests/cases/floorplan/*.tcl; do \
		if FLOOR_CASE=$$case $(FLOOR_CHECK) > $(FLOW_LOGS)/selftest_$$(basename $$case .tcl).log 2>&1; then \
			echo "$$case: accepted, expected a refusal"; failed=$$((failed + 1)); \
		else echo "$$case: refused"; grep -h "^FAIL" $(FLOW_LOGS)/selftest_$$(basename $$case .tcl).log | head -3; fi; \
	done; exit $$failed
