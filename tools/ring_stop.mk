# Simulator command of the ring_stop run in tests/ring_stop.mk, four-state
# on the RTL. $(1) file list, $(2) top; the target adds its plusargs. A file
# of its own, because the synthesis stamp of both levels reads tools.mk.
RING_STOP_SIM = $(SIMULATOR) sim --timescale 1ns/1ps --threads 1 --build-threads 1 --seed 1 --top $(2) -f $(1)
