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
	grep -q '^11 passed, 0 failed$$' $(SHELL_BUILD)/sram_tb_icarus.log
	! grep -q '^ERROR: ' $(SHELL_BUILD)/sram_tb_icarus.log
	$(SHELL_VERILATOR) --top-module sram_tb -Mdir $(SHELL_BUILD)/sram_tb -o sram_tb \
	  $(SHELL_SRAM_RTL) $(SHELL_SRAM_TB) > $(SHELL_BUILD)/sram_tb_build.log
	{ timeout $(SRAM_TB_WALL_VERILATOR) $(SHELL_BUILD)/sram_tb/sram_tb || echo "ERROR: sram_tb ended with status $$?"; } \
	  | tee $(SHELL_BUILD)/sram_tb_verilator.log
	grep -q '^11 passed, 0 failed$$' $(SHELL_BUILD)/sram_tb_verilator.log
	! grep -q '^ERROR: ' $(SHELL_BUILD)/sram_tb_verilator.log

# PLANTED BUGS FOR SRAM_TB, outside CI
# Each run plants one bug in a copy of the reader, or of the file named by SRAM_FILE_<plant>, and
# passes only when sram_tb, in Verilator, prints every message listed for it. Each sed edit must
# change the copy. The bench's checks for unknown pin values cannot fire in Verilator, which has
# two states only. Verilator stops at the first $error of the RTL's own checks, before the bench
# has printed anything, so its error limit is raised as well.
SRAM_PLANTED_DIR := $(SHELL_BUILD)/planted
SRAM_PLANTED     := burst17 burst15 short_bursts room_ignored tx_starved early_read data_ignored \
                    early_free late_free second_last_read double_free flush_as_read stalled \
                    bus_fight ready_in_reset hold_never hold_stuck port_named \
                    read_as_flush flush_after_read eof_dropped lost_dropped one_burst halves_swapped \
                    parity_ignored long_as_flush queued_as_read address_late clock_early \
                    data_late data_hold parity_odd burst_continue ce_async

SRAM_PLANT_burst17          := s/? BURST_W'(BURST_WORDS) : BURST_W'(left + 1'b1)/? BURST_W'(BURST_WORDS + 1) : BURST_W'(left + 1'b1)/
SRAM_EXPECT_burst17         := 'burst of 17 reads'
SRAM_PLANT_burst15          := s/? BURST_W'(BURST_WORDS) : BURST_W'(words)/? BURST_W'(BURST_WORDS - 1) : BURST_W'(words)/
SRAM_EXPECT_burst15         := 'burst of 15 reads with [0-9]* words of the frame left'
SRAM_PLANT_short_bursts     := s/? BURST_W'(BURST_WORDS) : BURST_W'(left + 1'b1)/? BURST_W'(BURST_WORDS - 1) : BURST_W'(left + 1'b1)/
SRAM_EXPECT_short_bursts    := 'bursts of 16 reads for five frames of 1,200 words'
SRAM_PLANT_room_ignored     := s/room_ready   <= {1'b0, fw_space} >= room_needed/room_ready   <= {1'b0, fw_space} + 11'd64 >= room_needed/
SRAM_EXPECT_room_ignored    := 'reads with room for [0-9]* beside the words read' 'frame FIFO [0-9] overflow'
SRAM_PLANT_tx_starved       := s/!read_done \&\& armed\[2\] \&\& room_ready;/!read_done \&\& armed[2] \&\& room_ready \&\& fw_space == 10'd512;/
SRAM_EXPECT_tx_starved      := 'frame FIFO empty inside a frame at the tx rate'
SRAM_PLANT_early_read       := s/data_ready   <= distance >= 16'(words)/data_ready   <= distance + 16'd16 >= 16'(words)/
SRAM_EXPECT_early_read      := 'before its last word was written' \
                               'frame written over abandoned words was read before its own words'
SRAM_PLANT_data_ignored     := s/data_ready   <= distance >= 16'(words) \&\& !distance\[15\];/data_ready   <= 1'b1;/
SRAM_EXPECT_data_ignored    := 'frame of 1,200 words read before its words were written' \
                               'frame read before its words were written'
SRAM_PLANT_early_free       := s/if ((flush || read_done) \&\& !free_valid)/if ((flush || read_done || left == WORDS_W'(3)) \&\& !free_valid)/; \
                               s/free_flushed <= !read_done;/free_flushed <= flush;/
SRAM_EXPECT_early_free      := 'freed before its last read'
SRAM_PLANT_late_free        := s/if ((flush || read_done) \&\& !free_valid)/if ((flush || read_done \&\& pending == 0) \&\& !free_valid)/
SRAM_EXPECT_late_free       := 'freed [0-9]* cycles after its last read'
SRAM_PLANT_second_last_read := s/last_word  <= left == WORDS_W'(1);/last_word  <= left == WORDS_W'(1) || last_word;/; \
                               s/read_done <= 1'b1;/read_done <= 1'b0;/
SRAM_EXPECT_second_last_read := 'second last read of record'
SRAM_PLANT_double_free      := /free_flushed <= !read_done;/,/state/s/state        <= IDLE;/state        <= READ;/
SRAM_EXPECT_double_free     := 'freed [0-9]* cycles after its last read' 'free of unknown record' \
                               'traffic: record [0-9]* of tap [0-9] freed 0 times'
SRAM_PLANT_flush_as_read    := s/free_flushed <= !read_done;/free_flushed <= 1'b0;/
SRAM_EXPECT_flush_as_read   := 'frame of 1,200 words met between bursts' 'owed to a flush but not flushed' \
                               'frame read in part was not freed once as flushed'
SRAM_PLANT_stalled          := s/room_ready   <= {1'b0, fw_space} >= room_needed;/room_ready   <= 1'b0;/
SRAM_EXPECT_stalled         := 'run limit of 3 ms reached' 'traffic did not drain'

SRAM_FILE_bus_fight          := pd_sram_io.sv
SRAM_PLANT_bus_fight         := s/idle_neg <= !write_d2;/idle_neg <= 1'b0;/
SRAM_EXPECT_bus_fight        := 'SRAM [0-9] and the controller both drive the data bus'
SRAM_FILE_ready_in_reset     := pd_sram.sv
SRAM_PLANT_ready_in_reset    := s/to_fifo    <= 1'b0;/to_fifo    <= 1'b1;/
SRAM_EXPECT_ready_in_reset   := 'tap [0-9] ready in reset'
SRAM_PLANT_hold_never        := s/tx_hold <= request_core != acknowledge_core;/tx_hold <= tx_hold \&\& request_core != acknowledge_core;/
SRAM_EXPECT_hold_never       := 'transmit reset for 16 core cycles without tx_hold' 'transmit reset never raised tx_hold'
SRAM_PLANT_hold_stuck        := s/tx_hold <= request_core != acknowledge_core;/tx_hold <= 1'b1;/
SRAM_EXPECT_hold_stuck       := 'tx_hold did not fall after a transmit reset'
SRAM_FILE_port_named         := pd_sram.sv
SRAM_PLANT_port_named        := s/free_word  <= {free_pick, /free_word  <= {1'b0, /
SRAM_EXPECT_port_named       := 'free of record [0-9]* of tap [0-9] names port 0'
SRAM_PLANT_read_as_flush     := s/free_flushed <= !read_done;/free_flushed <= 1'b1;/
SRAM_EXPECT_read_as_flush    := 'flushed without a reset'
SRAM_PLANT_flush_after_read  := s/free_flushed <= !read_done;/free_flushed <= flush;/
SRAM_EXPECT_flush_after_read := 'flushed after its last read'
SRAM_FILE_eof_dropped        := pd_sram.sv
SRAM_PLANT_eof_dropped       := s/back.port == 1'(p) \&\& !flushing\[p\];/back.port == 1'(p) \&\& !flushing[p] \&\& !back.eof;/
SRAM_EXPECT_eof_dropped      := 'read but never sent, with no reset'
SRAM_PLANT_lost_dropped      := s/lost <= lost_core != lost_taken;/lost <= 1'b0;/
SRAM_EXPECT_lost_dropped     := 'counted 0 frames lost from the frame FIFO, expected [1-9]'
SRAM_PLANT_one_burst         := s/reading \&\& !(read_grant \&\& burst_last)/reading \&\& !(read_grant \&\& last_word)/
SRAM_EXPECT_one_burst        := 'never reached word 600 of record'
SRAM_FILE_halves_swapped     := pd_sram.sv
SRAM_PLANT_halves_swapped    := s/<= {read_word\[1\]\[31:0\], read_word\[0\]\[31:0\]};/<= {read_word[0][31:0], read_word[1][31:0]};/
SRAM_EXPECT_halves_swapped   := 'port [0-9] tap [0-9] record [0-9]* word 0: data'
SRAM_FILE_parity_ignored     := pd_sram.sv
SRAM_PLANT_parity_ignored    := s/parity_err <= back.valid \&\& (read_error != 0);/parity_err <= 1'b0;/
SRAM_EXPECT_parity_ignored   := '0 parity errors counted, 2 expected'
SRAM_PLANT_long_as_flush     := s/free_flushed <= !read_done;/free_flushed <= !read_done || words[10];/
SRAM_EXPECT_long_as_flush    := 'frame of 1,200 words not delivered and freed once'
SRAM_PLANT_queued_as_read    := s/free_flushed <= 1'b1;/free_flushed <= 1'b0;/
SRAM_EXPECT_queued_as_read   := 'queued record [0-9]* of tap [0-9] not flushed'
SRAM_FILE_address_late       := pd_sram_io.sv
SRAM_PLANT_address_late      := s/assign \#(PAD_OUT) sram_a /assign \#(PAD_OUT + 3.3) sram_a /
SRAM_EXPECT_address_late     := 'SRAM [0-9]: hold of address or control'
SRAM_FILE_clock_early        := pd_sram_io.sv
SRAM_PLANT_clock_early       := s/PAD_CLK = 2.75;/PAD_CLK = 0.5;/
SRAM_EXPECT_clock_early      := 'SRAM [0-9]: setup of address or control'
SRAM_FILE_data_late          := pd_sram_io.sv
SRAM_PLANT_data_late         := s/assign \#(PAD_OUT) dq_out_late/assign \#(PAD_OUT + 1.5) dq_out_late/
SRAM_EXPECT_data_late        := 'SRAM [0-9]: setup of write data'
SRAM_FILE_data_hold          := pd_sram_io.sv
SRAM_PLANT_data_hold         := s/assign \#(PAD_OUT) dq_out_late/assign \#(PAD_OUT + 2.5) dq_out_late/
SRAM_EXPECT_data_hold        := 'SRAM [0-9]: hold of write data'
SRAM_FILE_parity_odd         := pd_sram_io.sv
SRAM_PLANT_parity_odd        := s/<= ^cmd_data\[8\*b +: 8\];/<= ~^cmd_data[8*b +: 8];/
SRAM_EXPECT_parity_odd       := 'SRAM [0-9]: bad parity written'
SRAM_FILE_burst_continue     := pd_sram_io.sv
SRAM_PLANT_burst_continue    := s/adv_ld_q <= 1'b0;/adv_ld_q <= 1'b1;/
SRAM_EXPECT_burst_continue   := 'SRAM [0-9]: burst continue is not used by the controller'
# The plant joins each clocked always_ff line with the next, so the one of ce_n_q can be matched.
SRAM_FILE_ce_async           := pd_sram_io.sv
SRAM_PLANT_ce_async          := /always_ff @(posedge clk_sram)$$/{N;s/(posedge clk_sram)\n    ce_n_q <= !side_valid;/(posedge clk_sram or posedge rst_side) if (rst_side) ce_n_q <= 1'b1; else ce_n_q <= !side_valid;/}
SRAM_EXPECT_ce_async         := 'engine reset [0-9.]* ns after an sram edge: [1-9][0-9]* hold'

sram_file = $(or $(SRAM_FILE_$(1)),pd_sram_reader.sv)

$(SRAM_PLANTED_DIR)/%.log: $(SHELL_SRAM_RTL) $(SHELL_SRAM_TB)
	@mkdir -p $(SRAM_PLANTED_DIR)/$*
	sed -e "$(SRAM_PLANT_$*)" rtl/shell/$(call sram_file,$*) > $(SRAM_PLANTED_DIR)/$*/$(call sram_file,$*)
	! cmp -s rtl/shell/$(call sram_file,$*) $(SRAM_PLANTED_DIR)/$*/$(call sram_file,$*)
	verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --top-module sram_tb \
	  -Mdir $(SRAM_PLANTED_DIR)/$*/obj -o sram_tb \
	  $(subst rtl/shell/$(call sram_file,$*),$(SRAM_PLANTED_DIR)/$*/$(call sram_file,$*),$(SHELL_SRAM_RTL)) \
	  $(SHELL_SRAM_TB) > $(SRAM_PLANTED_DIR)/$*/build.log
	timeout $(SRAM_TB_WALL_VERILATOR) $(SRAM_PLANTED_DIR)/$*/obj/sram_tb +error_limit=100000 \
	  +verilator+error+limit+100000 > $(SRAM_PLANTED_DIR)/$*/run.log 2>&1 || true
	status=0; for message in $(SRAM_EXPECT_$*); do \
	  if grep -q "^ERROR: .*$$message" $(SRAM_PLANTED_DIR)/$*/run.log; then echo "$*: caught, $$message"; \
	  else echo "$*: MISSED, $$message"; status=1; fi; \
	done; \
	grep -q '^11 passed, 0 failed$$' $(SRAM_PLANTED_DIR)/$*/run.log && { echo "$*: passed"; status=1; }; \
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
