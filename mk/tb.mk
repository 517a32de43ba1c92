# TOP-LEVEL TESTBENCH
TB_BUILD   := $(BUILD)/tb
TB_PKG     := tb/models/pd_tb_pkg.sv
TB_MODELS  := tb/models/pd_tb_rgmii_phy.sv tb/models/pd_tb_sram.sv tb/models/pd_tb_bridge.sv \
              tb/models/pd_tb_depth_monitor.sv tb/tb_top.sv
TB_PINS    := tb/models/pd_tb_fifo_pins.svh
TB_RTL     ?= $(RTL_ALL)
TB_CASES   ?= $(sort $(wildcard tests/cases/*.case))
TB_CI_LIST := tb/ci_cases.txt
TB_RUN      = $(PYTHON) tb/run_cases.py --build $(TB_BUILD)
TB_JOBS    ?= 0

# The package carries the time scale, so it goes first and the RTL files inherit it in Icarus.
TB_FILES    = $(TB_PKG) $(TB_RTL) $(TB_MODELS)

.PHONY: tb-verilator-A tb-verilator-B tb-icarus-A tb-icarus-B tb-ci tb-fourstate tb-netlist-smoke tb-netlist-smoke-A tb-netlist-smoke-B

$(TB_BUILD)/verilator-%/Vtb_top: $(TB_PKG) $(TB_RTL) $(TB_MODELS) $(TB_PINS)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-ZERODLY --timescale 1ns/1ps -Itb/models -j $(TB_JOBS) \
	  -GVARIANT='"$*"' --top-module tb_top -Mdir $(@D) $(TB_FILES) > $(@D)/build.log 2>&1 \
	  || { tail -n 40 $(@D)/build.log; exit 1; }

$(TB_BUILD)/icarus-%/tb.vvp: $(TB_PKG) $(TB_RTL) $(TB_MODELS) $(TB_PINS)
	@mkdir -p $(@D)
	iverilog -g2012 -Itb/models -s tb_top -Ptb_top.VARIANT='"$*"' -o $@ $(TB_FILES)

# full case list
tb-verilator-A tb-verilator-B: tb-verilator-%: $(TB_BUILD)/verilator-%/Vtb_top
	$(TB_RUN) --sim verilator --variant $* $(TB_CASES)

# Icarus is far slower, so it runs the short list unless told otherwise
tb-icarus-A tb-icarus-B: tb-icarus-%: $(TB_BUILD)/icarus-%/tb.vvp
	$(TB_RUN) --sim icarus --variant $* --list $(TB_CI_LIST)

# both variants run even when the first fails
tb-ci: $(TB_BUILD)/verilator-A/Vtb_top $(TB_BUILD)/verilator-B/Vtb_top
	$(TB_RUN) --sim verilator --variant A --list $(TB_CI_LIST); status=$$?; \
	$(TB_RUN) --sim verilator --variant B --list $(TB_CI_LIST) && exit $$status

# Four-state run: the testbench fails on any unknown or floating control output after reset.
TB_FOURSTATE_CASE ?= tests/cases/a_oversubscribed.case
TB_FOURSTATE_NS   ?= 400000

tb-fourstate: $(TB_BUILD)/icarus-A/tb.vvp
	$(TB_RUN) --sim icarus --variant A --stop-ns $(TB_FOURSTATE_NS) $(TB_FOURSTATE_CASE)

# NETLIST SMOKE TEST
# The core keeps its own module in the netlist, so that the record and register probes still
# find their ports under dut.u_core.
TB_NETLIST_CASE ?= tests/cases/a_oversubscribed.case

TB_NETLIST_CASE_B ?= tests/cases/b_oversubscribed.case
TB_VARIANT_HEX_A := 8'h41
TB_VARIANT_HEX_B := 8'h42

$(TB_BUILD)/netlist-A/top.v $(TB_BUILD)/netlist-B/top.v: $(TB_BUILD)/netlist-%/top.v: $(RTL_ALL)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v; \
	  read_slang -D SYNTHESIS -G VARIANT=$(TB_VARIANT_HEX_$*) --top pallet_dedup_top --best-effort-hierarchy \
	    -v $$(yosys-config --datdir)/ecp5/cells_bb.v $(RTL_ALL); \
	  hierarchy -top pallet_dedup_top; \
	  setattr -mod -set keep_hierarchy 1 pd_core*; \
	  synth_ecp5 -nowidelut -top pallet_dedup_top; \
	  write_verilog -noattr $@"

# Verilator, because the netlist runs far too slowly in Icarus for a whole case
$(TB_BUILD)/netlist-A/Vtb_top $(TB_BUILD)/netlist-B/Vtb_top: $(TB_BUILD)/netlist-%/Vtb_top: $(TB_BUILD)/netlist-%/top.v tb/ecp5_sim_cells.sv $(TB_PKG) $(TB_MODELS) $(TB_PINS)
	verilator --binary --timing -Wno-fatal -Wno-ZERODLY -Wno-lint -Wno-style --timescale 1ns/1ps -j 0 -DPD_NETLIST -Itb/models \
	  -GVARIANT='"$*"' --top-module tb_top -Mdir $(@D)/obj $(TB_PKG) rtl/common/pd_pkg.sv \
	  tb/ecp5_sim_cells.sv $< $(TB_MODELS) > $(@D)/build.log 2>&1 \
	  || { tail -n 40 $(@D)/build.log; exit 1; }
	cp $(@D)/obj/Vtb_top $@

tb-netlist-smoke: tb-netlist-smoke-A tb-netlist-smoke-B

tb-netlist-smoke-A: $(TB_BUILD)/netlist-A/Vtb_top
	$(TB_RUN) --sim netlist --variant A $(TB_NETLIST_CASE)

tb-netlist-smoke-B: $(TB_BUILD)/netlist-B/Vtb_top
	$(TB_RUN) --sim netlist --variant B $(TB_NETLIST_CASE_B)

# FULL-RATE RUNS
# Outside CI. Their cases hold megabytes of frames, so they are generated here rather than
# kept in tests/cases. make -j2 runs both variants at once.
TB_RATE_DIR := $(TB_BUILD)/rate
TB_RATE_RUN  = $(TB_RUN) --sim verilator --timeout 28800

# Kept after the run, so that a failing trace can be checked again. A case named
# scenario-seedN-variant is generated with seed N.
.PRECIOUS: $(TB_RATE_DIR)/%.case
$(TB_RATE_DIR)/%.case: model/pdmodel/gen.py
	@mkdir -p $(@D)
	PYTHONPATH=model $(PYTHON) -m pdmodel gen $(firstword $(subst -, ,$*)) \
	  --variant $(lastword $(subst -, ,$*)) \
	  $(patsubst seed%,--seed %,$(filter seed%,$(subst -, ,$*))) -o $@

.PHONY: tb-rate-max tb-rate-wstep tb-rate-chains tb-rate-untracked tb-rate-jumbo tb-rate-drain

tb-rate-max: tb-rate-max-A tb-rate-max-B
tb-rate-wstep: tb-rate-wstep-A tb-rate-wstep-B
tb-rate-chains: tb-rate-chains-A tb-rate-chains-B
tb-rate-untracked: tb-rate-untracked-A tb-rate-untracked-B
tb-rate-jumbo: tb-rate-jumbo-A tb-rate-jumbo-B
tb-rate-drain: tb-rate-drain-A tb-rate-drain-B
release: tb-rate-max tb-rate-wstep tb-rate-chains tb-rate-untracked tb-rate-jumbo tb-rate-drain

# spacing of each tap's records against its own line rate, and the model's table load
TB_RATE_SPACING = $(PYTHON) scripts/line_rate.py --variant $(lastword $(subst -, ,$(1))) \
  $(TB_RATE_DIR)/$(1).case $(TB_BUILD)/runs/verilator-$(lastword $(subst -, ,$(1)))/$(1).trace

tb-rate-max-%: $(TB_BUILD)/verilator-%/Vtb_top $(TB_RATE_DIR)/rate_max-%.case
	$(TB_RATE_RUN) --variant $* $(TB_RATE_DIR)/rate_max-$*.case
	$(call TB_RATE_SPACING,rate_max-$*)

tb-rate-wstep-%: $(TB_BUILD)/verilator-%/Vtb_top $(TB_RATE_DIR)/w_step_full-%.case
	$(TB_RATE_RUN) --variant $* $(TB_RATE_DIR)/w_step_full-$*.case
	$(call TB_RATE_SPACING,w_step_full-$*)

tb-rate-chains-%: $(TB_BUILD)/verilator-%/Vtb_top $(TB_RATE_DIR)/w_step_chains-%.case
	$(TB_RATE_RUN) --variant $* $(TB_RATE_DIR)/w_step_chains-$*.case
	$(call TB_RATE_SPACING,w_step_chains-$*)

# The untracked frames and copies passed are compared even when the checker or the spacing check
# fails, so that a difference is printed with its counts. TB_RATE_SEED picks the generator's seed.
TB_RATE_SEED ?= 1
TB_UNTRACKED  = rate_untracked$(if $(filter-out 1,$(TB_RATE_SEED)),-seed$(TB_RATE_SEED))-$(1)

tb-rate-untracked-%: $(TB_BUILD)/verilator-%/Vtb_top $(TB_RATE_DIR)/$(call TB_UNTRACKED,%).case
	$(TB_RATE_RUN) --variant $* $(TB_RATE_DIR)/$(call TB_UNTRACKED,$*).case; status=$$?; \
	$(call TB_RATE_SPACING,$(call TB_UNTRACKED,$*)) || status=1; \
	$(MODEL_PY) -m pdmodel untracked --variant $* --case $(TB_RATE_DIR)/$(call TB_UNTRACKED,$*).case \
	  --trace $(TB_BUILD)/runs/verilator-$*/$(call TB_UNTRACKED,$*).trace || status=1; \
	exit $$status

# FIFO depths, records and underruns from the depth monitor, against the specification's bounds
TB_RATE_DEPTHS = $(PYTHON) scripts/buffer_depths.py --variant $(lastword $(subst -, ,$(1))) \
  $(TB_BUILD)/runs/verilator-$(lastword $(subst -, ,$(1)))/$(1).depth \
  $(TB_BUILD)/runs/verilator-$(lastword $(subst -, ,$(1)))/$(1).trace

tb-rate-jumbo-%: $(TB_BUILD)/verilator-%/Vtb_top $(TB_RATE_DIR)/rate_jumbo-%.case
	$(TB_RATE_RUN) --variant $* $(TB_RATE_DIR)/rate_jumbo-$*.case; status=$$?; \
	$(call TB_RATE_SPACING,rate_jumbo-$*) || status=1; \
	$(call TB_RATE_DEPTHS,rate_jumbo-$*) || status=1; \
	exit $$status

# design review row J1: no frame dropped at SOF behind a jumbo survivor at the largest W and T
tb-rate-drain-%: $(TB_BUILD)/verilator-%/Vtb_top $(TB_RATE_DIR)/rate_drain-%.case
	$(TB_RATE_RUN) --variant $* $(TB_RATE_DIR)/rate_drain-$*.case; status=$$?; \
	$(call TB_RATE_SPACING,rate_drain-$*) || status=1; \
	$(call TB_RATE_DEPTHS,rate_drain-$*) --no-sof-drop || status=1; \
	exit $$status
