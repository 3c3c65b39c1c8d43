# Commands of the synthesis, layout, simulation and equivalence tools. The main Makefile names only the
# variables and macros defined here.

SYNTHESIS = gatesyn
LAYOUT = laypnr -exit
EQUIVALENCE = eqcheck

# $(call run_synthesis,TOP,DIR,FILES,SDC,LIBS,LEFS,BLACKBOXES)
define run_synthesis
	rm -rf $(2)/stages
	env SYNTH_TOP=$(1) SYNTH_DIR=$(abspath $(2)) THREADS=$(THREADS) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) \
	  SYNTH_LIBS="$(5)" SYNTH_LEFS="$(6)" SYNTH_BLACKBOXES="$(7)" SYNTH_DONT_USE="$(DONT_USE)" \
	  $(SYNTHESIS) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
endef

# $(call run_layout,SCRIPT,LOG,ENVIRONMENT)
define run_layout
	mkdir -p $(dir $(2))
	env $(3) LAYOUT_HOOKS=$(abspath tools/layout_hooks.tcl) $(LAYOUT) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# Extraction of a final database runs in OpenROAD, whose extractor sign-off uses. The layout tool's own
# extractor gave the lane 2.5% more wire capacitance from the same rules.
EXTRACTION = openroad -no_init -exit

# $(call run_extraction,SCRIPT,LOG,ENVIRONMENT)
define run_extraction
	mkdir -p $(dir $(2))
	env $(3) $(EXTRACTION) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# Equivalence of a layout netlist with the RTL. The tool refuses paths through symbolic links and inputs
# in its own folder, so it runs in the resolved folder with its inputs one level down.
# $(call run_equivalence,TOP,DIR,FILES,LIBS,NETLIST,STAGES,CLOCKS)
define run_equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTHESIS) ref --top $(1) $(addprefix --lib ,$(4)) --remove-port scan_out -o $(2)/in/ref.v $(3) > $(2)/ref.log 2>&1 \
	  || { tail -20 $(2)/ref.log; exit 1; }
	cp $(5) $(2)/in/net.v
	cp -r $(6) $(2)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(4),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(7),'$(clock)'))]" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 900" \
	  "threads: $(THREADS)" \
	  "report_json: 'report.json'" > $(2)/job.yaml
	cd "$$(realpath $(2))" && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status
endef

# equivalence of a unit's netlist with an RTL reference, for the re-implemented units
# CLAIM holds the job's lines on mode, reset and constants; the exit status is the checker's, 0 equivalent,
# 1 different and any other no answer
# $(call run_unit_equivalence,DIR,REFERENCE_TOP,FILES,NETLIST_TOP,NETLIST,STAGES,LIBS,CLOCKS,CLAIM)
define run_unit_equivalence
( rm -rf $(1) && mkdir -p $(1)/in \
  && $(SYNTHESIS) ref --top $(2) $(addprefix --lib ,$(7)) -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 \
  && cp $(5) $(1)/in/net.v && cp -r $(6) $(1)/in/stages \
  && printf '%s\n' \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/net.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: '$(strip $(2))'" \
    "verilog_design2_top: '$(strip $(4))'" \
    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(7),'$(lib)'))]" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(8),'$(clock)'))]" \
    "hints: ['in/stages']" \
    "budget_wall_s: 240" \
    "threads: $(THREADS)" \
    "report_json: 'report.json'" $(9) > $(1)/job.yaml || exit 2; \
  cd "$$(realpath $(1))" && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
  grep -m 1 -o 'Verdict: [A-Z-]* (exit [0-9]*)' eqcheck.log; exit $$status )
endef

# lines of the router's log: a finished global route, and overflow left after one
ROUTE_DONE_LINE = [INFO GRT-0014] Routed nets
ROUTE_OVERFLOW_LINE = GRT-9010

# $(call unit_equivalence_log,DIR) and the lines in it that tell a difference
unit_equivalence_log = $(1)/eqcheck.log
UNIT_EQUIVALENCE_FINDINGS = Verdict|diagnosis

# claims of the unit checks: from a reset held for a cycle, with scan_en at 0 and library clock gates as the
# enables of their flip-flops; from any power-up of the netlist; register for register
UNIT_CLAIM_RESET = 'mode: reset' 'reset: {rst_n: 0}' 'reset_cycles: 1' 'constants: {scan_en: 0}' \
  'clock_gates: as_enables'
UNIT_CLAIM_POWER_UP = 'mode: replace' 'control_rule: off'
UNIT_CLAIM_PAIRED = 'mode: strict' 'control_rule: off'

empty :=
space := $(empty) $(empty)
comma := ,
