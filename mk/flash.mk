# FALLBACK IMAGE, SHELL CHECK AND FLASH IMAGE
FALLBACK_DIR   := $(BUILD)/fallback
FLASH_DIR      := $(BUILD)/flash
FLASH_MBIT     := 128
FLASH_SLOT     := 0x400000
FLASH_FALLBACK := 0x400000
FLASH_SECOND   := 0x800000
FLASH_FIRST    ?= A
FLASH_LAST     := $(filter-out $(FLASH_FIRST),A B)
SHELL_IMAGES   := fallback=$(FALLBACK_DIR)/routed.json A=$(BUILD)/A/routed.json B=$(BUILD)/B/routed.json

.PHONY: flash flash-image synth-fallback pnr-fallback shell-check shell-check-planted unit-fallback

# UNIT TESTBENCH, in both simulators
FALLBACK_TB := $(RTL_COMMON) $(RTL_SHELL) rtl/top/pd_fallback_top.sv tb/unit/host_bridge_model.sv \
               tb/unit/host_mdio_phy.sv tb/models/pd_tb_flash.sv tb/unit/fallback_tb.sv

UNIT_TARGETS += unit-fallback

unit-fallback: $(FALLBACK_TB)
	@mkdir -p $(FALLBACK_DIR)
	iverilog -g2012 -Itb/models -s fallback_tb -o $(FALLBACK_DIR)/fallback_tb.vvp $(FALLBACK_TB) 2> $(FALLBACK_DIR)/fallback_tb_build.log
	vvp -n $(FALLBACK_DIR)/fallback_tb.vvp > $(FALLBACK_DIR)/fallback_tb_icarus.log
	@grep -E '^fallback_tb' $(FALLBACK_DIR)/fallback_tb_icarus.log
	@grep -q '^1 passed, 0 failed' $(FALLBACK_DIR)/fallback_tb_icarus.log
	@! grep -q '^ERROR: ' $(FALLBACK_DIR)/fallback_tb_icarus.log
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Itb/models --top-module fallback_tb \
	  --Mdir $(FALLBACK_DIR)/fallback_tb -o fallback_tb $(FALLBACK_TB) > $(FALLBACK_DIR)/fallback_tb_build.log 2>&1
	$(FALLBACK_DIR)/fallback_tb/fallback_tb > $(FALLBACK_DIR)/fallback_tb_verilator.log
	@grep -E '^fallback_tb' $(FALLBACK_DIR)/fallback_tb_verilator.log
	@grep -q '^1 passed, 0 failed' $(FALLBACK_DIR)/fallback_tb_verilator.log

# SYNTHESIS, as flow/synth.tcl but without a table to floorplan
$(FALLBACK_DIR)/pallet_dedup.json: $(RTL_ALL)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v; \
	  read_slang -D SYNTHESIS --top pd_fallback_top -v $$(yosys-config --datdir)/ecp5/cells_bb.v $(RTL_ALL); \
	  hierarchy -top pd_fallback_top; \
	  synth_ecp5 -nowidelut -top pd_fallback_top; \
	  tee -q -o $(@D)/pallet_dedup.stat stat; \
	  write_json $@"

synth-fallback: $(FALLBACK_DIR)/pallet_dedup.json

# PLACE AND ROUTE, with the options of pnr-A and pnr-B
pnr-fallback: $(FALLBACK_DIR)/pallet_dedup.json $(SHELL_LPF) $(SHELL_SCRIPTS)
	$(SHELL_PNR) --json $< --seed $(SHELL_SEED) $(SHELL_HOOKS) \
	  --report $(FALLBACK_DIR)/report.json --textcfg $(FALLBACK_DIR)/pallet_dedup.config \
	  --write $(FALLBACK_DIR)/routed.json > $(FALLBACK_DIR)/pnr.log 2>&1 || { tail -n 5 $(FALLBACK_DIR)/pnr.log; exit 1; }
	ecppack --compress $(FALLBACK_DIR)/pallet_dedup.config $(FALLBACK_DIR)/pallet_dedup.bit

# SHELL CHECK on the routed images
shell-check:
	$(PYTHON) scripts/check_shell.py $(SHELL_IMAGES)

# The check has to reject a copy of the fallback with one pin moved, and one with a host flop
# held in the clocks region.
shell-check-planted:
	$(PYTHON) scripts/move_pin.py $(FALLBACK_DIR)/routed.json $(FALLBACK_DIR)/moved_pin.json
	! $(PYTHON) scripts/check_shell.py fallback=$(FALLBACK_DIR)/routed.json \
	  moved=$(FALLBACK_DIR)/moved_pin.json > $(FALLBACK_DIR)/moved_pin.log
	grep -q '^check_shell:   usb_rd_n: LOC is' $(FALLBACK_DIR)/moved_pin.log
	$(PYTHON) scripts/move_cell.py $(FALLBACK_DIR)/routed.json $(FALLBACK_DIR)/moved_cell.json
	! $(PYTHON) scripts/check_shell.py fallback=$(FALLBACK_DIR)/routed.json \
	  moved=$(FALLBACK_DIR)/moved_cell.json > $(FALLBACK_DIR)/moved_cell.log
	grep -q ': region host in fallback and clocks in moved$$' $(FALLBACK_DIR)/moved_cell.log
	@echo "shell-check-planted: the moved pin and the moved cell were caught"

# FLASH IMAGE
# The first variant boots from address 0. The jump command in the last page sends the device
# to the fallback when an image does not load, and ecpmulti chains the boot addresses first
# variant, fallback, second variant and back for each reconfiguration.
flash: pnr-fallback pnr-A pnr-B
	$(MAKE) --no-print-directory flash-image

flash-image: shell-check-planted shell-check
	@mkdir -p $(FLASH_DIR)
	ecpmulti --flashsize $(FLASH_MBIT) --input $(BUILD)/$(FLASH_FIRST)/pallet_dedup.bit \
	  --golden $(FALLBACK_DIR)/pallet_dedup.bit --goldenaddr $(FLASH_FALLBACK) \
	  --input $(BUILD)/$(FLASH_LAST)/pallet_dedup.bit --address $(FLASH_SECOND) \
	  $(FLASH_DIR)/pallet_dedup_flash.bin > $(FLASH_DIR)/ecpmulti.log
	$(PYTHON) scripts/check_flash.py $(FLASH_DIR)/pallet_dedup_flash.bin --flash-mbit $(FLASH_MBIT) \
	  --slot-bytes $(FLASH_SLOT) --slot $(FLASH_FIRST)=0 --slot fallback=$(FLASH_FALLBACK) \
	  --slot $(FLASH_LAST)=$(FLASH_SECOND) --fallback fallback
