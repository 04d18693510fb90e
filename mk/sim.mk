# RTL simulation with the top-level testbench

SIM_DIR := $(BUILD)/tb
SIM_BIN := $(SIM_DIR)/Vcde_tb
SIM_JOBS := 2
SIM_PERIOD_NS := 0.888889

SIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SIM_MODELS := $(wildcard sim/*.sv)

TEST ?=

.PHONY: sim sim-build

sim-build: $(SIM_BIN)

$(SIM_BIN): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) $(wildcard tb/*.svh) design.json
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(SIM_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module cde_tb -Itb --Mdir $(SIM_DIR)/obj -o $(abspath $(SIM_BIN)) \
	  $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -40 $(SIM_DIR)/build.log; exit 1; }
	@echo "built $(SIM_BIN)"

# Run every run of design.json, or those of TEST, from the project's root.
# A run passes when its last line is BENCH PASS and no line says BENCH FAIL.
sim: $(SIM_BIN)
	@python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' \
	  | { failed=0; count=0; total_start=$$(date +%s.%N); \
	    while read -r plusargs; do \
	      name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	      case "$$plusargs" in *"+test=$(TEST) "*|*"+test=$(TEST)") ;; *) [ -z "$(TEST)" ] || continue ;; esac; \
	      log=$(SIM_DIR)/$$(echo "$$name" | tr '=,' '-_').log; \
	      start=$$(date +%s.%N); \
	      $(SIM_BIN) $$plusargs +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 < /dev/null; \
	      seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	      last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -1); \
	      count=$$((count + 1)); \
	      if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	        printf "PASS  %-32s %6.2f s\n" "$$name" "$$seconds"; \
	      else \
	        printf "FAIL  %-32s %6.2f s  %s\n" "$$name" "$$seconds" "$$(grep -m1 'BENCH FAIL' $$log || echo "$$last")"; \
	        failed=$$((failed + 1)); \
	      fi; \
	    done; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$total_start }"); \
	    printf "%d of %d runs failed, %.2f s in all\n" "$$failed" "$$count" "$$seconds"; \
	    [ "$$count" -gt 0 ] || { echo "no run matches TEST=$(TEST)"; exit 1; }; \
	    [ "$$failed" -eq 0 ]; }
