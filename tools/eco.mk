# Simulator command of revision 1.1's ring_stop run on the release RTL, which
# must fail. The simulator runs four-state, so it also exits 1 on the
# spectrum control's overflow assertion, which meets unknown values there;
# the target reads the bench's own verdict and ERROR lines.
ECO_BENCH_SIM = $(SIMULATOR) sim --timescale 1ns/1ps --threads 2 --seed 1 --top dbe_top_tb -f $(1)
