# Simulator command of the alignment glitch cases in tests/align. The runner
# fills in {files}, {top} and {seed} and adds its plusargs.
ALIGN_SIM = $(SIMULATOR) sim --timescale 1ns/1ps --threads 1 --build-threads 1 --seed {seed} --top {top} -f {files}

# With --threads 1 the simulator still keeps a second thread busy (196% CPU
# measured), so the runner counts two threads a case.
ALIGN_CASE_THREADS := 2
