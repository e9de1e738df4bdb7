BENCH_DIR := $(BUILD)/bench
BENCH_RUNS := workload dependent banks bypass sends return_burst backpressure mode core_reset axi_reset axi drain
BENCH_SOURCES := rtl/grf_pkg.sv $(filter-out rtl/grf_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard models/*.sv)) $(sort $(wildcard tb/*.sv)) tb/kit/ICGx1_ASAP7_75t_L.sv
BENCH_BINARY := $(BENCH_DIR)/obj/Vbergamot_grf_tb
MODEL_BINARY := $(BENCH_DIR)/model/Vgrf_throughput
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --threads 1

.PHONY: bench throughput-model

$(BENCH_BINARY): $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_FLAGS) +define+BENCH_BANK_PINS --top-module bergamot_grf_tb -Mdir $(BENCH_DIR)/obj $(BENCH_SOURCES) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -n 40 $(BENCH_DIR)/build.log; exit 1)

# every run from the project root, as sign-off runs them; the last line other than the simulator's own must pass
bench: $(BENCH_BINARY)
	@failed=0; started=$$(date +%s%N); \
	for run in $(BENCH_RUNS); do \
	  $(BENCH_BINARY) +test=$$run +period_ns=1 > $(BENCH_DIR)/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "pass  $$run"; else echo "FAIL  $$run"; failed=1; fi; \
	done; \
	echo "all runs: $$(( ($$(date +%s%N) - started) / 1000000 )) ms"; \
	grep -h '^FIGURE' $(BENCH_DIR)/workload.log; \
	exit $$failed

$(MODEL_BINARY): rtl/grf_pkg.sv tb/grf_ref_model.sv tb/model/grf_throughput.sv
	mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_FLAGS) --top-module grf_throughput -Mdir $(BENCH_DIR)/model $^ \
	  > $(BENCH_DIR)/model_build.log 2>&1 || (tail -n 40 $(BENCH_DIR)/model_build.log; exit 1)

throughput-model: $(MODEL_BINARY)
	$(MODEL_BINARY) +seed=1 | grep -v '^- '
	$(MODEL_BINARY) +seed=2 | grep -v '^- '
