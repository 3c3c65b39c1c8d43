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
