# SCAN SHIFT SIMULATION
# The scan shift check (tests/scan) fills in {files}, {cycles} and {record}.
POPPY ?= poppy
SCAN_THREADS ?= 2
SCAN_SIMULATE ?= $(POPPY) sim --timescale 1ns/1ps --top scan_shift_tb --seed 1 \
	--threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) -f {files} +cycles={cycles} +record={record}
