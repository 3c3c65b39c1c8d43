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

empty :=
space := $(empty) $(empty)
comma := ,
