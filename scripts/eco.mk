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

# Planted faults of the clear and ID runs. Each edits one line of a copy of one patched source, and the
# named run must fail on the copy with every message named here.
ECO_BENCH_FAULT_DIR = $(ECO)/bench/faults
# in two halves, which the landing script runs one behind each level's function checks
ECO_BENCH_FAULTS_FIRST = clear_data clear_counts clear_level clear_late clear_dropped request_kept
ECO_BENCH_FAULTS_SECOND = waiting_kept ack_sync_reset video_reset_ignored core_reset_ignored armed_kept id_revision
ECO_BENCH_FAULTS = $(ECO_BENCH_FAULTS_FIRST) $(ECO_BENCH_FAULTS_SECOND)

# a write with wdata[0] low clears the count
clear_data_FILE = rtl/top/ornel_registers.sv
clear_data_EDIT = s/ & w_strobe_q\[0\] & w_data_q\[0\];/ \& w_strobe_q[0];/
clear_data_RUN = +test=underrun_clear
clear_data_MESSAGES = clear decode: writes without wdata

# the clear counts an underrun in its own cycle
clear_counts_FILE = rtl/top/ornel_egress.sv
clear_counts_EDIT = s/        underrun_gray <= '\''0;/        underrun_gray <= {15'\''d0, armed \& vid_ready \& !vid_valid};/
clear_counts_RUN = +test=underrun_clear
clear_counts_MESSAGES = clear meeting an underrun, underruns at edges 00001000 after the response: UNDERRUN reads 1, want 0

# the count is held at 0 for as long as the synchronized request is high
clear_level_FILE = rtl/top/ornel_egress.sv
clear_level_EDIT = s/assign clear = clear_req & ~clear_ack_q;/assign clear = clear_req;/
clear_level_RUN = +test=underrun_clear
clear_level_MESSAGES = clear in traffic, after clear

# the clear acts when the request falls, after the acknowledge
clear_late_FILE = rtl/top/ornel_egress.sv
clear_late_EDIT = s/assign clear = clear_req & ~clear_ack_q;/assign clear = clear_ack_q \& ~clear_req;/
clear_late_RUN = +test=underrun_clear
clear_late_MESSAGES = clear latency: read

# a clear written while the handshake is busy is lost
clear_dropped_FILE = rtl/top/ornel_registers.sv
clear_dropped_EDIT = s/clear_pend_q <= clear_busy & (clear_write | clear_pend_q);/clear_pend_q <= 1'\''b0;/
clear_dropped_RUN = +test=underrun_clear
clear_dropped_MESSAGES = back-to-back clears: the count fell 1 times

# the AXI reset keeps the request
request_kept_FILE = rtl/top/ornel_registers.sv
request_kept_EDIT = s/clear_req_q <= 1'\''b0;/clear_req_q <= clear_req_q;/
request_kept_RUN = +test=underrun_clear
request_kept_MESSAGES = AXI reset with a clear in flight, no clk_vid edge before the reset

# the AXI reset keeps a waiting clear
waiting_kept_FILE = rtl/top/ornel_registers.sv
waiting_kept_EDIT = s/clear_pend_q <= 1'\''b0;/clear_pend_q <= clear_pend_q;/
waiting_kept_RUN = +test=underrun_clear
waiting_kept_MESSAGES = AXI reset with a waiting clear

# the acknowledge synchronizer is cleared by the AXI reset, so a clear written after it is raised while
# the video side still acknowledges the one before
ack_sync_reset_FILE = rtl/top/ornel_registers.sv
ack_sync_reset_EDIT = /u_clear_ack_sync/,/rst_n/s/\.rst_n(1'\''b1)/.rst_n(rst_n)/
ack_sync_reset_RUN = +test=underrun_clear
ack_sync_reset_MESSAGES = clear after the AXI reset, acknowledge held, clk_vid 100.000 ns

# the egress ignores the video reset, and the core reset
video_reset_ignored_FILE = rtl/top/ornel_egress.sv
video_reset_ignored_EDIT = s/assign rst_out_n = rst_vid_n & rst_read_n;/assign rst_out_n = rst_read_n;/
video_reset_ignored_RUN = +test=underrun_clear
video_reset_ignored_MESSAGES = video reset with a clear in flight

core_reset_ignored_FILE = rtl/top/ornel_egress.sv
core_reset_ignored_EDIT = s/assign rst_out_n = rst_vid_n & rst_read_n;/assign rst_out_n = rst_vid_n;/
core_reset_ignored_RUN = +test=underrun_clear
core_reset_ignored_MESSAGES = core reset with a clear in flight

# a reset of the video side keeps the count armed
armed_kept_FILE = rtl/top/ornel_egress.sv
armed_kept_EDIT = s/armed <= 1'\''b0;/armed <= armed;/
armed_kept_RUN = +test=underrun_clear
armed_kept_MESSAGES = clear after the video reset, before the first pixel with sof;clear after the core reset, before the first pixel with sof

# ID keeps the revision of release 1.3
id_revision_FILE = rtl/top/ornel_registers.sv
id_revision_EDIT = s/ID_VALUE = 32'\''h4F50_0101;/ID_VALUE = 32'\''h4F50_0100;/
id_revision_RUN = +test=smoke +then=underrun_clear
id_revision_MESSAGES = register 000 reads 4f500100, want 4f500101;ID reads 4f500100, want 4f500101

ECO_BENCH_FAULT_TARGETS = $(addprefix eco-bench-fault-,$(ECO_BENCH_FAULTS))

.PHONY: eco-bench-faults eco-bench-faults-first eco-bench-faults-second $(ECO_BENCH_FAULT_TARGETS)

eco-bench-faults: $(ECO_BENCH_FAULT_TARGETS)

eco-bench-faults-first: $(addprefix eco-bench-fault-,$(ECO_BENCH_FAULTS_FIRST))

eco-bench-faults-second: $(addprefix eco-bench-fault-,$(ECO_BENCH_FAULTS_SECOND))

$(ECO_BENCH_FAULT_TARGETS): eco-bench-fault-%: $(ECO_SRC)/sources.sha
	rm -rf $(ECO_BENCH_FAULT_DIR)/$* && mkdir -p $(ECO_BENCH_FAULT_DIR)/$*
	sed '$($*_EDIT)' $(ECO_SRC)/$($*_FILE) > $(ECO_BENCH_FAULT_DIR)/$*/$(notdir $($*_FILE))
	test "$$(diff $(ECO_SRC)/$($*_FILE) $(ECO_BENCH_FAULT_DIR)/$*/$(notdir $($*_FILE)) | grep -c '^>')" -eq 1
	sed -e 's#^-y rtl/#-y $(ECO_SRC)/rtl/#' -e 's#^rtl/#$(ECO_SRC)/rtl/#' -e 's#^tb/#$(ECO_SRC)/tb/#' tests/cases/mbist_fault.f \
	  | grep -vx '$(ECO_SRC)/$($*_FILE)' > $(ECO_BENCH_FAULT_DIR)/$*/bench.f
	echo $(ECO_BENCH_FAULT_DIR)/$*/$(notdir $($*_FILE)) >> $(ECO_BENCH_FAULT_DIR)/$*/bench.f
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module ornel_tb \
	  -Mdir $(ECO_BENCH_FAULT_DIR)/$*/obj -f $(ECO_BENCH_FAULT_DIR)/$*/bench.f > $(ECO_BENCH_FAULT_DIR)/$*/build.log 2>&1 \
	  || { tail -20 $(ECO_BENCH_FAULT_DIR)/$*/build.log; exit 1; }
	$(ECO_BENCH_FAULT_DIR)/$*/obj/Vornel_tb $($*_RUN) > $(ECO_BENCH_FAULT_DIR)/$*/run.log 2>&1 || true
	if grep -qx 'BENCH PASS' $(ECO_BENCH_FAULT_DIR)/$*/run.log; then echo "run $($*_RUN) passed the planted fault $*"; exit 1; fi
	echo '$($*_MESSAGES)' | tr ';' '\n' | while read -r message; do \
	  grep -m 2 -F "$$message" $(ECO_BENCH_FAULT_DIR)/$*/run.log || { echo "planted fault $*: no message '$$message'"; exit 1; }; \
	done
	echo "planted fault $*: caught by run $($*_RUN)"
