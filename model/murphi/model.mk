# Murphi models of the frame sequencing and of the bank pipeline

MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_BUILD ?= $(or $(BUILD),build)/murphi
MURPHI_THREADS ?= 2
MURPHI_CC ?= cc
MURPHI_CFLAGS ?= -O2 -mcx16
export MURPHI_THREADS MURPHI_CC MURPHI_CFLAGS

MURPHI_CHECK := sh $(MURPHI_DIR)/check.sh

.PHONY: model model-tool

model-tool:
	@command -v rumur >/dev/null 2>&1 || { \
	  echo "model: rumur is not installed (Debian package rumur)" >&2; exit 1; }

# each mutant must fail with its own message, so that the checks are seen to bite
model: model-tool
	$(MURPHI_CHECK) $(MURPHI_DIR)/frame.m $(MURPHI_BUILD) 0
	$(MURPHI_CHECK) $(MURPHI_DIR)/frame.m $(MURPHI_BUILD) 1 'invariant "bank and access port kept apart" failed'
	$(MURPHI_CHECK) $(MURPHI_DIR)/frame.m $(MURPHI_BUILD) 2 'invariant "bank and access port kept apart" failed'
	$(MURPHI_CHECK) $(MURPHI_DIR)/bank.m $(MURPHI_BUILD) 1 'SRAM port used twice in one cycle'
	$(MURPHI_CHECK) $(MURPHI_DIR)/bank.m $(MURPHI_BUILD) 2 'write misses a granted partial or repeats one'
	$(MURPHI_CHECK) $(MURPHI_DIR)/bank.m $(MURPHI_BUILD) 0
