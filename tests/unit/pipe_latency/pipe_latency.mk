# one build of the design's bench for each level
PIPE_LATENCY_DIR := build/unit/pipe_latency$(if $(filter-out vsu,$(LEVEL)),-$(LEVEL))
PIPE_LATENCY_MODELS := models/ICGx1_ASAP7_75t_R.sv models/fakeram_256x64.sv models/fakeram7_256x32.sv \
  models/fakeregfile_128x64.sv
PIPE_LATENCY_PROBES := tb/vsu_pipe_latency.sv
PIPE_LATENCY_RUNS := tb/runs.txt
PIPE_LATENCY_JOBS ?= 4
# a part of a run's plusargs picks the runs, every run by default
PIPE_LATENCY_ONLY ?= +

# the design's bench with the probes after the scoreboard, whose package they import
PIPE_LATENCY_BENCH := $(shell python3 -c 'import json; files = json.load(open("$(DESIGN_JSON)"))["bench"]["files"]; \
  k = files.index("tb/vsu_scoreboard.sv") + 1; print(" ".join(files[:k] + ["$(PIPE_LATENCY_PROBES)"] + files[k:]))')
PIPE_LATENCY_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

.PHONY: unit-pipe-latency
units: unit-pipe-latency

# Compiled at -O0, because the unit's evaluation is one very large C++ function that takes about
# ten minutes to optimize. All runs together still simulate in well under a minute.
$(PIPE_LATENCY_DIR)/obj/vsu_tb: $(PIPE_LATENCY_MODELS) $(RTL_FILES) $(PIPE_LATENCY_BENCH)
	mkdir -p $(PIPE_LATENCY_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 -MAKEFLAGS 'OPT_FAST=-O0' \
	  --x-initial unique --x-assign unique -Itb -Irtl --top-module vsu_tb -Mdir $(PIPE_LATENCY_DIR)/obj -o vsu_tb \
	  $(PIPE_LATENCY_MODELS) $(RTL_FILES) $(PIPE_LATENCY_BENCH) \
	  > $(PIPE_LATENCY_DIR)/build.log 2>&1 || { tail -n 30 $(PIPE_LATENCY_DIR)/build.log; exit 1; }

# every run of the bench, each passing only with BENCH PASS and at least one write timed
unit-pipe-latency: $(PIPE_LATENCY_DIR)/obj/vsu_tb
	@rm -f $(PIPE_LATENCY_DIR)/*.run.log $(PIPE_LATENCY_DIR)/verdicts.txt
	@{ grep -F -e '$(PIPE_LATENCY_ONLY)' $(PIPE_LATENCY_RUNS) || true; } | xargs -P $(PIPE_LATENCY_JOBS) -I{} sh -c '\
	  name=$$(echo "{}" | tr -d "+" | tr " " ","); log=$(PIPE_LATENCY_DIR)/$$name.run.log; \
	  $(PIPE_LATENCY_DIR)/obj/vsu_tb +verilator+seed+1 {} +period_ns=$(PIPE_LATENCY_PERIOD) > $$log 2>&1; \
	  status=$$?; timed=$$(sed -n "s/^timed \([0-9]*\) write buffer writes.*/\1/p" $$log); \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && [ "$${timed:-0}" -gt 0 ]; then \
	    echo "pass $$name: $$timed writes timed"; \
	  else \
	    echo "fail $$name: exit $$status, writes timed $${timed:-not printed}, $$(grep -m 1 -E "ERROR|Assertion failed" $$log || tail -n 1 $$log)"; \
	  fi' | tee $(PIPE_LATENCY_DIR)/verdicts.txt
	@runs=$$(grep -c . $(PIPE_LATENCY_DIR)/verdicts.txt); \
	failed=$$(grep -c '^fail' $(PIPE_LATENCY_DIR)/verdicts.txt); \
	expected=$$(grep -c -F -e '$(PIPE_LATENCY_ONLY)' $(PIPE_LATENCY_RUNS)); \
	if [ $$expected -eq 0 ]; then \
	  echo "FAIL pipe_latency: no run of $(PIPE_LATENCY_RUNS) holds '$(PIPE_LATENCY_ONLY)'"; exit 1; \
	elif [ $$failed -eq 0 ] && [ $$runs -eq $$expected ]; then \
	  echo "PASS pipe_latency: $$runs runs, every write buffer write 10 cycles after its group issued"; \
	else \
	  echo "FAIL pipe_latency: $$failed of $$expected runs failed, $$runs gave a verdict"; exit 1; \
	fi
