# bench, four-state, from the lists that tb/bench.mk writes
bench: $(BENCH_DIR)/files.f $(BENCH_DIR)/runs.txt $(SYNTH_SOURCE)
	BENCH_DIR=$(BENCH_DIR) BENCH_TOP=$(BENCH_TOP) BENCH_PERIOD=$(BENCH_PERIOD) tools/poppy_bench.sh

# Scan shift of netlist $(1) with top $(3) in folder $(2). The netlist starts from X with the kit's models
# and no specify blocks, so a flop that never loads a known value shows as x at its chain's output.
scan_shift = { python3 scripts/scan_shift.py prepare $(1) $(2) --top $(3) \
  && { $(SIM) sim -f $(2)/files.f --top scan_shift_tb --timescale 1ns/1ps -nospecify --seed 7 \
       --threads 1 --build-threads 4 > $(2)/run.log 2>&1 || echo "SCAN SHIFT FAIL: simulator exit $$?, see $(2)/run.log" >> $(2)/run.log; } \
  && python3 scripts/scan_shift.py report $(2); }
