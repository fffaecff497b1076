# UNIT TESTBENCHES
# Each unit testbench runs in the four-state simulator (UNIT_SIM, from the
# tools' make include) with every RTL file and the kit models, once for each
# parameter set, and passes when its last line of output is BENCH PASS. A run
# is named TESTBENCH or TESTBENCH.SET.
UNIT = $(BUILD)/unit
UNIT_SOURCES = $(abspath $(wildcard rtl/*.sv) tb/models/fakeram7_256x256.sv tb/models/ICGx1_ASAP7_75t_R.sv)

UNIT_RUNS = \
  rda_lane_framer_tb.lane0:LANE=0 \
  rda_lane_framer_tb.lane1:LANE=1 \
  rda_elastic_buffer_tb \
  rda_link_tb \
  rda_dsp_tb \
  rda_port_bus_tb \
  rda_bank_tb.banks4:NUM_BANKS=4:BANK=0 \
  rda_bank_tb.banks2:NUM_BANKS=2:BANK=1 \
  rda_bank_tb.banks8:NUM_BANKS=8:BANK=7 \
  rda_fft_tb.banks4:NUM_BANKS=4:UNIT=0 \
  rda_fft_tb.banks2:NUM_BANKS=2:UNIT=1 \
  rda_fft_tb.banks8:NUM_BANKS=8:UNIT=1 \
  rda_axis_out_tb.banks4:NUM_BANKS=4 \
  rda_axis_out_tb.banks8:NUM_BANKS=8 \
  rda_frame_ctrl_tb.banks4:NUM_BANKS=4 \
  rda_frame_ctrl_tb.banks8:NUM_BANKS=8 \
  rda_regs_tb \
  rda_ahb_bridge_tb

unit_name = $(firstword $(subst :, ,$(1)))
unit_bench = $(firstword $(subst ., ,$(call unit_name,$(1))))
unit_params = $(foreach parameter,$(wordlist 2,9,$(subst :, ,$(1))),-G $(parameter))

UNIT_TARGETS = $(foreach run,$(UNIT_RUNS),unit-$(call unit_name,$(run)))

.PHONY: unit $(UNIT_TARGETS)
unit:
	@$(MAKE) --no-print-directory -j 6 $(UNIT_TARGETS) $(START_TARGETS)

define unit_rule
unit-$(call unit_name,$(1)):
	@mkdir -p $(UNIT)/$(call unit_name,$(1))
	@cd $(UNIT)/$(call unit_name,$(1)) && $(UNIT_SIM) $(call unit_params,$(1)) $(2) \
	  --top $(call unit_bench,$(1)) $(abspath tb/unit/$(call unit_bench,$(1)).sv) $(UNIT_SOURCES) \
	  > run.log 2>&1; status=$$$$?; \
	  last=$$$$(grep -v '^$$$$' run.log | tail -n 1); \
	  echo "$(call unit_name,$(1)): $$$$last"; \
	  test $$$$status -eq 0 && case "$$$$last" in "BENCH PASS"*) ;; *) exit 1;; esac
endef
$(foreach run,$(UNIT_RUNS),$(eval $(call unit_rule,$(run))))

# RANDOM START
# Each run starts with every register and memory of its testbench's listed
# modules drawn from the seed (UNIT_RANDOM_START, from the tools' make
# include) and asserts one reset alone. A run is named TESTBENCH.RESET.SEED.
# They run with make unit, and on their own with make unit-start.
START_SEEDS = 1 2 3 4 5 6 7 8

START_SETS = \
  rda_bridge_start_tb.hresetn:RESET=0 \
  rda_bridge_start_tb.core:RESET=1 \
  rda_link_start_tb.lane_a:RESET=0 \
  rda_link_start_tb.lane_b:RESET=1 \
  rda_link_start_tb.core:RESET=2 \
  kaslo_rda_start_tb.core

START_MODULES_rda_bridge_start_tb = rda_ahb_bridge rda_reset_sync
START_MODULES_rda_link_start_tb = rda_lane_framer rda_elastic_buffer rda_deskew rda_unpack rda_reset_sync
START_MODULES_kaslo_rda_start_tb = kaslo_rda

start_run = $(call unit_name,$(1)).$(2)$(foreach parameter,$(wordlist 2,9,$(subst :, ,$(1))),:$(parameter)):SEED=$(2)
start_seed = $(patsubst SEED=%,%,$(filter SEED=%,$(subst :, ,$(1))))
start_options = $(call UNIT_RANDOM_START,$(call start_seed,$(1)),$(START_MODULES_$(call unit_bench,$(1))))

START_RUNS = $(foreach set,$(START_SETS),$(foreach seed,$(START_SEEDS),$(call start_run,$(set),$(seed))))
START_TARGETS = $(foreach run,$(START_RUNS),unit-$(call unit_name,$(run)))

.PHONY: unit-start $(START_TARGETS)
unit-start:
	@$(MAKE) --no-print-directory -k -j 4 $(START_TARGETS)

$(foreach run,$(START_RUNS),$(eval $(call unit_rule,$(run),$(call start_options,$(run)))))

# REFERENCE MODEL
# The model's self-tests, and the generated test cases against a fresh run of
# their generator.
.PHONY: model-test
model-test:
	python3 -m pytest -q model/test_rda_model.py
	python3 model/gen_cases.py --check
