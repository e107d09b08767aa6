GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# $(call synthesize,OUT_DIR,SDC,RTL_FILES)
synthesize = $(GATESYN) tools/synth.tcl $(1) $(TOP) $(2) $(THREADS) $(3) > $(1)/synth.log 2>&1 \
	|| (tail -20 $(1)/synth.log; false)

# $(call layout,SCRIPT,LOG)
layout = $(LAYPNR) -exit $(1) > $(2) 2>&1 || (tail -30 $(2); false)

# $(call reference,OUT,RTL_FILES,LIBERTY_FILES): the RTL as the equivalence reference, without the scan outputs
reference = $(GATESYN) ref --top $(TOP) $(foreach lib,$(3),--lib $(lib)) --blackbox fakeram_256x128 \
	--remove-port scan_out --findings $(1).findings -o $(1) $(2) > $(1).log 2>&1 || (tail -20 $(1).log; false)

# $(call equivalence,DIR,LIBERTY_FILES): DIR/in holds ref.v, net.v and the synthesis stages; the checker runs
# from the real folder, with scan held off and both clocks listed; an x that the reference's findings name may
# take any value, and the keys that the synthesis hints ask for (clock_gates: as_enables for inferred gates) are
# added; only a proof passes
equivalence = cd "$$(realpath $(1))" && { \
	echo "input_paths:"; \
	echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	echo "verilog_design1_top: '$(TOP)'"; \
	echo "verilog_design2_top: '$(TOP)'"; \
	echo "liberty_files:"; \
	$(foreach lib,$(2),echo "  - '$(lib)'";) \
	echo "mode: replace"; \
	echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' in/ref.v.findings && echo dont_care || echo free)"; \
	echo "coarse_cells: true"; \
	echo "clock: ['core_clk', 'reg_clk']"; \
	echo "control_rule: off"; \
	echo "constants: {scan_en: 0}"; \
	echo "hints: ['in/stages']"; \
	sed -n 's/^\# the job needs //p' in/stages/hints.lec; \
	echo "threads: $(THREADS)"; \
	echo "budget_wall_s: 600"; \
	echo "report_json: report.json"; \
	} > job.yaml && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || (tail -30 eqcheck.log; false)

# $(call equivalence_points,DIR): the points that an inconclusive check of DIR names, and its verdict
equivalence_points = grep -E "points that differ|registers without partner|Verdict" $(1)/eqcheck.log

# $(call unmatched,LOG): a constraint that names nothing is an error of the flow
unmatched = ! grep -E "WARNING (STA|ORD)-[0-9]+\].*(not found|matches nothing|is dropped)" $(1)
