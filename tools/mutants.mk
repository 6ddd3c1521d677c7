# Simulator command of the equivalent-mutant sweep in tests/mutants. Every
# register and memory word starts at zero, so that the original and the
# mutated slice start alike, as in the mutant analysis of sign-off; the
# memory models would otherwise give each copy its own random bits. The
# runner fills in {files}, {top} and {seed} and adds its plusargs. Four runs
# go side by side, so each keeps to one thread.
MUTANT_SIM = $(SIMULATOR) sim --x-initial 0 --timescale 1ns/1ps --threads 1 --build-threads 1 --seed {seed} --top {top} -f {files} +sram_zero_power_up
