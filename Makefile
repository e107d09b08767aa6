TOP = oleron
THREADS = 8
BUILD = build/$(TOP)
RTL_FILES ?= $(shell python3 scripts/design_files.py files)
SIGNOFF_CONFIG = signoff/$(TOP).toml

export BUILD_DIR = $(BUILD)
export FLOW_THREADS = $(THREADS)
export NETLIST = $(BUILD)/1_synth.v

include tools/tools.mk
include tools/xcheck.mk
include tools/cost.mk

LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBERTY = $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(LIB_DIR)/fakeram_256x128.lib

SETUP = flow/setup.tcl constraints/func.sdc constraints/common.sdc
STAMP = python3 scripts/stamp.py

.PHONY: synth floorplan pdn place cts route finish gds views eco-round ci ci-flow function early equivalence signoff model-test picture \
	check-place check-floorplan check-vt check-slices check-views check-view-gds check-view-lef check-view-netlist \
	pin-order pin-compare test-checks mark-test used-test port-test xcheck scan-sim vt-mix clock-report hold-trace spare-check spare-check-bad model used-cost sram-shares gating-probe gating-paths power-breakdown signoff-config eco eco-base eco-except eco-cones eco-compare eco-paths eco-picture clean FORCE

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
	rm -rf $(BUILD)/synth/stages
	@mkdir -p $(BUILD)/synth $(BUILD)/logs
	$(call synthesize,$(BUILD)/synth,constraints/func.sdc,$(RTL_FILES))
	cp $(BUILD)/synth/$(TOP).v $@

$(BUILD)/stamps/floorplan: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $< flow/floorplan.tcl flow/config.tcl $(SETUP)

$(BUILD)/stamps/pdn: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/pdn.tcl $(SETUP)

$(BUILD)/stamps/place: $(BUILD)/3_pdn.odb FORCE
	@$(STAMP) $@ $< flow/place.tcl flow/scan.tcl flow/slices.tcl flow/spares.tcl $(SETUP)

$(BUILD)/stamps/cts: $(BUILD)/4_place.odb FORCE
	@$(STAMP) $@ $< flow/cts.tcl flow/scan.tcl flow/spares.tcl tools/layout_hooks.tcl $(SETUP)

$(BUILD)/stamps/route: $(BUILD)/5_cts.odb FORCE
	@$(STAMP) $@ $< flow/route.tcl tools/layout_hooks.tcl $(SETUP)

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

# a configuration whose final database another step writes, such as the ECO, names it with FINAL_GIVEN
ifdef FINAL_GIVEN
$(BUILD)/7_final.odb:
	test -f $@
else
$(BUILD)/7_final.odb: $(BUILD)/stamps/finish
	$(call layout,flow/finish.tcl,$(BUILD)/logs/7_finish.log)
endif

# files that the stages write beside their databases
$(BUILD)/4_place.def $(BUILD)/4_place.v: $(BUILD)/4_place.odb ;
$(BUILD)/7_final.def $(BUILD)/7_final.v $(BUILD)/7_final.spef: $(BUILD)/7_final.odb ;

# an ECO round on the finished database: make eco-round ECO_SCRIPT=NAME.tcl
eco-round: $(BUILD)/7_final.odb $(ECO_SCRIPT)
	test -n "$(ECO_SCRIPT)"
	ECO_SCRIPT=$(ECO_SCRIPT) $(call layout,flow/eco.tcl,$(BUILD)/logs/8_eco.log)

$(BUILD)/$(TOP).gds: $(BUILD)/7_final.odb scripts/merge_gds.py
	klayout -zz -rd def=$(BUILD)/7_final.def -rd out=$@ -r scripts/merge_gds.py > $(BUILD)/logs/gds.log 2>&1 \
		|| (tail -20 $(BUILD)/logs/gds.log; false)

# the released layout: release 3.1's routed block, rebuilt from its own commit with its own flow, and the BUSY and
# ABORTED mend of rtl/oleron_regs.sv made on it in metal, with spare gates of the register port's cluster; the
# change table is written by hand from the cones that make eco-cones prints, and make eco-compare holds its
# result to the synthesized RTL register by register before the sign-off command proves it
ECO_BASE_COMMIT = 076182c5c2c2b52b9f7a163941b85329b77de0c4
ECO = eco/busy_abort
ECO_BASE = build/base
ECO_BASE_SRC = $(ECO_BASE)/src
ECO_BASE_BUILD = $(ECO_BASE_SRC)/build/oleron
ECO_BUILD = build/eco
ECO_FROZEN_LAYERS = V4,M5,V5,M6,V6,M7,V7,M8,V8,M9,V9
ECO_COMPARE = python3 scripts/eco_compare.py $(foreach lib,$(SLOW_LIBERTY),--liberty $(lib)) --hold scan_en=0

ifndef FINAL_GIVEN
$(ECO_BASE)/stamps/source: FORCE
	@$(STAMP) $@ $$(git rev-parse $(ECO_BASE_COMMIT))

$(ECO_BASE_SRC)/Makefile: $(ECO_BASE)/stamps/source
	rm -rf $(ECO_BASE_SRC) && mkdir -p $(ECO_BASE_SRC)
	git archive $(ECO_BASE_COMMIT) | tar -x -C $(ECO_BASE_SRC)

# the base's own make decides what to redo; none of this make's settings reach it
eco-base: $(ECO_BASE_SRC)/Makefile
	env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES $(MAKE) -C $(ECO_BASE_SRC) --no-print-directory finish THREADS=$(THREADS)

$(ECO_BUILD)/stamps/eco_layout: eco-base FORCE
	@$(STAMP) $@ $(ECO_BASE_BUILD)/7_final.def $(ECO)/change.tsv flow/eco_route.tcl flow/eco_finish.tcl \
		scripts/eco_splice.py $(SETUP)

# the touched nets are routed in a scratch database that holds every other net fixed, and their new entries go
# into the start's DEF; the nets whose wires changed on a frozen layer must be those of the committed exceptions
$(ECO_BUILD)/7_final.odb: $(ECO_BUILD)/stamps/eco_layout
	@mkdir -p $(ECO_BUILD)/logs
	cp $(ECO_BASE_BUILD)/slices.tsv $(ECO_BASE_BUILD)/scan_chains.tsv $(ECO_BUILD)/
	BUILD_DIR=$(ECO_BUILD) ECO_START=$(ECO_BASE_BUILD)/7_final.def ECO_CHANGE=$(ECO)/change.tsv \
		$(call layout,flow/eco_route.tcl,$(ECO_BUILD)/logs/eco_route.log)
	! grep -q "violation type" $(ECO_BUILD)/eco_route_drc.rpt
	python3 scripts/eco_splice.py $(ECO_BASE_BUILD)/7_final.def $(ECO_BUILD)/eco_routed.def $(ECO_BUILD)/eco_nets.txt \
		--out $(ECO_BUILD)/eco_spliced.def
	BUILD_DIR=$(ECO_BUILD) ECO_DEF=$(ECO_BUILD)/eco_spliced.def ECO_CHANGE=$(ECO)/change.tsv \
		$(call layout,flow/eco_finish.tcl,$(ECO_BUILD)/logs/eco_finish.log)
	python3 scripts/eco_except.py $(ECO_BASE_BUILD)/7_final.def $(ECO_BUILD)/7_final.def $(ECO_BUILD)/eco_nets.txt \
		--frozen $(ECO_FROZEN_LAYERS) --out $(ECO_BUILD)/except.toml
	cmp -s $(ECO_BUILD)/except.toml signoff/$(TOP)-eco-except.toml || (rm -f $@; \
		echo "eco: the frozen table's exceptions differ from the committed ones: make eco-except, then make eco"; false)

eco: $(ECO_BUILD)/7_final.odb
endif

# the [frozen] table's exceptions, as the last make eco found them from the ECO's final DEF
eco-except:
	test -f $(ECO_BUILD)/except.toml
	cp $(ECO_BUILD)/except.toml signoff/$(TOP)-eco-except.toml

# the cones of the nets that the change table names, on the base's final netlist: make eco-cones NETS="..."
eco-cones:
	test -n "$(NETS)"
	for net in $(NETS); do $(ECO_COMPARE) cone $(ECO_BASE_BUILD)/7_final.v $$net --depth 6; done

# the ECO's netlist against the synthesized RTL, register by register, on random patterns and on patterns that
# read STATUS; it must fail on the base's netlist without the change, at the three registers that the mend changes
ECO_STATUS_READ = --hold csr_we=0 --hold csr_req=1 $(foreach bit,2 4 5 6 7 8 9 10 11,--hold csr_addr[$(bit)]=0) \
	--hold csr_addr[3]=1
eco-compare: $(ECO_BUILD)/7_final.odb $(BUILD)/1_synth.v
	@mkdir -p $(ECO_BUILD)/logs
	$(ECO_COMPARE) diff $(ECO_BUILD)/7_final.v $(BUILD)/1_synth.v
	$(ECO_COMPARE) $(ECO_STATUS_READ) --width 65536 diff $(ECO_BUILD)/7_final.v $(BUILD)/1_synth.v --only '^u_regs\.'
	! $(ECO_COMPARE) $(ECO_STATUS_READ) --width 65536 diff $(ECO_BASE_BUILD)/7_final.v $(BUILD)/1_synth.v \
		--only '^u_regs\.' > $(ECO_BUILD)/logs/eco_compare_bad.log
	grep -q "^differs: u_regs.busy_prev " $(ECO_BUILD)/logs/eco_compare_bad.log
	grep -q "^differs: u_regs.csr_rdata\[0\] " $(ECO_BUILD)/logs/eco_compare_bad.log
	grep -q "^differs: u_regs.status\[4\] " $(ECO_BUILD)/logs/eco_compare_bad.log
	grep -q "^eco compare: .* 3 differences$$" $(ECO_BUILD)/logs/eco_compare_bad.log

# the change over its start, around the cells that it touched
eco-picture: $(ECO_BUILD)/7_final.odb
	klayout -zz -rd start=$(ECO_BASE_BUILD)/7_final.def -rd def=$(ECO_BUILD)/7_final.def -rd change=$(ECO)/change.tsv \
		-rd png=$(CURDIR)/doc/eco_busy_abort.png -r scripts/eco_picture.py > $(ECO_BUILD)/logs/picture.log 2>&1 \
		|| (tail -5 $(ECO_BUILD)/logs/picture.log; false)
	tail -1 $(ECO_BUILD)/logs/picture.log

# the worst paths through the cells that the change touched, on the sign-off's parasitics
eco-paths: $(ECO_BUILD)/7_final.odb
	BUILD_DIR=$(ECO_BUILD) ECO_CHANGE=$(ECO)/change.tsv PATHS_SPEF_SS=$(SIGNOFF_OUT)/$(SIGNOFF_NAME)/parasitics/SS.spef \
		PATHS_SPEF_FF=$(SIGNOFF_OUT)/$(SIGNOFF_NAME)/parasitics/FF.spef python3 scripts/checks/run_check.py --name eco-paths \
		--log $(ECO_BUILD)/paths.rpt --pass-line "paths: done" --timeout 900 -- $(call timing_script,scripts/eco_paths.tcl)

# release 2.1's used mark fix as the patch that it was on release 2.0's RTL, which the cost count and the
# equivalence probe apply to the base commit's RTL
USED_MARK_PATCH = eco/used_mark/rtl.patch

# project checks
check-floorplan: $(BUILD)/4_place.odb
	python3 flow/checks/floorplan_rules.py --floorplan $(BUILD)/2_floorplan.def --placed $(BUILD)/4_place.def \
		--chains $(BUILD)/scan_chains.tsv $(FLOORPLAN_RULE_ARGS)

check-vt: $(BUILD)/4_place.odb
	python3 scripts/checks/vt_mix.py $(BUILD)/4_place.def

SLICE_DESIGN ?= $(BUILD)/4_place.def
check-slices: $(SLICE_DESIGN)
	python3 flow/checks/slice_figure.py $(SLICE_DESIGN) $(BUILD)/slices.tsv

SPARE_DESIGN ?= $(BUILD)/7_final.def
SPARE_USED ?=
spare-check: $(SPARE_DESIGN)
	python3 scripts/spare_check.py $(SPARE_DESIGN) $(if $(SPARE_USED),--used $(SPARE_USED))

# the spare check must fail on a copy of the layout with a cluster taken out or one spare broken, each with its
# own message; the copies come from SPARE_DESIGN, so the clock cases meet the tree on a final layout
# $(call spare_bad,OPTION,MESSAGE)
spare_bad = python3 scripts/spare_check.py $(SPARE_DESIGN) $(1) --write $(BUILD)/spare_bad.def \
	&& ! python3 scripts/spare_check.py $(BUILD)/spare_bad.def > $(BUILD)/logs/test_spare_check.log \
	&& grep -q "spare check: FAIL, $(2)" $(BUILD)/logs/test_spare_check.log

spare-check-bad: $(SPARE_DESIGN)
	@mkdir -p $(BUILD)/logs
	$(call spare_bad,--remove-cluster grid_0_0,.* registers lie farther than 30 um from a full cluster)
	$(call spare_bad,--remove-cluster walk_mark_0,.* AND-OR gates within 30 um of a walk mark)
	$(call spare_bad,--remove-cluster tags_0,.* spare gates within 30 um of .* of the tile cache tags)
	$(call spare_bad,--damage master,spare_grid_0_0_ao21_0 is AO21x2_ASAP7_75t_SL)
	$(call spare_bad,--damage status,spare_grid_0_0_nand2_0 is PLACED)
	$(call spare_bad,--damage tie,spare_grid_0_0_ao22_0 input A1 is on spare_grid_0_1_low)
	$(call spare_bad,--damage clock,spare flop spare_grid_0_0_flop_0 has no clock net)
	$(call spare_bad,--damage gated,spare flop spare_grid_0_0_flop_0 is behind .* which is no clock tree buffer)
	! python3 scripts/spare_check.py $(SPARE_DESIGN) --used tests/cases/spare_bad_change.tsv > $(BUILD)/logs/test_spare_used.log
	grep -q "spare check: FAIL, used spare spare_tags_0_or2_0 pin A is on spare_tags_0_low, not eco_bad" \
		$(BUILD)/logs/test_spare_used.log
	grep -q "spare check: FAIL, used spare spare_tags_0_or2_0 keeps inputs B on its tie" $(BUILD)/logs/test_spare_used.log

SIGNOFF_OUT = build/signoff
early: $(BUILD)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.def --out $(SIGNOFF_OUT)/ci-early

# the placed netlist against the RTL, with scan held off
EQ_DIR = $(BUILD)/equivalence
equivalence: $(BUILD)/4_place.odb
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(call reference,$(EQ_DIR)/in/ref.v,$(RTL_FILES),$(SLOW_LIBERTY))
	python3 scripts/drop_ports.py $(BUILD)/4_place.v $(EQ_DIR)/in/net.v scan_out
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	$(call equivalence,$(EQ_DIR),$(SLOW_LIBERTY))

# release 3.0's SRAM clock gates: release 2.1's RTL with the used mark patch, synthesized with the same script,
# against this release's synthesis, with the job of make equivalence; the gates make the check fail, and the
# points that it names are the result
GATING_PROBE_BASE ?= feaedea
GATING_PROBE = build/gating_probe
GATING_BASE = $(GATING_PROBE)/base
GATING_BASE_FILES = $(addprefix $(GATING_BASE)/,$(shell cd $(GATING_BASE) && python3 $(CURDIR)/scripts/design_files.py files))

$(GATING_PROBE)/stamps/base: FORCE
	@$(STAMP) $@ $$(git rev-parse $(GATING_PROBE_BASE)) $(USED_MARK_PATCH)

$(GATING_BASE)/design.json: $(GATING_PROBE)/stamps/base
	rm -rf $(GATING_BASE) && mkdir -p $(GATING_BASE)
	git archive $(GATING_PROBE_BASE) rtl design.json | tar -x -m -C $(GATING_BASE)
	patch -s -p1 -d $(GATING_BASE) < $(USED_MARK_PATCH)

$(GATING_PROBE)/stamps/synth: $(GATING_BASE)/design.json FORCE
	@$(STAMP) $@ $(GATING_BASE_FILES) tools/synth.tcl constraints/func.sdc constraints/common.sdc

$(GATING_PROBE)/synth.v: $(GATING_PROBE)/stamps/synth
	rm -rf $(GATING_PROBE)/synth && mkdir -p $(GATING_PROBE)/synth
	$(call synthesize,$(GATING_PROBE)/synth,constraints/func.sdc,$(GATING_BASE_FILES))
	cp $(GATING_PROBE)/synth/$(TOP).v $@

gating-probe: $(BUILD)/1_synth.v $(GATING_PROBE)/synth.v
	rm -rf $(GATING_PROBE)/probe && mkdir -p $(GATING_PROBE)/probe/in
	$(call reference,$(GATING_PROBE)/probe/in/ref.v,$(GATING_BASE_FILES),$(SLOW_LIBERTY))
	cp $(GATING_PROBE)/synth.v $(GATING_PROBE)/probe/in/ref.v
	cp $(BUILD)/1_synth.v $(GATING_PROBE)/probe/in/net.v
	cp -r $(BUILD)/synth/stages $(GATING_PROBE)/probe/in/stages
	-$(call equivalence,$(GATING_PROBE)/probe,$(SLOW_LIBERTY))
	$(call equivalence_points,$(GATING_PROBE)/probe)

# the workload's power by part, from the sign-off's power report
power-breakdown:
	python3 scripts/power_breakdown.py $(SIGNOFF_OUT)/$(SIGNOFF_NAME)/power/instances.tsv

# the SRAM clock gates' enables at SS (setup) and FF (hold), with the block's worst paths, on the sign-off's
# parasitics
gating-paths: $(BUILD)/7_final.odb
	PATHS_SPEF_SS=$(SIGNOFF_OUT)/$(SIGNOFF_NAME)/parasitics/SS.spef PATHS_SPEF_FF=$(SIGNOFF_OUT)/$(SIGNOFF_NAME)/parasitics/FF.spef \
		python3 scripts/checks/run_check.py --name gating-paths --log $(BUILD)/checks/gating_paths.rpt --pass-line "paths: done" \
		--timeout 900 -- $(call timing_script,scripts/gating_paths.tcl)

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
	! python3 scripts/checks/vt_mix.py tests/cases/flow_bad_floorplan.def > $(BUILD)/logs/test_vt_mix.log
	! python3 scripts/hold_trace.py tests/cases/flow_bad_hold.def --max-total 1 --max-sram 0 --max-scan 0 \
		> $(BUILD)/logs/test_hold_trace.log
	grep -q "FAIL, hold buffers: 2 over 1; on SRAM inputs: 1 over 0; on scan inputs: 1 over 0" $(BUILD)/logs/test_hold_trace.log
	! python3 flow/checks/slice_figure.py tests/cases/flow_bad_floorplan.def tests/cases/flow_bad_slices.tsv \
		> $(BUILD)/logs/test_slice_figure.log
	! python3 scripts/checks/clock_summary.py tests/cases/flow_bad_latency.tsv --scenes ss,ff $(CLOCK_LIMITS) \
		> $(BUILD)/logs/test_clock_summary.log
	! python3 flow/checks/floorplan_rules.py --floorplan tests/cases/flow_bad_floorplan.def \
		--placed tests/cases/flow_bad_floorplan.def --chains tests/cases/flow_bad_chains.tsv \
		--config tests/cases/flow_bad_config.tcl --pin-order tests/cases/views_bad_pin_order.tsv > $(BUILD)/logs/test_pin_order.log
	grep -q "FAIL  pins stand where the pin order file .* src_axi_araddr\[0\] is south M5 at 11.000" $(BUILD)/logs/test_pin_order.log
	! python3 scripts/checks/view_gds.py tests/cases/views_bad_macro.gds > $(BUILD)/logs/test_view_gds.log
	grep -q "FAIL  fakeram_256x128 is an empty cell" $(BUILD)/logs/test_view_gds.log
	! python3 scripts/checks/view_lef.py tests/cases/views_bad_pin.lef --table doc/pin_order.tsv > $(BUILD)/logs/test_view_lef.log
	grep -q "src_axi_rdata\[4\] is south M5 at" $(BUILD)/logs/test_view_lef.log
	sed '/PIN src_axi_rdata\[5\]$$/,/END src_axi_rdata\[5\]/s/RECT \([0-9.]*\) /RECT 1\1 /' tests/cases/views_bad_pin.lef \
		> $(BUILD)/logs/test_pin_compare.lef
	! python3 scripts/checks/pin_compare.py $(BUILD)/logs/test_pin_compare.lef tests/cases/views_bad_pin.lef \
		> $(BUILD)/logs/test_pin_compare.log
	grep -q "FAIL  src_axi_rdata\[5\] has shapes" $(BUILD)/logs/test_pin_compare.log
	@mkdir -p $(VIEW_CHECKS)/test
	python3 scripts/checks/view_wrapper.py tests/cases/views_bad_arc.lib --out $(VIEW_CHECKS)/test/wrapper.v
	VIEW_CORNER=ss VIEW_SOURCE=model VIEW_PORTS="src_axi_rvalid src_axi_rready" VIEW_LIBERTY=tests/cases/views_bad_arc.lib \
		VIEW_WRAPPER=$(VIEW_CHECKS)/test/wrapper.v VIEW_OUT=$(VIEW_CHECKS)/test/model.tsv python3 scripts/checks/run_check.py \
		--name "view timing" --log $(VIEW_CHECKS)/test/model.log --pass-line "view timing: done" --timeout 120 \
		-- sta -no_init -no_splash -exit scripts/checks/view_timing.tcl
	! python3 scripts/checks/view_compare.py tests/cases/views_bad_block.tsv $(VIEW_CHECKS)/test/model.tsv \
		--ports "src_axi_rvalid src_axi_rready" --tolerance $(VIEW_TOLERANCE) > $(BUILD)/logs/test_view_timing.log
	grep -q "FAIL  src_axi_rready output_max differs" $(BUILD)/logs/test_view_timing.log
	! python3 scripts/checks/view_compare.py tests/cases/views_bad_untimed.tsv $(VIEW_CHECKS)/test/model.tsv \
		--ports "src_axi_rvalid src_axi_rready" --tolerance $(VIEW_TOLERANCE) > $(BUILD)/logs/test_view_untimed.log
	grep -q "FAIL  src_axi_rvalid setup_required: no path in the block alone" $(BUILD)/logs/test_view_untimed.log
	! python3 scripts/checks/view_netlist.py tests/cases/views_bad_netlist.v --config tests/cases/views_bad_signoff.toml \
		--report tests/cases/views_bad_report.json > $(BUILD)/logs/test_view_netlist.log
	grep -q "brr_data\[0\]\$$_DFFE_PP_/D on scan_in\[0\] in the netlist" $(BUILD)/logs/test_view_netlist.log
	VIEW_NETLIST=tests/cases/views_bad_sdc.v VIEW_SDC=tests/cases/views_bad_func.sdc VIEW_ROOT=tests/cases \
		python3 scripts/checks/run_check.py --name "view sdc" --log $(VIEW_CHECKS)/test/sdc.log \
		--pass-line "view sdc: views_bad_func.sdc read" --timeout 120 -- sta -no_init -no_splash -exit scripts/checks/view_sdc.tcl
	! $(VIEW_SDC_CLEAN) $(VIEW_CHECKS)/test/sdc.log > $(BUILD)/logs/test_view_sdc.log
	grep -q "port 'src_axi_rdata\*' not found" $(BUILD)/logs/test_view_sdc.log
	! python3 scripts/sram_shares.py tests/cases/sram_bad_shares.txt --out $(BUILD)/logs/test_sram_shares.tsv \
		> $(BUILD)/logs/test_sram_shares.log
	grep -q "sram-shares: FAIL, no line for u_bank5 in" $(BUILD)/logs/test_sram_shares.log
	sed 's/ writes=128 / writes=x /' tests/cases/sram_bad_shares.txt > $(BUILD)/logs/test_sram_parse.txt
	! python3 scripts/sram_shares.py $(BUILD)/logs/test_sram_parse.txt --out $(BUILD)/logs/test_sram_shares.tsv \
		> $(BUILD)/logs/test_sram_parse.log
	grep -q "sram-shares: FAIL, .*:2 does not parse: sram enable share: u_rcache0" $(BUILD)/logs/test_sram_parse.log
	sed '/^BENCH PASS$$/d' tests/cases/sram_bad_shares.txt > $(BUILD)/logs/test_sram_pass.txt
	! python3 scripts/sram_shares.py $(BUILD)/logs/test_sram_pass.txt --out $(BUILD)/logs/test_sram_shares.tsv \
		> $(BUILD)/logs/test_sram_pass.log
	grep -q "sram-shares: FAIL, no line 'BENCH PASS'" $(BUILD)/logs/test_sram_pass.log
	! python3 scripts/sram_shares.py tests/cases/sram_bad_idle.txt --out $(BUILD)/logs/test_sram_shares.tsv \
		> $(BUILD)/logs/test_sram_idle.log
	grep -q "sram-shares: FAIL, u_rcache0 has 1100 clock edges for 1028 accesses, 72 of them idle" $(BUILD)/logs/test_sram_idle.log
	! $(ECO_COMPARE) diff tests/cases/eco_bad_first.v tests/cases/eco_bad_second.v > $(BUILD)/logs/test_eco_compare.log
	grep -q "^differs: q0 in" $(BUILD)/logs/test_eco_compare.log
	grep -q "^eco compare: 2 registers, 0 spare flops of the first left out, 1 differences" $(BUILD)/logs/test_eco_compare.log
	! $(ECO_COMPARE) diff tests/cases/eco_bad_first.v tests/cases/eco_bad_first.v --change tests/cases/eco_bad_change.tsv \
		> $(BUILD)/logs/test_eco_change.log 2>&1
	grep -q "eco_bad_change.tsv:2: u_and/A is on a, not b" $(BUILD)/logs/test_eco_change.log
	! python3 scripts/eco_except.py tests/cases/eco_bad_start.def tests/cases/eco_bad_final.def tests/cases/eco_bad_nets.txt \
		--frozen $(ECO_FROZEN_LAYERS) --out $(BUILD)/logs/test_eco_except.toml > $(BUILD)/logs/test_eco_except.log
	grep -q "eco except: FAIL, the change adds wires on frozen layers, on eco_bad" $(BUILD)/logs/test_eco_except.log
	! python3 scripts/power_breakdown.py tests/cases/sram_bad_shares.txt > $(BUILD)/logs/test_power_breakdown.log 2>&1
	grep -q "power breakdown: FAIL, .* has no instance table header" $(BUILD)/logs/test_power_breakdown.log

# what CI runs on every landing: the function checks in the background beside the flow through placement,
# and a failure of either fails the run
model-test:
	python3 -m unittest discover -s model

ci: model-test test-checks mark-test used-test port-test xcheck
	rm -rf $(SIGNOFF_OUT)/ci-function && mkdir -p $(BUILD)/logs
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(SIGNOFF_OUT)/ci-function \
		> $(BUILD)/logs/ci_function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-flow; flow=$$?; \
	wait $$function; result=$$?; \
	tail -25 $(BUILD)/logs/ci_function.log; \
	echo "ci: flow exit $$flow, function checks exit $$result"; \
	test $$flow -eq 0 -a $$result -eq 0

ci-flow:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory -j 3 equivalence early check-place check-floorplan check-vt check-slices scan-sim \
		spare-check spare-check-bad SCAN_NETLIST=$(BUILD)/4_place.v SPARE_DESIGN=$(BUILD)/4_place.def

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/function

# the block by the sign-off command and then the project's own checks, whatever its verdict; SIGNOFF_FLAGS takes
# --record or --release
SIGNOFF_JOBS = 6
SIGNOFF_FLAGS =
SIGNOFF_NAME = $(TOP)
OWN_CHECKS = mark-test used-test port-test sram-shares xcheck scan-sim vt-mix clock-report hold-trace check-slices spare-check \
	spare-check-bad check-views
# the released layout is the ECO's, so the sign-off command and the own checks run on build/eco; the ECO's own
# comparison with the RTL runs first, and a failure of any fails the target
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) FINAL_GIVEN=1 SPARE_USED=$(ECO)/change.tsv
signoff: eco synth
	status=0; $(MAKE) --no-print-directory eco-compare || status=1; \
	$(ECO_MAKE) signoff-config || status=1; \
	echo "signoff: ECO comparison, sign-off command and own checks exit $$status"; exit $$status

signoff-config: gds views
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME) || status=$$?; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) SLICE_DESIGN=$(BUILD)/7_final.def || status=1; \
	echo "signoff: $(SIGNOFF_NAME): sign-off command and own checks exit $$status"; exit $$status

# project checks outside sign-off
CHECKS = $(BUILD)/checks
CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_FILES = $(addprefix $(CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
CELL_LIBRARIES = --library $(CHECKS)/cells.v $(addprefix --library ,$(CELL_FILES))
BENCH_CELLS = $(CHECKS)/cells.v $(CELL_FILES)
SRAM_MODEL ?= tb/models/fakeram_256x128.sv
XCHECK_SEED ?= 1
XCHECK_DESIGN ?= design.json
SCAN_NETLIST ?= $(BUILD)/7_final.v
VT_DESIGN ?= $(BUILD)/7_final.def
CLOCK_STAGE ?= 7_final
CLOCK_SPEF ?= ss $(BUILD)/7_final.spef ff $(BUILD)/7_final.spef
CLOCK_LIMITS = --max-skew core_clk=60 --max-skew reg_clk=100 --max-latency core_clk=270 --max-latency reg_clk=350

$(CHECKS)/cells.v: scripts/checks/cell_models.py
	@mkdir -p $(CHECKS)
	python3 scripts/checks/cell_models.py $(CELL_FILES) --out $@

xcheck: $(CHECKS)/cells.v
	python3 scripts/checks/file_list.py --out $(CHECKS)/xcheck/files.f --design $(XCHECK_DESIGN) $(CELL_LIBRARIES) \
		$(SRAM_MODEL) tests/xcheck/xcheck_tb.sv
	python3 scripts/checks/run_check.py --name xcheck --log $(CHECKS)/xcheck/sim.log --pass-line "XCHECK PASS" \
		--timeout 300 -- $(call four_state_sim,$(CHECKS)/xcheck/files.f,xcheck_tb,$(XCHECK_SEED))

scan-sim: $(CHECKS)/cells.v $(SCAN_NETLIST)
	python3 scripts/checks/scan_chains.py $(SCAN_NETLIST) --top $(TOP) --chains 12 --expect $(BUILD)/scan_chains.tsv \
		--out-dir $(CHECKS)/scan
	python3 scripts/checks/file_list.py --out $(CHECKS)/scan/files.f $(CELL_LIBRARIES) --include $(CHECKS)/scan \
		$(SRAM_MODEL) $(SCAN_NETLIST) tests/xcheck/scan_tb.sv
	python3 scripts/checks/run_check.py --name scan-sim --log $(CHECKS)/scan/sim.log --pass-line "SCAN PASS" \
		--timeout 900 -- $(call netlist_sim,$(CHECKS)/scan/files.f,scan_tb)

# the tag array's prefetch allocation driven by the prefetcher: a prefetch of one set in the cycle after a find
MARK_TEST_RTL ?= rtl/oleron_tcache_tags.sv
mark-test:
	@mkdir -p $(CHECKS)/mark
	python3 scripts/checks/file_list.py --out $(CHECKS)/mark/files.f $(MARK_TEST_RTL) rtl/oleron_prefetch.sv \
		tests/unit/prefetch_mark_tb.sv
	python3 scripts/checks/run_check.py --name mark-test --log $(CHECKS)/mark/sim.log --pass-line "PREFETCH MARK PASS" \
		--timeout 120 -- $(call four_state_sim,$(CHECKS)/mark/files.f,prefetch_mark_tb,1)

# lookups and allocations driven straight into the tag array: a prefetch never takes a way that a lookup of the
# current block hit in an earlier cycle
USED_TEST_RTL ?= rtl/oleron_tcache_tags.sv

used-test:
	@mkdir -p $(CHECKS)/used
	python3 scripts/checks/file_list.py --out $(CHECKS)/used/files.f $(USED_TEST_RTL) tests/unit/used_mark_tb.sv
	python3 scripts/checks/run_check.py --name used-test --log $(CHECKS)/used/sim.log --pass-line "USED MARK PASS" \
		--timeout 120 -- $(call four_state_sim,$(CHECKS)/used/files.f,used_mark_tb,1)

# four faults seen at the ports, each case at both lane counts: an ORIENT_RESET in mid-frame against the frame's
# width, STATUS after a reset of both domains, BUSY against the frame's events, and BUSY against ABORTED after a
# core reset in mid-frame; PORT_DESIGN may name the design.json of another checkout, whose own RTL is then simulated
PORT_TEST = build/port
PORT_DESIGN ?= design.json
PORT_ROOT = $(patsubst %/,%,$(dir $(PORT_DESIGN)))
PORT_RTL = $(addprefix $(PORT_ROOT)/,$(shell cd $(PORT_ROOT) && python3 $(CURDIR)/scripts/design_files.py files))
PORT_CASES ?= orient_width both_resets busy_done busy_abort
PORT_LANES ?= 6 8

$(PORT_TEST)/cells.v: scripts/checks/cell_models.py
	@mkdir -p $(PORT_TEST)
	python3 scripts/checks/cell_models.py $(CELL_FILES) --out $@

port-test: $(PORT_TEST)/cells.v
	test -f $(PORT_DESIGN)
	python3 scripts/checks/file_list.py --out $(PORT_TEST)/files.f --library $(PORT_TEST)/cells.v \
		$(addprefix --library ,$(CELL_FILES)) $(PORT_RTL) $(SRAM_MODEL) tb/tb_pkg.sv tests/port/port_tb.sv
	status=0; \
	for lanes in $(PORT_LANES); do \
		for case in $(PORT_CASES); do \
			python3 scripts/checks/run_check.py --name $$case --log $(PORT_TEST)/$${case}_$$lanes.log \
				--pass-line "PORT TEST PASS $$case" --timeout 120 \
				-- $(call four_state_test,$(PORT_TEST)/files.f,port_tb,1,+test=$$case,LANES=$$lanes) || status=1; \
		done; \
	done; \
	exit $$status

vt-mix: $(VT_DESIGN)
	python3 scripts/checks/vt_mix.py $(VT_DESIGN)

# hold buffers by the kind of endpoint that they delay, against the release's bounds
HOLD_DESIGN ?= $(BUILD)/7_final.def
HOLD_LIMITS = --max-total 1000 --max-sram 250 --max-scan 1500
hold-trace: $(HOLD_DESIGN)
	@mkdir -p $(CHECKS)/hold
	python3 scripts/hold_trace.py $(HOLD_DESIGN) $(HOLD_LIMITS) --per-endpoint $(CHECKS)/hold/endpoints.tsv

clock-report: $(BUILD)/$(CLOCK_STAGE).odb
	@mkdir -p $(CHECKS)/clock
	rm -f $(CHECKS)/clock/clock_latency.tsv
	CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_SPEF="$(CLOCK_SPEF)" CLOCK_REPORT=$(CHECKS)/clock/clock_latency.tsv \
		python3 scripts/checks/run_check.py --name clock-report --log $(CHECKS)/clock/report.log \
		--pass-line "clock-report: latency table written" --timeout 900 -- $(call timing_script,scripts/checks/clock_report.tcl)
	python3 scripts/checks/clock_summary.py $(CHECKS)/clock/clock_latency.tsv --scenes ss,ff $(CLOCK_LIMITS) \
		--out $(CHECKS)/clock/summary.tsv

# the Murphi models of the fill protocol and the lookup pipeline, outside CI
model:
	MODEL_BUILD_DIR=$(BUILD)/model verif/murphi/run.sh

# prefetches that take a way hit by the lookup before them, with the refetches and stalls that follow, counted on
# the top-level testbench for release 2.1's RTL (the base commit's rtl/ with the used mark patch) and for rtl/; the
# bench must pass on both, and the workload must take as many cycles and fills on both
USED_COST = $(CHECKS)/used_cost
USED_COST_BASE ?= feaedea
USED_COST_PATCH ?= $(USED_MARK_PATCH)
USED_COST_SOURCE = $(USED_COST)/base/src
USED_COST_TESTS = workload seam pole identity wide roll filter
USED_COST_FILES = $(BENCH_CELLS) $(SRAM_MODEL) $(shell python3 scripts/design_files.py bench.files) \
	tests/cost/used_mark_monitor.sv
USED_COST_JOBS = 4

# the base's files are those that its own design.json lists
$(USED_COST_SOURCE)/design.json: FORCE
	test -f $(USED_COST_PATCH)
	rm -rf $(USED_COST) && mkdir -p $(USED_COST_SOURCE) $(USED_COST)/rtl
	git archive $(USED_COST_BASE) rtl design.json | tar -x -C $(USED_COST_SOURCE)
	patch -s -p1 -d $(USED_COST_SOURCE) < $(USED_COST_PATCH)

used-cost: $(CHECKS)/cells.v $(USED_COST_SOURCE)/design.json
	$(call compiled_bench,$(USED_COST)/base/obj,oleron_tb,$(addprefix $(USED_COST_SOURCE)/,$(shell cd $(USED_COST_SOURCE) \
		&& python3 $(CURDIR)/scripts/design_files.py files)) $(USED_COST_FILES),$(USED_COST_JOBS)) \
		> $(USED_COST)/base/build.log 2>&1 || (tail -20 $(USED_COST)/base/build.log; false)
	$(call compiled_bench,$(USED_COST)/rtl/obj,oleron_tb,$(RTL_FILES) $(USED_COST_FILES),$(USED_COST_JOBS)) \
		> $(USED_COST)/rtl/build.log 2>&1 || (tail -20 $(USED_COST)/rtl/build.log; false)
	@echo "used-cost: base is $(USED_COST_BASE) with $(USED_COST_PATCH), against rtl/"
	status=0; \
	for test in $(USED_COST_TESTS); do \
		for rtl in base rtl; do \
			log=$(USED_COST)/$$rtl/$$test.log; \
			python3 scripts/checks/run_check.py --name used-cost --log $$log --pass-line "BENCH PASS" --timeout 300 \
				-- $(call compiled_run,$(USED_COST)/$$rtl/obj,+test=$$test +period_ns=0.941) > $$log.check || status=1; \
			grep -v "^FIGURE " $$log.check; \
			grep -q "^used mark cost: .* lost=0$$" $$log || { echo "used-cost: $$rtl $$test: no complete count"; status=1; }; \
			sed -n "s/^used mark cost: /used mark cost, $$rtl, $$test: /p" $$log; \
		done; \
	done; \
	for rtl in base rtl; do \
		sed -n "s/^FIGURE samples_per_kcycle /bench samples per kcycle, $$rtl, workload: /p" $(USED_COST)/$$rtl/workload.log; \
	done; \
	for field in cycles fills; do \
		before=$$(sed -n "s/^used mark cost: .* $$field=\([0-9]*\).*/\1/p" $(USED_COST)/base/workload.log); \
		after=$$(sed -n "s/^used mark cost: .* $$field=\([0-9]*\).*/\1/p" $(USED_COST)/rtl/workload.log); \
		if [ -z "$$before" ] || [ "$$before" != "$$after" ]; then \
			echo "used-cost: workload $$field differ: base $${before:-none}, rtl $${after:-none}"; status=1; \
		fi; \
	done; \
	exit $$status

# each SRAM's cycles, accesses, writes and gated clock edges over the workload run on rtl/, written to a committed
# table
SRAM_SHARES = $(CHECKS)/sram_shares
SRAM_SHARES_FILES = $(BENCH_CELLS) $(SRAM_MODEL) $(shell python3 scripts/design_files.py bench.files) \
	tests/cost/sram_enable_monitor.sv
SRAM_SHARES_JOBS = 4

sram-shares: $(CHECKS)/cells.v
	rm -rf $(SRAM_SHARES) && mkdir -p $(SRAM_SHARES)
	$(call compiled_bench,$(SRAM_SHARES)/obj,oleron_tb,$(RTL_FILES) $(SRAM_SHARES_FILES),$(SRAM_SHARES_JOBS)) \
		> $(SRAM_SHARES)/build.log 2>&1 || (tail -20 $(SRAM_SHARES)/build.log; false)
	python3 scripts/checks/run_check.py --name sram-shares --log $(SRAM_SHARES)/workload.log --pass-line "BENCH PASS" \
		--timeout 300 -- $(call compiled_run,$(SRAM_SHARES)/obj,+test=workload +period_ns=0.941)
	python3 scripts/sram_shares.py $(SRAM_SHARES)/workload.log --out runs/sram_enable_shares.tsv

# hand-off views, the timing model of one corner or the abstract a session
$(BUILD)/$(TOP)_ss.lib $(BUILD)/$(TOP)_tt.lib $(BUILD)/$(TOP)_ff.lib: $(BUILD)/$(TOP)_%.lib: $(BUILD)/7_final.odb flow/views.tcl tools/timing_hooks.tcl
	VIEW=$* $(call layout,flow/views.tcl,$(BUILD)/logs/views_$*.log)

$(BUILD)/$(TOP)_view.lef: $(BUILD)/7_final.odb flow/views.tcl
	VIEW=lef $(call layout,flow/views.tcl,$(BUILD)/logs/views_lef.log)

$(BUILD)/$(TOP)_func.sdc $(BUILD)/$(TOP)_shift.sdc: $(BUILD)/$(TOP)_%.sdc: $(BUILD)/7_final.odb flow/views.tcl $(SETUP) \
		constraints/shift.sdc
	VIEW=sdc_$* $(call layout,flow/views.tcl,$(BUILD)/logs/views_sdc_$*.log)

VIEWS = build/views
views: $(BUILD)/7_final.odb $(BUILD)/$(TOP).gds $(BUILD)/$(TOP)_ss.lib $(BUILD)/$(TOP)_tt.lib $(BUILD)/$(TOP)_ff.lib \
		$(BUILD)/$(TOP)_view.lef \
		$(BUILD)/$(TOP)_func.sdc $(BUILD)/$(TOP)_shift.sdc
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	cp $(BUILD)/$(TOP).gds $(BUILD)/$(TOP)_ss.lib $(BUILD)/$(TOP)_tt.lib $(BUILD)/$(TOP)_ff.lib $(VIEWS)/
	cp $(BUILD)/$(TOP)_view.lef $(VIEWS)/$(TOP).lef
	cp $(BUILD)/7_final.v $(VIEWS)/$(TOP).v
	cp $(BUILD)/7_final.spef $(VIEWS)/$(TOP).spef
	cp $(BUILD)/$(TOP)_func.sdc $(BUILD)/$(TOP)_shift.sdc $(VIEWS)/

# the pin order file, from the final layout
pin-order: $(BUILD)/7_final.odb
	python3 scripts/checks/pin_order.py write $(BUILD)/7_final.def --out doc/pin_order.tsv

# each view read back: the GDS and the abstract against the outline, the SRAM cells and the pin order, the models in a wrapper against the
# block's own timing at their corner, the netlist against the layout that sign-off proved, and both modes' SDC
VIEW_CHECKS = build/viewsC/checks
VIEW_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/$(SIGNOFF_NAME)/report.json
VIEW_PORTS = $(filter src_axi_% dst_axi_% gyro_% csr_% irq,$(shell awk -F '\t' 'NR > 2 { print $$1 }' doc/pin_order.tsv))
VIEW_TOLERANCE = 5
check-views: check-view-gds check-view-lef check-view-timing-ss check-view-timing-tt check-view-timing-ff check-view-netlist \
	check-view-sdc-func \
	check-view-sdc-shift

check-view-gds: views
	python3 scripts/checks/view_gds.py $(VIEWS)/$(TOP).gds

check-view-lef: views
	python3 scripts/checks/pin_order.py check $(BUILD)/7_final.def --table doc/pin_order.tsv
	python3 scripts/checks/view_lef.py $(VIEWS)/$(TOP).lef --table doc/pin_order.tsv

check-view-timing-%: views
	@mkdir -p $(VIEW_CHECKS)/$*
	python3 scripts/checks/view_wrapper.py $(VIEWS)/$(TOP)_$*.lib --out $(VIEW_CHECKS)/$*/wrapper.v
	VIEW_CORNER=$* VIEW_SOURCE=block VIEW_PORTS="$(VIEW_PORTS)" VIEW_DATABASE=$(BUILD)/7_final.odb \
		VIEW_SPEF=$(VIEWS)/$(TOP).spef VIEW_OUT=$(VIEW_CHECKS)/$*/block.tsv python3 scripts/checks/run_check.py \
		--name "view timing" --log $(VIEW_CHECKS)/$*/block.log --pass-line "view timing: done" --timeout 600 \
		-- $(call timing_script,scripts/checks/view_timing.tcl)
	VIEW_CORNER=$* VIEW_SOURCE=model VIEW_PORTS="$(VIEW_PORTS)" VIEW_LIBERTY=$(VIEWS)/$(TOP)_$*.lib \
		VIEW_WRAPPER=$(VIEW_CHECKS)/$*/wrapper.v VIEW_OUT=$(VIEW_CHECKS)/$*/model.tsv python3 scripts/checks/run_check.py \
		--name "view timing" --log $(VIEW_CHECKS)/$*/model.log --pass-line "view timing: done" --timeout 300 \
		-- sta -no_init -no_splash -exit scripts/checks/view_timing.tcl
	python3 scripts/checks/view_compare.py $(VIEW_CHECKS)/$*/block.tsv $(VIEW_CHECKS)/$*/model.tsv \
		--ports "$(VIEW_PORTS)" --tolerance $(VIEW_TOLERANCE)

# the abstract's pins against another release's abstract: make pin-compare REFERENCE_LEF=PATH
pin-compare: views
	test -n "$(REFERENCE_LEF)"
	python3 scripts/checks/pin_compare.py $(VIEWS)/$(TOP).lef $(REFERENCE_LEF)

check-view-netlist: views
	python3 scripts/checks/view_netlist.py $(VIEWS)/$(TOP).v --config $(SIGNOFF_CONFIG) --report $(VIEW_SIGNOFF_REPORT)

check-view-sdc-%: views
	VIEW_NETLIST=$(VIEWS)/$(TOP).v VIEW_SPEF=$(VIEWS)/$(TOP).spef VIEW_SDC=$(VIEWS)/$(TOP)_$*.sdc VIEW_ROOT=$(VIEWS) \
		python3 scripts/checks/run_check.py --name "view sdc" --log $(VIEW_CHECKS)/sdc_$*.log \
		--pass-line "view sdc: $(TOP)_$*.sdc read" --timeout 300 -- sta -no_init -no_splash -exit scripts/checks/view_sdc.tcl
	$(VIEW_SDC_CLEAN) $(VIEW_CHECKS)/sdc_$*.log

# no warning or error may come between the two lines around read_sdc
VIEW_SDC_CLEAN = awk '/view sdc: reading/ { on = 1; seen = 1 } on && /[Ww]arning|[Ee]rror/ { bad++; print } \
	/view sdc: .* read$$/ { on = 0; done = 1 } END { exit !(seen && done && !bad) }'

clean:
	rm -rf $(BUILD)

# the floorplan picture of the README from the finished DEF, and the congestion estimate of the placement
# of the released layout, whose placement is release 3.1's block's
PICTURE_DEF ?= $(ECO_BUILD)/7_final.def
PICTURE_PLACED ?= $(ECO_BASE_BUILD)/4_place.def
picture: eco
	@mkdir -p $(ECO_BUILD)/logs
	klayout -zz -rd def=$(PICTURE_DEF) -rd png=$(CURDIR)/doc/layout.png -r scripts/picture.py > $(ECO_BUILD)/logs/picture.log 2>&1
	DEF=$(PICTURE_PLACED) PNG=$(CURDIR)/doc/congestion.png QT_QPA_PLATFORM=offscreen openroad -exit scripts/congestion.tcl \
		> $(ECO_BUILD)/logs/congestion.log 2>&1
