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

# Wall-clock limits of the sram_tb runs in seconds, about three times their time on a loaded
# machine. The bench's own limit of 3 ms simulated time cannot end a stall in zero time.
SRAM_TB_WALL_ICARUS    ?= 1200
SRAM_TB_WALL_VERILATOR ?= 120

UNIT_TARGETS += unit-sram unit-clocks

.PHONY: unit-sram unit-clocks synth-A synth-B pack-A pack-B pnr-A pnr-B pins ooc-sram

# UNIT TESTBENCHES, in both simulators
unit-sram: $(SHELL_SRAM_RTL) $(SHELL_SRAM_TB)
	@mkdir -p $(SHELL_BUILD)
	iverilog -g2012 -s sram_tb -o $(SHELL_BUILD)/sram_tb.vvp $(SHELL_SRAM_RTL) $(SHELL_SRAM_TB)
	{ timeout $(SRAM_TB_WALL_ICARUS) vvp -n $(SHELL_BUILD)/sram_tb.vvp || echo "ERROR: vvp ended with status $$?"; } \
	  | tee $(SHELL_BUILD)/sram_tb_icarus.log
	grep -q '^10 passed, 0 failed$$' $(SHELL_BUILD)/sram_tb_icarus.log
	! grep -q '^ERROR: ' $(SHELL_BUILD)/sram_tb_icarus.log
	$(SHELL_VERILATOR) --top-module sram_tb -Mdir $(SHELL_BUILD)/sram_tb -o sram_tb \
	  $(SHELL_SRAM_RTL) $(SHELL_SRAM_TB) > $(SHELL_BUILD)/sram_tb_build.log
	{ timeout $(SRAM_TB_WALL_VERILATOR) $(SHELL_BUILD)/sram_tb/sram_tb || echo "ERROR: sram_tb ended with status $$?"; } \
	  | tee $(SHELL_BUILD)/sram_tb_verilator.log
	grep -q '^10 passed, 0 failed$$' $(SHELL_BUILD)/sram_tb_verilator.log
	! grep -q '^ERROR: ' $(SHELL_BUILD)/sram_tb_verilator.log

# PLANTED BUGS FOR SRAM_TB, outside CI
# Each run plants one bug in a copy of the reader and passes only when sram_tb, in Verilator,
# prints every message listed for it. Each sed edit must change the copy.
SRAM_PLANTED_DIR := $(SHELL_BUILD)/planted
SRAM_PLANTED     := burst17 burst15 short_bursts room_ignored tx_starved early_read data_ignored \
                    early_free late_free second_last_read double_free flush_as_read stalled

SRAM_PLANT_burst17          := s/? BURST_W'(BURST_WORDS) : BURST_W'(left + 1'b1)/? BURST_W'(BURST_WORDS + 1) : BURST_W'(left + 1'b1)/
SRAM_EXPECT_burst17         := 'burst of 17 reads'
SRAM_PLANT_burst15          := s/? BURST_W'(BURST_WORDS) : BURST_W'(words)/? BURST_W'(BURST_WORDS - 1) : BURST_W'(words)/
SRAM_EXPECT_burst15         := 'burst of 15 reads with [0-9]* words of the frame left'
SRAM_PLANT_short_bursts     := s/? BURST_W'(BURST_WORDS) : BURST_W'(left + 1'b1)/? BURST_W'(BURST_WORDS - 1) : BURST_W'(left + 1'b1)/
SRAM_EXPECT_short_bursts    := 'bursts of 16 reads for five frames of 1,200 words'
SRAM_PLANT_room_ignored     := s/room_ready   <= {1'b0, fw_space} >= room_needed/room_ready   <= {1'b0, fw_space} + 11'd64 >= room_needed/
SRAM_EXPECT_room_ignored    := 'reads with room for [0-9]* beside the words read'
SRAM_PLANT_tx_starved       := s/!read_done \&\& armed\[2\] \&\& room_ready;/!read_done \&\& armed[2] \&\& room_ready \&\& fw_space == 10'd512;/
SRAM_EXPECT_tx_starved      := 'frame FIFO empty inside a frame at the tx rate'
SRAM_PLANT_early_read       := s/data_ready   <= distance >= 16'(words)/data_ready   <= distance + 16'd16 >= 16'(words)/
SRAM_EXPECT_early_read      := 'before its last word was written'
SRAM_PLANT_data_ignored     := s/data_ready   <= distance >= 16'(words) \&\& !distance\[15\];/data_ready   <= 1'b1;/
SRAM_EXPECT_data_ignored    := 'frame of 1,200 words read before its words were written'
SRAM_PLANT_early_free       := s/if ((flush || read_done) \&\& !free_valid)/if ((flush || read_done || left == WORDS_W'(3)) \&\& !free_valid)/; \
                               s/free_flushed <= !read_done;/free_flushed <= flush;/
SRAM_EXPECT_early_free      := 'freed before its last read'
SRAM_PLANT_late_free        := s/if ((flush || read_done) \&\& !free_valid)/if ((flush || read_done \&\& pending == 0) \&\& !free_valid)/
SRAM_EXPECT_late_free       := 'freed [0-9]* cycles after its last read'
SRAM_PLANT_second_last_read := s/last_word  <= left == WORDS_W'(1);/last_word  <= left == WORDS_W'(1) || last_word;/; \
                               s/read_done <= 1'b1;/read_done <= 1'b0;/
SRAM_EXPECT_second_last_read := 'second last read of record'
SRAM_PLANT_double_free      := /free_flushed <= !read_done;/,/state/s/state        <= IDLE;/state        <= READ;/
SRAM_EXPECT_double_free     := 'freed [0-9]* cycles after its last read'
SRAM_PLANT_flush_as_read    := s/free_flushed <= !read_done;/free_flushed <= 1'b0;/
SRAM_EXPECT_flush_as_read   := 'frame of 1,200 words met between bursts'
SRAM_PLANT_stalled          := s/room_ready   <= {1'b0, fw_space} >= room_needed;/room_ready   <= 1'b0;/
SRAM_EXPECT_stalled         := 'run limit of 3 ms reached'

$(SRAM_PLANTED_DIR)/%.log: $(SHELL_SRAM_RTL) $(SHELL_SRAM_TB)
	@mkdir -p $(SRAM_PLANTED_DIR)/$*
	sed -e "$(SRAM_PLANT_$*)" rtl/shell/pd_sram_reader.sv > $(SRAM_PLANTED_DIR)/$*/pd_sram_reader.sv
	! cmp -s rtl/shell/pd_sram_reader.sv $(SRAM_PLANTED_DIR)/$*/pd_sram_reader.sv
	verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --top-module sram_tb \
	  -Mdir $(SRAM_PLANTED_DIR)/$*/obj -o sram_tb \
	  $(subst rtl/shell/pd_sram_reader.sv,$(SRAM_PLANTED_DIR)/$*/pd_sram_reader.sv,$(SHELL_SRAM_RTL)) \
	  $(SHELL_SRAM_TB) > $(SRAM_PLANTED_DIR)/$*/build.log
	timeout $(SRAM_TB_WALL_VERILATOR) $(SRAM_PLANTED_DIR)/$*/obj/sram_tb +error_limit=100000 \
	  > $(SRAM_PLANTED_DIR)/$*/run.log 2>&1 || true
	status=0; for message in $(SRAM_EXPECT_$*); do \
	  if grep -q "^ERROR: .*$$message" $(SRAM_PLANTED_DIR)/$*/run.log; then echo "$*: caught, $$message"; \
	  else echo "$*: MISSED, $$message"; status=1; fi; \
	done; \
	grep -q '^10 passed, 0 failed$$' $(SRAM_PLANTED_DIR)/$*/run.log && { echo "$*: passed"; status=1; }; \
	exit $$status
	touch $@

.PHONY: unit-sram-planted
unit-sram-planted: $(foreach plant,$(SRAM_PLANTED),$(SRAM_PLANTED_DIR)/$(plant).log)
	@echo "unit-sram-planted: every planted bug was caught"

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
