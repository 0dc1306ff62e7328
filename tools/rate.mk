# Simulator command of the tile-rate benches

RATE_THREADS ?= 4
RATE_SIM = $(SIM_EXE) sim --seed 1 --threads $(RATE_THREADS) -f {files} --top {top}
