# Testbench of rru_top under Verilator, run from the project root:
#   make -f tb/bench.mk bench                 build, then every run
#   make -f tb/bench.mk run RUN=loop SEED=3   one run; TRACE=1 adds the per-cycle trace
#   make -f tb/bench.mk extra OPT=-O0         apb at a slow core clock and from random starts
#   make -f tb/bench.mk bench-selftest        the bench on bad RTL copies

BUILD     := build/tb
OBJ       := $(BUILD)/obj
BIN       := $(OBJ)/Vrru_tb
PERIOD_NS := 1.111
SEED      := 1
RUN       := workload

RUNS := workload latency loop drops framing stalls retire apb reset_core reset_apb reset_both random

# runs on other seeds, as run:seed
SEED_RUNS := reset_core:3 reset_core:5

# Runs outside the sign-off list (make -f tb/bench.mk extra): apb with the core clock
# 1% faster than apb_pclk, near the slowest that the interface specification allows, so
# the clocks drift through every phase; apb from random starts of every register and
# memory, one Verilator seed each, since it reads STATUS and every counter right after
# the power-on reset
SLOW_RUNS      := apb:1 apb:2 apb:3 apb:4
SLOW_PERIOD_NS := 9.9
START_RUN      := apb
STARTS         := $(shell seq 1 32)
EXTRA_JOBS     := 4

RTL_DIR := rtl
RTL := $(RTL_DIR)/rru_pkg.sv \
       $(sort $(wildcard $(RTL_DIR)/lib/*.sv)) \
       $(sort $(wildcard $(RTL_DIR)/macros/*.sv)) \
       $(filter-out $(RTL_DIR)/rru_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

TB := tb/cells/ICGx1_ASAP7_75t_R.sv \
      tb/rru_model.sv \
      tb/rru_traffic.sv \
      tb/rru_tb.sv

VERILATOR_FLAGS := --binary --timing --top-module rru_tb --timescale 1ns/1ps \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
                   --build-jobs 4 -Mdir $(OBJ) -o Vrru_tb

# An optimized build takes 11 to 15 minutes. OPT=-O0 builds in about 30 s, and the runs
# then take about five times as long.
OPT :=
ifneq ($(OPT),)
VERILATOR_FLAGS += -CFLAGS $(OPT) -MAKEFLAGS "OPT_FAST=$(OPT) OPT_SLOW=$(OPT) OPT_GLOBAL=$(OPT)"
endif

.PHONY: bench build run lint clean bench-selftest extra

bench: build
	@failed=0; \
	for entry in $(RUNS) $(SEED_RUNS); do \
	  run=$${entry%%:*}; \
	  seed=$(SEED); log=$(BUILD)/$$run.log; \
	  case $$entry in *:*) seed=$${entry#*:}; log=$(BUILD)/$$run.$$seed.log;; esac; \
	  start=$$(date +%s.%N); \
	  $(BIN) +test=$$run +seed=$$seed +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  [ -n "$$verdict" ] || verdict="BENCH FAIL no verdict"; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	  printf '%-11s %4s %6.2f s  %s\n' $$run $$seed $$(echo "$$end - $$start" | bc) "$$verdict"; \
	done; \
	grep -h '^FIGURE' $(BUILD)/*.log; \
	exit $$failed

build: $(BIN)

$(BIN): $(RTL) $(TB) tb/bench.mk
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) $(RTL) $(TB) > $(BUILD)/build.log 2>&1 || (tail -40 $(BUILD)/build.log; exit 1)

run: build
	$(BIN) +test=$(RUN) +seed=$(SEED) $(if $(TRACE),+trace) +period_ns=$(PERIOD_NS) | tee $(BUILD)/$(RUN).log

extra: build
	@bash tb/bench_extra.sh $(BIN) $(BUILD) $(PERIOD_NS) $(SLOW_PERIOD_NS) "$(SLOW_RUNS)" $(START_RUN) "$(STARTS)" $(EXTRA_JOBS)

bench-selftest:
	bash tb/bench_selftest.sh

lint:
	verilator --lint-only --timing --top-module rru_tb -Wall -Wno-fatal $(RTL) $(TB)

clean:
	rm -rf $(BUILD)
