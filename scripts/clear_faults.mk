# Planted faults of the clear and ID runs. Each edits one line of a copy of one source, and the
# named run must fail on the copy with every message named here.
CLEAR_FAULT_DIR = $(BUILD)/bench/clear_faults
# in two halves, which the landing script runs one behind each level's function checks
CLEAR_FAULTS_FIRST = clear_data clear_counts clear_level clear_late clear_dropped request_kept
CLEAR_FAULTS_SECOND = waiting_kept video_reset_ignored core_reset_ignored armed_kept id_revision
CLEAR_FAULTS = $(CLEAR_FAULTS_FIRST) $(CLEAR_FAULTS_SECOND)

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

CLEAR_FAULT_TARGETS = $(addprefix clear-fault-,$(CLEAR_FAULTS))

.PHONY: clear-faults clear-faults-first clear-faults-second $(CLEAR_FAULT_TARGETS)

clear-faults: $(CLEAR_FAULT_TARGETS)

clear-faults-first: $(addprefix clear-fault-,$(CLEAR_FAULTS_FIRST))

clear-faults-second: $(addprefix clear-fault-,$(CLEAR_FAULTS_SECOND))

# the edited copy of the fault's source in the bench, built and run with the fault's run, log in run.log
define clear_fault_run
	rm -rf $(CLEAR_FAULT_DIR)/$* && mkdir -p $(CLEAR_FAULT_DIR)/$*
	sed '$($*_EDIT)' $($*_FILE) > $(CLEAR_FAULT_DIR)/$*/$(notdir $($*_FILE))
	test "$$(diff $($*_FILE) $(CLEAR_FAULT_DIR)/$*/$(notdir $($*_FILE)) | grep -c '^>')" -eq 1
	grep -vx '$($*_FILE)' tests/cases/mbist_fault.f > $(CLEAR_FAULT_DIR)/$*/bench.f
	echo $(CLEAR_FAULT_DIR)/$*/$(notdir $($*_FILE)) >> $(CLEAR_FAULT_DIR)/$*/bench.f
	$(call build_bench,$(CLEAR_FAULT_DIR)/$*/bench.f,$(CLEAR_FAULT_DIR)/$*)
	$(CLEAR_FAULT_DIR)/$*/obj/Vornel_tb $($*_RUN) > $(CLEAR_FAULT_DIR)/$*/run.log 2>&1 || true
endef

$(CLEAR_FAULT_TARGETS): clear-fault-%:
	$(clear_fault_run)
	if grep -qx 'BENCH PASS' $(CLEAR_FAULT_DIR)/$*/run.log; then echo "run $($*_RUN) passed the planted fault $*"; exit 1; fi
	echo '$($*_MESSAGES)' | tr ';' '\n' | while read -r message; do \
	  grep -m 2 -F "$$message" $(CLEAR_FAULT_DIR)/$*/run.log || { echo "planted fault $*: no message '$$message'"; exit 1; }; \
	done
	echo "planted fault $*: caught by run $($*_RUN)"

# Faults that change nothing at the ports, whose run must pass on them. The acknowledge synchronizer
# cleared by the AXI reset was caught in release 1.4, where a clear written in the first cycles after the
# release was raised while the video side still acknowledged the one before. The handshakes now open one
# clk_axil edge after the clear lifts, so the first write response comes at the third rising edge after
# it, when the synchronizer has taken the acknowledge again.
CLEAR_FAULTS_EQUIVALENT = ack_sync_reset

# the acknowledge synchronizer is cleared by the AXI reset, so a clear written after it is raised while
# the video side still acknowledges the one before
ack_sync_reset_FILE = rtl/top/ornel_registers.sv
ack_sync_reset_EDIT = /u_clear_ack_sync/,/rst_n/s/\.rst_n(1'\''b1)/.rst_n(rst_n)/
ack_sync_reset_RUN = +test=underrun_clear

.PHONY: clear-faults-equivalent $(addprefix clear-equivalent-,$(CLEAR_FAULTS_EQUIVALENT))

clear-faults-equivalent: $(addprefix clear-equivalent-,$(CLEAR_FAULTS_EQUIVALENT))

$(addprefix clear-equivalent-,$(CLEAR_FAULTS_EQUIVALENT)): clear-equivalent-%:
	$(clear_fault_run)
	grep -qx 'BENCH PASS' $(CLEAR_FAULT_DIR)/$*/run.log && ! grep -q 'BENCH FAIL' $(CLEAR_FAULT_DIR)/$*/run.log \
	  || { grep -m 3 'BENCH FAIL' $(CLEAR_FAULT_DIR)/$*/run.log; echo "fault $* changes the run $($*_RUN)"; exit 1; }
	echo "fault $*: run $($*_RUN) passes on it, as it must"

