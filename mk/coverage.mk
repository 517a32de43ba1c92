# LINE COVERAGE
# Outside CI. The data of both variants is merged before the RTL's lines are counted.
COV_BUILD := $(BUILD)/coverage
COV_RUNS  := $(COV_BUILD)/runs
COV_MIN   := 90
COV_JOBS  ?= 4
COV_CASES ?= $(TB_CASES)

# The fallback image's top is not under tb_top. The package, the RGMII transmitter and the
# global buffer hold no procedural code in simulation, and the device cell declarations exist
# only in synthesis, so Verilator gives them no points.
COV_RTL       := $(filter-out rtl/top/pd_fallback_top.sv,$(RTL_ALL))
COV_NO_POINTS := rtl/common/pd_pkg.sv rtl/shell/pd_rgmii_tx.sv rtl/common/pd_global_buffer.sv rtl/common/pd_cells.sv

RELEASE_TARGETS += coverage

.PHONY: coverage
.PRECIOUS: $(COV_BUILD)/verilator-%/obj/Vtb_top

$(COV_BUILD)/verilator-%/obj/Vtb_top: $(TB_PKG) $(TB_RTL) $(TB_MODELS)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-ZERODLY --timescale 1ns/1ps -j $(COV_JOBS) \
	  --coverage-line -Itb/models -GVARIANT='"$*"' --top-module tb_top -Mdir $(@D) $(TB_FILES) > $(@D)/build.log 2>&1 \
	  || { tail -n 40 $(@D)/build.log; exit 1; }

# tb/run_cases.py starts every case from the repository root, where each would write the same
# coverage.dat, so the runner gets a wrapper that names a file beside the case's trace.
$(COV_BUILD)/verilator-%/Vtb_top: $(COV_BUILD)/verilator-%/obj/Vtb_top scripts/coverage_sim.sh
	cp scripts/coverage_sim.sh $@

# A failing case fails the target, but the figure is still reported from the data there is.
coverage: $(COV_BUILD)/verilator-A/Vtb_top $(COV_BUILD)/verilator-B/Vtb_top
	rm -rf $(COV_RUNS) $(COV_BUILD)/merged.dat
	@status=0; \
	for variant in A B; do \
	  $(PYTHON) tb/run_cases.py --build $(COV_BUILD) --sim verilator --variant $$variant \
	    --jobs $(COV_JOBS) $(COV_CASES) || status=1; \
	done; \
	verilator_coverage --write $(COV_BUILD)/merged.dat $(COV_RUNS)/verilator-*/*.dat || status=1; \
	$(PYTHON) scripts/line_coverage.py $(COV_BUILD)/merged.dat --min $(COV_MIN) \
	  --cases $(COV_CASES) --runs $(COV_RUNS) --rtl $(COV_RTL) --no-points $(COV_NO_POINTS) \
	  --missed $(COV_BUILD)/missed.txt > $(COV_BUILD)/report.txt || status=1; \
	cat $(COV_BUILD)/report.txt; \
	exit $$status
