# SHELL: SRAM CONTROLLER, CLOCKS, TOP LEVEL, PIN FILE AND PLACE AND ROUTE
SHELL_BUILD      := $(BUILD)/shell
SHELL_SEED       := 1
# Committed seeds. B moved to seed 4 when its seed 1 missed the core clock by 1.4 MHz at version 1.1.0.
SHELL_SEED_A     := 1
SHELL_SEED_B     := 4
SHELL_LPF        := constraints/pallet_dedup.lpf
PNR_THREADS      ?= 2
# router1, because router2 kept oscillating around the table RAM rows and never finished
SHELL_PNR        := nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf $(SHELL_LPF) --threads $(PNR_THREADS) \
                    --router router1
# Regions before placement, and the held cells that the annealer pushed out put back before routing
SHELL_SCRIPTS    := flow/regions.py flow/region_repair.py
SHELL_HOOKS      := --pre-place flow/regions.py --pre-route flow/region_repair.py
SHELL_SRAM_RTL   := rtl/common/pd_pkg.sv rtl/common/pd_sync.sv rtl/common/pd_reset_sync.sv rtl/common/pd_reset_stage.sv \
                    rtl/common/pd_async_fifo.sv rtl/common/pd_oddr.sv rtl/shell/pd_sram_io.sv \
                    rtl/shell/pd_sram_reader.sv rtl/shell/pd_sram.sv
SHELL_SRAM_TB    := tb/unit/sram_model.sv tb/unit/sram_tb.sv
SHELL_CLOCKS_RTL := rtl/common/pd_pkg.sv rtl/common/pd_sync.sv rtl/common/pd_reset_sync.sv \
                    rtl/shell/pd_clock_monitor.sv rtl/shell/pd_clocks.sv rtl/shell/pd_mux8.sv rtl/shell/pd_regs.sv
SHELL_VERILATOR  := verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style

UNIT_TARGETS += unit-sram unit-clocks

.PHONY: unit-sram unit-clocks synth-A synth-B pack-A pack-B pnr-A pnr-B pins ooc-sram

# UNIT TESTBENCHES, in both simulators
unit-sram: $(SHELL_SRAM_RTL) $(SHELL_SRAM_TB)
	@mkdir -p $(SHELL_BUILD)
	iverilog -g2012 -s sram_tb -o $(SHELL_BUILD)/sram_tb.vvp $(SHELL_SRAM_RTL) $(SHELL_SRAM_TB)
	vvp -n $(SHELL_BUILD)/sram_tb.vvp | tee $(SHELL_BUILD)/sram_tb_icarus.log
	grep -q '^10 passed, 0 failed$$' $(SHELL_BUILD)/sram_tb_icarus.log
	! grep -q '^ERROR: ' $(SHELL_BUILD)/sram_tb_icarus.log
	$(SHELL_VERILATOR) --top-module sram_tb -Mdir $(SHELL_BUILD)/sram_tb -o sram_tb \
	  $(SHELL_SRAM_RTL) $(SHELL_SRAM_TB) > $(SHELL_BUILD)/sram_tb_build.log
	$(SHELL_BUILD)/sram_tb/sram_tb | tee $(SHELL_BUILD)/sram_tb_verilator.log
	grep -q '^10 passed, 0 failed$$' $(SHELL_BUILD)/sram_tb_verilator.log

unit-clocks: $(SHELL_CLOCKS_RTL) tb/unit/clocks_tb.sv
	@mkdir -p $(SHELL_BUILD)
	iverilog -g2012 -s clocks_tb -o $(SHELL_BUILD)/clocks_tb.vvp $(SHELL_CLOCKS_RTL) tb/unit/clocks_tb.sv
	vvp -n $(SHELL_BUILD)/clocks_tb.vvp | tee $(SHELL_BUILD)/clocks_tb_icarus.log
	grep -q '^8 passed, 0 failed$$' $(SHELL_BUILD)/clocks_tb_icarus.log
	! grep -q '^ERROR: ' $(SHELL_BUILD)/clocks_tb_icarus.log
	$(SHELL_VERILATOR) --top-module clocks_tb -Mdir $(SHELL_BUILD)/clocks_tb -o clocks_tb \
	  $(SHELL_CLOCKS_RTL) tb/unit/clocks_tb.sv > $(SHELL_BUILD)/clocks_tb_build.log
	$(SHELL_BUILD)/clocks_tb/clocks_tb | tee $(SHELL_BUILD)/clocks_tb_verilator.log
	grep -q '^8 passed, 0 failed$$' $(SHELL_BUILD)/clocks_tb_verilator.log

# SYNTHESIS
$(BUILD)/%/pallet_dedup.json: $(RTL_ALL) flow/synth.tcl
	@mkdir -p $(@D)
	VARIANT=$* OUT=$(BUILD)/$*/pallet_dedup yosys -q -l $(BUILD)/$*/synth.log -c flow/synth.tcl

synth-A synth-B: synth-%: $(BUILD)/%/pallet_dedup.json

# PACKING, with the I/O register check
pack-A pack-B: pack-%: $(BUILD)/%/pallet_dedup.json $(SHELL_LPF)
	$(SHELL_PNR) --json $< --pack-only --write $(BUILD)/$*/packed.json -l $(BUILD)/$*/pack.log
	$(PYTHON) flow/check_ioregs.py $(BUILD)/$*/packed.json

# PLACE AND ROUTE, outside CI
# The log is nextpnr's output with the hook scripts' lines in place, which -l leaves out.
pnr-A pnr-B: pnr-%: $(BUILD)/%/pallet_dedup.json $(SHELL_LPF) $(SHELL_SCRIPTS)
	$(SHELL_PNR) --json $< --seed $(SHELL_SEED_$*) $(SHELL_HOOKS) \
	  --report $(BUILD)/$*/report.json --textcfg $(BUILD)/$*/pallet_dedup.config \
	  --write $(BUILD)/$*/routed.json > $(BUILD)/$*/pnr.log 2>&1 || { tail -n 5 $(BUILD)/$*/pnr.log; exit 1; }
	ecppack --compress $(BUILD)/$*/pallet_dedup.config $(BUILD)/$*/pallet_dedup.bit
	$(PYTHON) scripts/placement_png.py $(BUILD)/$*/routed.json $(BUILD)/$*/placement.png

# PIN FILE
pins:
	$(PYTHON) scripts/check_pins.py --lpf $(SHELL_LPF) --top rtl/top/pallet_dedup_top.sv

# SRAM CONTROLLER OUT OF CONTEXT, 200 MHz sram and capture, 125 MHz core
ooc-sram: $(SHELL_SRAM_RTL) flow/ooc_sram.tcl flow/ooc_clocks.py
	@mkdir -p $(SHELL_BUILD)/ooc
	status=0; for v in A B; do \
	  VARIANT=$$v OUT=$(SHELL_BUILD)/ooc/pd_sram_$$v yosys -q -l $(SHELL_BUILD)/ooc/synth_$$v.log -c flow/ooc_sram.tcl || exit 1; \
	  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $(SHELL_BUILD)/ooc/pd_sram_$$v.json \
	    --pre-pack flow/ooc_clocks.py --seed $(SHELL_SEED) --report $(SHELL_BUILD)/ooc/report_$$v.json \
	    -l $(SHELL_BUILD)/ooc/pnr_$$v.log > /dev/null 2>&1 || status=1; \
	  grep -E 'Max frequency|Total LUT4s|DP16KD:' $(SHELL_BUILD)/ooc/pnr_$$v.log | tail -4; \
	done; exit $$status
