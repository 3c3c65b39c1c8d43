# simulator commands of the gate-level, four-state and unit benches, which scripts/gate.mk and
# scripts/unit_benches.mk name only through the variables and macros below

SIMULATOR = poppy sim

# the kit's cell models run without their specify blocks, so a netlist simulates with zero delay from X
NETLIST_SIMULATOR = $(SIMULATOR) -nospecify

# $(call random_start,SEED,MODULE): the registers of MODULE and everything below it start at a random 0 or 1
random_start = --two-state=random:$(1) --two-state-module $(2)

# $(call write_activity,FILE,THREADS): the run writes every net's toggle count and high time to FILE as SAIF
write_activity = --activity $(1) --threads $(2) --build-threads $(2)

# $(call simulate_bench,FILES,TOP): compiles and runs one bench at once, and exits 1 on an $error or a failed
# assertion
simulate_bench = $(SIMULATOR) -f $(1) --top $(2)

# compiled two-state benches for long runs
COMPILED_SIMULATOR = poppy verilate

# $(call compile_bench,FILES,TOP,DIR): the bench's program is $(call compiled_bench,TOP,DIR), which exits
# non-zero on $fatal or a failed assertion
compile_bench = $(COMPILED_SIMULATOR) --binary --timing --assert -Wno-fatal -j 1 --top-module $(2) -Mdir $(3) $(1)
compiled_bench = $(2)/V$(1)

# Timed netlist runs: the maximum values of each delay file, negative timing-check limits, and notifiers
# that make a register unknown on a violation. Every violation is also written to a report.
TIMED_SIMULATOR = $(SIMULATOR) +neg_tchk -tchk_xgen -sdf_port_wires

# $(call annotate_delays,FILE,SCOPE)
annotate_delays = -sdf 'max:$(2)=$(1)'

# $(call timing_check_report,FILE)
timing_check_report = -tchk_report $(1)

# $(call simulation_threads,THREADS)
simulation_threads = --threads $(1) --build-threads $(1)

# $(call check_annotation,LOG,FILES): each delay file must have been read with every cell matched, no
# parse error and at least one delay and one timing check applied; prints one line a file
define check_annotation
awk -v files='$(2)' 'BEGIN { n = split(files, wanted, " "); for (i = 1; i <= n; i++) seen[wanted[i]] = 0 } \
  /^\[sdf\] / { file = $$2; \
    if (!match($$0, /cells [0-9]+\/[0-9]+ matched \(0 not found, 0 CELLTYPE mismatch\)/) || \
        !match($$0, /parse errors 0;/) || \
        !match($$0, /IOPATH [0-9]+ \([1-9][0-9]* applied\)/) || \
        !match($$0, /TIMINGCHECK [0-9]+ \([1-9][0-9]* applied\)/)) { bad++; print "delays not annotated: " $$0; next } \
    split($$0, cells, /cells /); split(cells[2], counts, /[ \/]/); \
    if (counts[1] != counts[2] || counts[1] == 0) { bad++; print "delays not annotated: " $$0; next } \
    if (file in seen) seen[file]++ } \
  END { for (file in seen) if (seen[file] == 0) { bad++; print "delays of " file " not annotated" } \
    for (file in seen) print "delays of " file ": annotated " seen[file] " times"; exit bad > 0 }' $(1)
endef
