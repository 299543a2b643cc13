# Simulation targets

BENCH_DIR := build/bench
BENCH_JOBS ?= 2
ICG_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TILE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dpa_tile.json"))["files"]))')
TILE_TESTS := workload stalls special drain reset back_to_back cancel random_1 random_2
TILE_BENCH := $(BENCH_DIR)/tile/Vdpa_tile_tb
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs $(BENCH_JOBS)

.PHONY: model-test cases tile-bench tile-bench-build

# Check the reference model
model-test:
	python3 model/test_model.py

# Regenerate tests/cases from the model
cases:
	python3 model/gen_cases.py

# Build the tile bench with the kit's clock-gate model
tile-bench-build: $(TILE_BENCH)

$(TILE_BENCH): tb/dpa_tile_tb.sv designs/dpa_tile.json $(TILE_RTL)
	mkdir -p $(BENCH_DIR)/tile
	verilator $(VERILATOR_FLAGS) --top-module dpa_tile_tb -Mdir $(BENCH_DIR)/tile \
	  $(TILE_RTL) $(ICG_MODEL) tb/dpa_tile_tb.sv > $(BENCH_DIR)/tile/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/tile/build.log; exit 1)

# Run every tile bench run, or those in TILE_TESTS
tile-bench: $(TILE_BENCH)
	@failed=0; \
	for test in $(TILE_TESTS); do \
	  $(TILE_BENCH) +test=$$test +period_ns=1 > $(BENCH_DIR)/tile/$$test.log 2>&1; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)$$" $(BENCH_DIR)/tile/$$test.log | tail -n 1); \
	  echo "tile test=$$test: $$verdict"; \
	  if [ "$$verdict" != "BENCH PASS" ]; then failed=$$((failed + 1)); grep -m 12 MISMATCH $(BENCH_DIR)/tile/$$test.log; fi; \
	done; \
	echo "tile bench: $$failed failed"; \
	test $$failed -eq 0
