# pallet-dedup build and test entry points

PYTHON   ?= /usr/bin/python3
BUILD    ?= build
VARIANTS := A B

RTL_COMMON := rtl/common/pd_pkg.sv $(filter-out rtl/common/pd_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_SHELL  := $(sort $(wildcard rtl/shell/*.sv))
RTL_CORE   := $(sort $(wildcard rtl/core/*.sv))
RTL_TOP    := $(sort $(wildcard rtl/top/*.sv))
RTL_ALL    := $(RTL_COMMON) $(RTL_SHELL) $(RTL_CORE) $(RTL_TOP)

export PYTHON BUILD

.PHONY: all test lint unit
all: test

include $(sort $(wildcard mk/*.mk))

# LINT
lint: $(addprefix lint-,$(VARIANTS))

lint-%:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-MULTITOP --timing \
	  -GVARIANT='"$*"' --top-module pallet_dedup_top $(RTL_ALL) 2>&1 | tee $(BUILD)/lint-$*.log
	@! grep -q '%Error' $(BUILD)/lint-$*.log

# UNIT TESTBENCHES
unit: $(UNIT_TARGETS)

# CI ENTRY POINT
test: lint unit model-test pdctl-test tb-ci synth-A synth-B pack-A pack-B pins mutants
