TOP = oleron
THREADS = 4
BUILD = build/$(TOP)
RTL_FILES ?= $(shell python3 scripts/design_files.py files)
SIGNOFF_CONFIG = signoff/$(TOP).toml

export BUILD_DIR = $(BUILD)
export FLOW_THREADS = $(THREADS)
export NETLIST = $(BUILD)/1_synth.v

include tools/tools.mk

LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBERTY = $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(LIB_DIR)/fakeram_256x128.lib

SETUP = flow/setup.tcl constraints/func.sdc constraints/common.sdc
STAMP = python3 scripts/stamp.py

.PHONY: synth floorplan pdn place cts route finish gds views eco ci function early eqcheck signoff \
	check-place check-floorplan check-vt check-slices check-clock test-checks clean FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
finish: $(BUILD)/7_final.odb
gds: $(BUILD)/$(TOP).gds

# each stage reruns when the content of its inputs changes
$(BUILD)/stamps/synth: FORCE
	@$(STAMP) $@ $(RTL_FILES) tools/synth.tcl constraints/func.sdc constraints/common.sdc

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/synth $(BUILD)/logs
	$(call synthesize,$(BUILD)/synth,constraints/func.sdc,$(RTL_FILES))
	cp $(BUILD)/synth/$(TOP).v $@

$(BUILD)/stamps/floorplan: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $< flow/floorplan.tcl flow/config.tcl $(SETUP)

$(BUILD)/stamps/pdn: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/pdn.tcl $(SETUP)

$(BUILD)/stamps/place: $(BUILD)/3_pdn.odb FORCE
	@$(STAMP) $@ $< flow/place.tcl flow/scan.tcl flow/slices.tcl $(SETUP)

$(BUILD)/stamps/cts: $(BUILD)/4_place.odb FORCE
	@$(STAMP) $@ $< flow/cts.tcl $(SETUP)

$(BUILD)/stamps/route: $(BUILD)/5_cts.odb FORCE
	@$(STAMP) $@ $< flow/route.tcl $(SETUP)

$(BUILD)/stamps/finish: $(BUILD)/6_route.odb FORCE
	@$(STAMP) $@ $< flow/finish.tcl $(SETUP)

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	$(call layout,flow/floorplan.tcl,$(BUILD)/logs/2_floorplan.log)

$(BUILD)/3_pdn.odb: $(BUILD)/stamps/pdn
	$(call layout,flow/pdn.tcl,$(BUILD)/logs/3_pdn.log)

$(BUILD)/4_place.odb: $(BUILD)/stamps/place
	$(call layout,flow/place.tcl,$(BUILD)/logs/4_place.log)

$(BUILD)/5_cts.odb: $(BUILD)/stamps/cts
	$(call layout,flow/cts.tcl,$(BUILD)/logs/5_cts.log)

$(BUILD)/6_route.odb: $(BUILD)/stamps/route
	$(call layout,flow/route.tcl,$(BUILD)/logs/6_route.log)

$(BUILD)/7_final.odb: $(BUILD)/stamps/finish
	$(call layout,flow/finish.tcl,$(BUILD)/logs/7_finish.log)

# an ECO round on the finished database: make eco ECO_SCRIPT=eco/NAME.tcl
eco: $(BUILD)/7_final.odb $(ECO_SCRIPT)
	test -n "$(ECO_SCRIPT)"
	ECO_SCRIPT=$(ECO_SCRIPT) $(call layout,flow/eco.tcl,$(BUILD)/logs/8_eco.log)

$(BUILD)/$(TOP).gds: $(BUILD)/7_final.odb scripts/merge_gds.py
	klayout -zz -rd def=$(BUILD)/7_final.def -rd out=$@ -r scripts/merge_gds.py > $(BUILD)/logs/gds.log 2>&1 \
		|| (tail -20 $(BUILD)/logs/gds.log; false)

# project checks
check-floorplan: $(BUILD)/4_place.odb
	python3 flow/checks/floorplan_rules.py --floorplan $(BUILD)/2_floorplan.def --placed $(BUILD)/4_place.def \
		--chains $(BUILD)/scan_chains.tsv $(FLOORPLAN_RULE_ARGS)

check-vt: $(BUILD)/4_place.odb
	python3 flow/checks/vt_mix.py $(BUILD)/4_place.def

check-clock: $(BUILD)/5_cts.odb
	python3 flow/checks/clock_tree.py $(BUILD)/clock_latency.tsv

check-slices: $(BUILD)/4_place.odb
	python3 flow/checks/slice_figure.py $(BUILD)/4_place.def $(BUILD)/slices.tsv

early: $(BUILD)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.def

# the placed netlist against the RTL, with scan held off
EQ_DIR = $(BUILD)/eqcheck
eqcheck: $(BUILD)/4_place.odb
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(call reference,$(EQ_DIR)/in/ref.v,$(RTL_FILES),$(SLOW_LIBERTY))
	python3 scripts/drop_ports.py $(BUILD)/4_place.v $(EQ_DIR)/in/net.v scan_out
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	$(call equivalence,$(EQ_DIR),$(SLOW_LIBERTY))

# the placed database against the flow's own rules: constraints, macros and supplies
check-place: $(BUILD)/4_place.odb
	CHECK_STAGE=4_place $(call layout,flow/checks.tcl,$(BUILD)/logs/check_place.log)
	$(call unmatched,$(BUILD)/logs/check_place.log)

# each of the flow's own checks must fail on its bad case
test-checks:
	@mkdir -p $(BUILD)/logs
	! python3 flow/checks/floorplan_rules.py --floorplan tests/cases/flow_bad_floorplan.def \
		--placed tests/cases/flow_bad_floorplan.def --chains tests/cases/flow_bad_chains.tsv \
		--config tests/cases/flow_bad_config.tcl > $(BUILD)/logs/test_floorplan_rules.log
	! python3 flow/checks/vt_mix.py tests/cases/flow_bad_floorplan.def > $(BUILD)/logs/test_vt_mix.log
	! python3 flow/checks/slice_figure.py tests/cases/flow_bad_floorplan.def tests/cases/flow_bad_slices.tsv \
		> $(BUILD)/logs/test_slice_figure.log
	! python3 flow/checks/clock_tree.py tests/cases/flow_bad_latency.tsv > $(BUILD)/logs/test_clock_tree.log

# what CI runs on every landing
ci: test-checks function place check-place check-floorplan check-vt check-slices eqcheck early

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

signoff: gds views
	signoff run $(SIGNOFF_CONFIG)

# hand-off views
$(BUILD)/$(TOP)_%.lib: $(BUILD)/7_final.odb flow/views.tcl
	VIEW_CORNER=$* $(call layout,flow/views.tcl,$(BUILD)/logs/views_$*.log)

VIEWS = build/views
views: $(BUILD)/7_final.odb $(BUILD)/$(TOP).gds $(BUILD)/$(TOP)_ss.lib $(BUILD)/$(TOP)_ff.lib
	@mkdir -p $(VIEWS)
	cp $(BUILD)/$(TOP).gds $(BUILD)/7_final.v $(BUILD)/$(TOP).lef $(VIEWS)/
	cp $(BUILD)/$(TOP)_ss.lib $(BUILD)/$(TOP)_ff.lib $(BUILD)/7_final.spef $(VIEWS)/
	cp constraints/func.sdc constraints/shift.sdc constraints/common.sdc $(VIEWS)/

clean:
	rm -rf $(BUILD)
