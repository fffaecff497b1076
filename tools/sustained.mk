# SUSTAINED RUN ON THE FINAL NETLISTS
# The top testbench's workload run on the top's netlist with the routed
# partition under it, in the four-state simulator, with the cell library and
# netlists of the scan runs. The partition testbench has no sustained run.
SUSTAINED_SIM = poppy sim -nospecify --threads 4 --build-threads 4
SUSTAINED_DESIGN = designs/kaslo_rda.json
SUSTAINED_DIR ?= $(BUILD)/kaslo_rda/sustained
SUSTAINED_NETLISTS = $(SCAN_NETLISTS_kaslo_rda)
SUSTAINED_TEST = +test=workload
SUSTAINED_FIGURES = fft_cycles overflows

# Bench files, case folder and core period as the sign-off takes them
design_field = $(shell python3 -c 'import functools, json, sys; \
  value = functools.reduce(lambda node, key: node[int(key) if key.isdigit() else key], sys.argv[2:], \
  json.load(open(sys.argv[1]))); print(" ".join(map(str, value)) if isinstance(value, list) else value)' \
  $(SUSTAINED_DESIGN) $(1))
SUSTAINED_BENCH := $(call design_field,bench files)
SUSTAINED_TOP := $(call design_field,bench top)
SUSTAINED_CASES ?= $(firstword $(call design_field,bench data))
SUSTAINED_PERIOD := $(call design_field,clocks 0 period_ns)

# The testbench reads its cases from tests/cases/kaslo_rda below the folder
# it runs in, so the run folder gets a link of that name to the case folder.
.PHONY: sustained-final

sustained-final: $(SUSTAINED_NETLISTS) $(SUSTAINED_BENCH) $(SCAN_LOCAL_MODELS) scripts/scan_chains.py
	@rm -rf $(SUSTAINED_DIR) && mkdir -p $(SUSTAINED_DIR)/tests/cases
	@test -d $(SUSTAINED_CASES)/workload || { echo "no case folder $(SUSTAINED_CASES)/workload"; exit 1; }
	@ln -s $(abspath $(SUSTAINED_CASES)) $(SUSTAINED_DIR)/tests/cases/kaslo_rda
	@sha256sum $(SUSTAINED_NETLISTS) $(if $(filter $(SCAN_TOP_WRITTEN),$(SCAN_TOP_NETLIST)),$(SCAN_TOP_DB)) \
	  | tee $(SUSTAINED_DIR)/netlists.txt
	$(SCAN_CHAINS) --top kaslo_rda --netlist $(SUSTAINED_NETLISTS) --cells $(SUSTAINED_DIR)/cells.v --cells-only
	@cd $(SUSTAINED_DIR) && { echo cells.v; for file in $(abspath $(SCAN_LOCAL_MODELS) $(SUSTAINED_NETLISTS) \
	  $(SUSTAINED_BENCH)); do echo $$file; done; } > files.f \
	  && start=$$(date +%s) \
	  && $(SUSTAINED_SIM) -f files.f --top $(SUSTAINED_TOP) $(SUSTAINED_TEST) +period_ns=$(SUSTAINED_PERIOD) \
	  > sim.log 2>&1; status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  last=$$(grep -v '^ *$$' sim.log | grep -v '^FATAL\|^ *Time:' | tail -n 1); \
	  faults=$$(grep -c '^FAIL\|BENCH FAIL\|readmem' sim.log); \
	  figures=""; missing=""; \
	  for name in $(SUSTAINED_FIGURES); do \
	    line=$$(grep -E "^FIGURE $$name -?[0-9]+$$" sim.log | tail -n 1); \
	    if [ -n "$$line" ]; then figures="$$figures, $$line"; else missing="$$missing $$name"; fi; \
	  done; \
	  echo "sustained-final: $$last$$figures in $$seconds s, exit $$status, $$faults failure lines" | tee result.txt; \
	  test -z "$$missing" || echo "sustained-final: no FIGURE line for$$missing" | tee -a result.txt; \
	  test $$status -eq 0 && test "$$last" = "BENCH PASS" && test $$faults -eq 0 && test -z "$$missing"
