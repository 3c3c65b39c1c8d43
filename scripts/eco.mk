# Release 1.4 is an ECO of the routed 1.3 top. The patches in eco/ apply to a copy of the 1.3 sources,
# and the copy is brought up to date by content, so that a later stage reruns only when a patched file
# really changes.
ECO = $(BUILD)/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = $(wildcard eco/rtl.patch eco/constraints.patch eco/tb.patch)
ECO_SOURCES = $(shell find rtl tb constraints -type f)

.PHONY: eco-src

eco-src: $(ECO_SRC)/sources.sha

# Two goals may bring the copy up to date at once, so each patches a folder of its own.
$(ECO_SRC)/sources.sha: FORCE
	mkdir -p $(ECO_SRC)
	new=$$(mktemp -d $(ECO)/src.XXXXXX) && cp -r rtl tb constraints $$new/ && \
	  for patch in $(ECO_PATCHES); do patch -d $$new -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done && \
	  rsync -rc --delete --exclude sources.sha $$new/ $(ECO_SRC)/ && rm -rf $$new
	$(call stamp,$(ECO_PATCHES) $(ECO_SOURCES),eco sources)

# synthesis of the patched RTL, which equivalence compares the ECO netlist with
$(ECO)/synth/inputs.sha: FORCE $(ECO_SRC)/sources.sha $(LANE_VIEWS)
	$(call stamp,$(addprefix $(ECO_SRC)/,$(RTL_ornel_pf)) tools/synth.tcl $(wildcard $(ECO_SRC)/constraints/ornel_pf/*) $(SYNTH_LIBS_ornel_pf) $(SYNTH_LEFS_ornel_pf),$(DONT_USE) $(BLACKBOXES_ornel_pf))

$(ECO)/synth/synth.v: $(ECO)/synth/inputs.sha
	$(call run_synthesis,ornel_pf,$(@D),$(addprefix $(ECO_SRC)/,$(RTL_ornel_pf)),$(ECO_SRC)/$(SDC_ornel_pf),$(SYNTH_LIBS_ornel_pf),$(SYNTH_LEFS_ornel_pf),$(BLACKBOXES_ornel_pf))

# The ECO stage edits the routed 1.3 top and routes what changed. Its results carry the flow's names, so
# that extraction, the final report, the GDS merge and the project's checks take them as they take the
# 1.3 top's.
ECO_TOP = $(ECO)/ornel_pf
ECO_START = $(BUILD)/ornel_pf
eco_env = $(call flow_env,ornel_pf) RESULT_DIR=$(abspath $(ECO_TOP)) \
  SDC_FILE=$(abspath $(ECO_SRC)/$(SDC_ornel_pf)) ECO_START=$(abspath $(ECO_START))

.PHONY: eco-final

eco-final: $(ECO_TOP)/6_final.gds $(ECO_TOP)/reports/6_final.figures $(ECO)/synth/synth.v

$(ECO_TOP)/eco.sha: FORCE $(ECO_START)/6_final.odb $(ECO_SRC)/sources.sha $(LANE_VIEWS)
	$(call stamp,$(ECO_START)/6_final.odb $(ECO_START)/reports/scan_chains.txt flow/steps/eco.tcl flow/eco/edits.tcl flow/eco/ornel_pf.tcl $(FLOW_LIB) flow/ornel_pf/setup.tcl flow/ornel_pf/route.tcl $(wildcard $(ECO_SRC)/constraints/ornel_pf/*) $(LANE_VIEWS))

$(ECO_TOP)/6_final.odb: $(ECO_TOP)/eco.sha
	$(call run_layout,flow/steps/eco.tcl,$(ECO_TOP)/logs/eco.log,$(eco_env))

$(addprefix $(ECO_TOP)/,$(PARASITICS)) &: $(ECO_TOP)/6_final.odb flow/steps/extract.tcl flow/lib/kit.tcl $(LANE_VIEWS)
	$(call run_extraction,flow/steps/extract.tcl,$(ECO_TOP)/logs/6_final_extract.log,$(eco_env))

$(ECO_TOP)/reports/6_final.figures: $(ECO_TOP)/6_final.spef flow/steps/final_report.tcl
	$(call run_layout,flow/steps/final_report.tcl,$(ECO_TOP)/logs/6_final_report.log,$(eco_env))

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.odb flow/steps/gds.py $(GDS_ornel_pf)
	klayout -zz -r flow/steps/gds.py -rd design=ornel_pf -rd def_file=$(ECO_TOP)/6_final.def -rd gds_file=$@ \
	  -rd lef_files="$(abspath $(LEFS_ornel_pf))" -rd cell_gds_files="$(abspath $(GDS_ornel_pf))" \
	  > $(ECO_TOP)/logs/6_final_gds.log 2>&1 || { tail -20 $(ECO_TOP)/logs/6_final_gds.log; exit 1; }

# where the ECO's cells went, for its run record
ECO_PICTURE ?= runs/r26_eco_cells.png

.PHONY: eco-picture

eco-picture: $(ECO_TOP)/6_final.odb scripts/eco_picture.py
	python3 scripts/eco_picture.py $(ECO_TOP)/6_final.def $(ECO_TOP)/reports/eco_cells.txt $(ECO_TOP)/eco_cells.svg $(CELL_LEF)
	magick $(ECO_TOP)/eco_cells.svg -colors 32 $(ECO_PICTURE)

# clock skew of the new registers to the registers that they talk to, one corner a session
ECO_SKEW = $(ECO)/checks/skew
eco_skew_env = DESIGN=ornel_pf NETLIST=$(ECO_TOP)/6_final.v SPEF=$(ECO_TOP)/parasitics LANE_NETLIST=$(LANE)/6_final.v \
  LANE_SPEF=$(LANE)/parasitics SDC_DIR=$(ECO_SRC)/constraints/ornel_pf MODES=func

.PHONY: eco-skew

eco-skew: $(ECO_TOP)/6_final.spef $(LANE)/6_final.spef scripts/eco_skew.tcl
	mkdir -p $(ECO_SKEW)
	for corner in slow fast; do \
	  env $(eco_skew_env) CORNERS=$$corner WORK_DIR=$(abspath $(ECO_SKEW))/$$corner $(TARGET_STA) scripts/eco_skew.tcl \
	    > $(ECO_SKEW)/$$corner.log 2>&1 || { tail -20 $(ECO_SKEW)/$$corner.log; exit 1; }; \
	  sed -n '/^clock skew of the new/,$$p' $(ECO_SKEW)/$$corner.log; \
	done

.PHONY: eco-synth

eco-synth: $(ECO)/synth/synth.v
