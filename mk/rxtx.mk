# RECEIVE AND TRANSMIT PORTS

RXTX_BUILD   ?= $(or $(BUILD),build)/rxtx
IVERILOG     ?= iverilog
VVP          ?= vvp
VERILATOR    ?= verilator
YOSYS        ?= yosys
NEXTPNR_ECP5 ?= nextpnr-ecp5

RXTX_RX_SRC := rtl/common/pd_pkg.sv rtl/common/pd_sync.sv rtl/common/pd_reset_sync.sv \
               rtl/common/pd_handshake.sv rtl/common/pd_async_fifo.sv rtl/common/pd_cells.sv rtl/common/pd_iddr.sv \
               rtl/shell/pd_rgmii_rx.sv rtl/shell/pd_mac_rx.sv rtl/shell/pd_parser.sv \
               rtl/shell/pd_packer.sv rtl/shell/pd_rx_stats.sv rtl/shell/pd_rx_port.sv
RXTX_TX_SRC := rtl/common/pd_pkg.sv rtl/common/pd_sync.sv rtl/common/pd_async_fifo.sv \
               rtl/common/pd_oddr.sv rtl/shell/pd_rx_stats.sv rtl/shell/pd_mac_tx.sv \
               rtl/shell/pd_rgmii_tx.sv rtl/shell/pd_tx_port.sv

.PHONY: rxtx-test rxtx-lint rxtx-sim-icarus rxtx-sim-verilator rxtx-ooc rgmii-window rgmii-window-planted

rxtx-test: rxtx-lint rxtx-sim-icarus rxtx-sim-verilator

UNIT_TARGETS += rxtx-test rgmii-window rgmii-window-planted

# LINT
# Declaration initializers on the counters are intended (PROCASSINIT), and the rx reset
# also loads the packer head synchronously (SYNCASYNCNET).
RXTX_LINT := $(VERILATOR) --lint-only -Wall -Wno-UNUSED -Wno-PINCONNECTEMPTY -Wno-PROCASSINIT \
             -Wno-SYNCASYNCNET

rxtx-lint:
	$(RXTX_LINT) --top-module pd_rx_port $(RXTX_RX_SRC)
	$(RXTX_LINT) --top-module pd_rx_port -GIS_TAP=0 $(RXTX_RX_SRC)
	$(RXTX_LINT) --top-module pd_tx_port $(RXTX_TX_SRC)
	$(RXTX_LINT) --top-module pd_tx_port -GIS_TOOL=0 $(RXTX_TX_SRC)

# SIMULATION
# Each testbench prints "1 passed, 0 failed" when every check held.
$(RXTX_BUILD)/rx_port_tb.vvp: $(RXTX_RX_SRC) tb/unit/rx_port_tb.sv
	mkdir -p $(@D)
	$(IVERILOG) -g2012 -Wall -Wno-timescale -s rx_port_tb -o $@ $^

$(RXTX_BUILD)/tx_port_tb.vvp: $(RXTX_TX_SRC) tb/unit/tx_port_tb.sv
	mkdir -p $(@D)
	$(IVERILOG) -g2012 -Wall -Wno-timescale -s tx_port_tb -o $@ $^

RXTX_VERILATE := $(VERILATOR) --binary --timing --timescale 1ns/1ps -j 0 -Wno-fatal -Wno-lint -Wno-style

$(RXTX_BUILD)/rx_port_tb.obj/rx_port_tb: $(RXTX_RX_SRC) tb/unit/rx_port_tb.sv
	$(RXTX_VERILATE) --top-module rx_port_tb -Mdir $(@D) -o rx_port_tb $^

$(RXTX_BUILD)/tx_port_tb.obj/tx_port_tb: $(RXTX_TX_SRC) tb/unit/tx_port_tb.sv
	$(RXTX_VERILATE) --top-module tx_port_tb -Mdir $(@D) -o tx_port_tb $^

rxtx-sim-icarus: $(RXTX_BUILD)/rx_port_tb.vvp $(RXTX_BUILD)/tx_port_tb.vvp
	for tb in rx_port_tb tx_port_tb; do \
	  $(VVP) -n $(RXTX_BUILD)/$$tb.vvp > $(RXTX_BUILD)/$$tb.icarus.log; \
	  tail -n 3 $(RXTX_BUILD)/$$tb.icarus.log; \
	  grep -q '^1 passed, 0 failed' $(RXTX_BUILD)/$$tb.icarus.log || exit 1; \
	done

rxtx-sim-verilator: $(RXTX_BUILD)/rx_port_tb.obj/rx_port_tb $(RXTX_BUILD)/tx_port_tb.obj/tx_port_tb
	for tb in rx_port_tb tx_port_tb; do \
	  $(RXTX_BUILD)/$$tb.obj/$$tb > $(RXTX_BUILD)/$$tb.verilator.log; \
	  grep -B2 'passed,' $(RXTX_BUILD)/$$tb.verilator.log; \
	  grep -q '^1 passed, 0 failed' $(RXTX_BUILD)/$$tb.verilator.log || exit 1; \
	done

# RGMII RECEIVE WINDOW
# Data at the pins with the receive budget's setup and hold (doc/pinout.rst) goes through the
# DELAYG and IDDRX1F models, with their delays and window switched on by the defines. Each run
# is GR_PCLK:clock delay in ps:edge, where edge 0 is the budget's worst case and 1 or -1 moves
# the data to 10 ps inside the setup or hold edge of the window. The planted runs (2 or -2)
# move it 10 ps past the edge, and that target passes only when each of them reports failure.
RGMII_WINDOW_DEFINES := -DSYNTHESIS -DECP5_DELAY_STEP=25 -DECP5_IDDR_SETUP=520 -DECP5_IDDR_HOLD=520
RGMII_WINDOW_SRC     := tb/ecp5_sim_cells.sv rtl/common/pd_iddr.sv rtl/shell/pd_rgmii_rx.sv tb/unit/rgmii_rx_tb.sv
RGMII_WINDOW_PASS    := 0:0:0 0:0:1 0:0:-1 1:820:0 1:820:1 1:820:-1 1:1380:0 1:1380:1 1:1380:-1
RGMII_WINDOW_PLANTED := 0:0:2 0:0:-2 1:820:2 1:820:-2 1:1380:2 1:1380:-2

$(RXTX_BUILD)/rgmii_rx_tb_%.vvp: $(RGMII_WINDOW_SRC)
	mkdir -p $(@D)
	$(IVERILOG) -g2012 -Wall -Wno-timescale $(RGMII_WINDOW_DEFINES) -Prgmii_rx_tb.GR_PCLK=$* \
	  -s rgmii_rx_tb -o $@ $^

rgmii-window: $(RXTX_BUILD)/rgmii_rx_tb_0.vvp $(RXTX_BUILD)/rgmii_rx_tb_1.vvp
	for run in $(RGMII_WINDOW_PASS); do \
	  set -- $$(echo $$run | tr : ' '); \
	  log=$(RXTX_BUILD)/rgmii_rx_tb_$$1_$$2_$$3.log; \
	  $(VVP) -n $(RXTX_BUILD)/rgmii_rx_tb_$$1.vvp +gr_delay=$$2 +edge=$$3 > $$log || exit 1; \
	  echo "$$run: $$(head -n 1 $$log), $$(tail -n 2 $$log | head -n 1)"; \
	  grep -q '^1 passed, 0 failed$$' $$log || exit 1; \
	  ! grep -q '^ERROR: ' $$log || exit 1; \
	done

rgmii-window-planted: $(RXTX_BUILD)/rgmii_rx_tb_0.vvp $(RXTX_BUILD)/rgmii_rx_tb_1.vvp
	for run in $(RGMII_WINDOW_PLANTED); do \
	  set -- $$(echo $$run | tr : ' '); \
	  log=$(RXTX_BUILD)/rgmii_rx_tb_$$1_$$2_$$3.log; \
	  $(VVP) -n $(RXTX_BUILD)/rgmii_rx_tb_$$1.vvp +gr_delay=$$2 +edge=$$3 > $$log || exit 1; \
	  echo "$$run: $$(head -n 1 $$log), $$(tail -n 2 $$log | head -n 1)"; \
	  grep -q '^0 passed, 1 failed$$' $$log && grep -q '^ERROR: ' $$log || \
	    { echo "rgmii-window-planted: run $$run was not caught"; exit 1; }; \
	done
	@echo "rgmii-window-planted: every run outside the window failed"

# OUT-OF-CONTEXT TIMING
# Each port alone, at a third above its clocks. The DDR primitives need a package pin, so
# their fabric model stands in for the I/O cells: FABRIC_DDR selects it in pd_iddr, while
# SYNTHESIS stays defined so that the word FIFO has its block RAM cells as in the full design.
# The transmit port has no other primitive and is read without it.
RXTX_OOC  := $(RXTX_BUILD)/ooc
RXTX_SEED ?= 1
RXTX_PNR  := $(NEXTPNR_ECP5) --85k --package CABGA756 --speed 8 --out-of-context --seed $(RXTX_SEED)

$(RXTX_OOC)/pd_rx_port.json: $(RXTX_RX_SRC)
	mkdir -p $(@D)
	$(YOSYS) -q -l $(@:.json=.synth.log) \
	  -p "read_slang -D SYNTHESIS -D FABRIC_DDR $^ --top pd_rx_port" \
	  -p "synth_ecp5 -nowidelut -top pd_rx_port -json $@"

$(RXTX_OOC)/pd_tx_port.json: $(RXTX_TX_SRC)
	mkdir -p $(@D)
	$(YOSYS) -q -l $(@:.json=.synth.log) \
	  -p "read_slang -U SYNTHESIS $^ --top pd_tx_port; synth_ecp5 -nowidelut -top pd_tx_port -json $@"

$(RXTX_OOC)/pd_rx_port.sdc:
	mkdir -p $(@D)
	printf '%s\n' 'create_clock -period 6.024 [get_ports rxc]' \
	  'create_clock -period 5.000 [get_ports clk_sram]' \
	  'create_clock -period 8.000 [get_ports clk_core]' > $@

$(RXTX_OOC)/pd_tx_port.sdc:
	mkdir -p $(@D)
	printf '%s\n' 'create_clock -period 6.024 [get_ports clk_tx]' \
	  'create_clock -period 6.024 [get_ports clk_tx90]' \
	  'create_clock -period 5.000 [get_ports clk_sram]' > $@

rxtx-ooc: $(RXTX_OOC)/pd_rx_port.json $(RXTX_OOC)/pd_rx_port.sdc \
          $(RXTX_OOC)/pd_tx_port.json $(RXTX_OOC)/pd_tx_port.sdc
	status=0; \
	for port in pd_rx_port pd_tx_port; do \
	  $(RXTX_PNR) --json $(RXTX_OOC)/$$port.json --sdc $(RXTX_OOC)/$$port.sdc \
	    --report $(RXTX_OOC)/$$port.report.json -l $(RXTX_OOC)/$$port.pnr.log > /dev/null 2>&1 || status=1; \
	  echo "$$port:"; \
	  grep -E 'TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|TRELLIS_RAMW:' $(RXTX_OOC)/$$port.pnr.log | tail -n 4; \
	  sed -n '/Routing complete/,$$p' $(RXTX_OOC)/$$port.pnr.log | grep 'Max frequency for clock'; \
	done; \
	exit $$status

# PLANTED BUGS FOR TX_PORT_TB, outside CI
# Each run plants one bug in a copy of one transmit file and passes only when tx_port_tb, in
# Verilator, prints every message listed for it and does not pass. The sed edit must change the
# copy.
TX_PLANTED_DIR := $(RXTX_BUILD)/planted
TX_PLANTED     := fcs_kept abort_er_low er_pin_low abort_five er_early er_late rest_sent drop_early \
                  no_underrun_count underrun_as_frame no_sent_step early_step reset_counts sent_reset \
                  start15 ready_ignored
TX_BENCH_WALL  ?= 60

TX_FILE_fcs_kept            := pd_mac_tx.sv
TX_PLANT_fcs_kept           := s/tx_data <= crc\[7:0\];/tx_data <= ~crc[7:0];/
TX_EXPECT_fcs_kept          := 'underrun byte 0 is [0-9a-f]* with TX_ER 1, expected'
TX_FILE_abort_er_low        := pd_mac_tx.sv
TX_PLANT_abort_er_low       := s/tx_er   <= 1'b1;/tx_er   <= 1'b0;/
TX_EXPECT_abort_er_low      := 'underrun byte 0 is [0-9a-f]* with TX_ER 0' 'TX_ER on 0 bytes, expected on the last 4'
TX_FILE_er_pin_low          := pd_rgmii_tx.sv
TX_PLANT_er_pin_low         := s/\.d_fall(tx_en ^ tx_er)/.d_fall(tx_en)/
TX_EXPECT_er_pin_low        := 'underrun byte 3 is [0-9a-f]* with TX_ER 0' 'TX_ER on 0 bytes, expected on the last 4'
TX_FILE_abort_five          := pd_mac_tx.sv
TX_PLANT_abort_five         := s/if (count == 4'd3) begin/if (count == 4'd4) begin/
TX_EXPECT_abort_five        := 'underrun after [0-9]* bytes, expected after'
TX_FILE_er_early            := pd_mac_tx.sv
TX_PLANT_er_early           := s/dropping <= 1'b1;/dropping <= 1'b1;\n            tx_er    <= 1'b1;/
TX_EXPECT_er_early          := 'TX_ER on 5 bytes, expected on the last 4'
TX_FILE_er_late             := pd_mac_tx.sv
TX_PLANT_er_late            := s/tx_er <= 1'b0;/tx_er <= count == 4'd0;/
TX_EXPECT_er_late           := 'TX_ER without TX_EN'
TX_FILE_rest_sent           := pd_mac_tx.sv
TX_PLANT_rest_sent          := s/else if (!dropping)$$/else/
TX_EXPECT_rest_sent         := 'frame [0-9]*: [0-9]* bytes, expected 300'
TX_FILE_drop_early          := pd_mac_tx.sv
TX_PLANT_drop_early         := s/if (drop \&\& stage_eof)$$/if (drop)/
TX_EXPECT_drop_early        := 'frame [0-9]*: [0-9]* bytes, expected 300'
TX_FILE_no_underrun_count   := pd_tx_port.sv
TX_PLANT_no_underrun_count  := s/\.add({underrun, sent, sent})/.add({1'b0, sent, sent})/
TX_EXPECT_no_underrun_count := 'after the planted underruns: TX_FRAMES [0-9]* TX_BYTES [0-9]* TX_UNDERRUN 0, expected [0-9]*, [0-9]* and 3'
TX_FILE_underrun_as_frame   := pd_tx_port.sv
TX_PLANT_underrun_as_frame  := s/\.add({underrun, sent, sent})/.add({underrun, sent, sent || underrun})/
TX_EXPECT_underrun_as_frame := 'after the planted underruns: TX_FRAMES'
TX_FILE_no_sent_step        := pd_tx_port.sv
TX_PLANT_no_sent_step       := s/if (sent || underrun) begin/if (sent) begin/
TX_EXPECT_no_sent_step      := 'sent_gray did not step for an underrun'
TX_FILE_early_step          := pd_mac_tx.sv
TX_PLANT_early_step         := s/underrun <= drop \&\& stage_eof;/underrun <= starved;/
TX_EXPECT_early_step        := 'before its EOF word came' 'sent_gray stepped for an underrun frame cut by a transmit reset'
TX_FILE_reset_counts        := pd_mac_tx.sv
TX_PLANT_reset_counts       := s/underrun   <= 1'b0;/underrun   <= state == DROP;/
TX_EXPECT_reset_counts      := 'sent_gray stepped for an underrun frame cut by a transmit reset' \
                               'after a reset in an underrun: TX_FRAMES [0-9]* TX_BYTES [0-9]* TX_UNDERRUN 4, expected [0-9]*, [0-9]* and 3'
TX_FILE_sent_reset          := pd_tx_port.sv
TX_PLANT_sent_reset         := s/if (sent || underrun) begin/if (rst_tx) begin\n      sent_count <= '0;\n      sent_code  <= '0;\n    end else if (sent || underrun) begin/
TX_EXPECT_sent_reset        := 'sent_gray moved from [0-9a-f]* to 00'
TX_FILE_start15             := pd_tx_port.sv
TX_PLANT_start15            := s/(word_index == POSITION_W'(START_WORDS - 1)/(word_index == POSITION_W'(START_WORDS - 2)/
TX_EXPECT_start15           := 'started at .* before its start word was written'
TX_FILE_ready_ignored       := pd_mac_tx.sv
TX_PLANT_ready_ignored      := s/(state == IDLE) \&\& frame_ready \&\& staged/(state == IDLE) \&\& staged/
TX_EXPECT_ready_ignored     := 'started at .* before its start word was written'

$(TX_PLANTED_DIR)/%.log: $(RXTX_TX_SRC) tb/unit/tx_port_tb.sv
	@mkdir -p $(TX_PLANTED_DIR)/$*
	sed -e "$(TX_PLANT_$*)" rtl/shell/$(TX_FILE_$*) > $(TX_PLANTED_DIR)/$*/$(TX_FILE_$*)
	! cmp -s rtl/shell/$(TX_FILE_$*) $(TX_PLANTED_DIR)/$*/$(TX_FILE_$*)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j 1 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tx_port_tb -Mdir $(TX_PLANTED_DIR)/$*/obj -o tx_port_tb \
	  $(subst rtl/shell/$(TX_FILE_$*),$(TX_PLANTED_DIR)/$*/$(TX_FILE_$*),$(RXTX_TX_SRC)) \
	  tb/unit/tx_port_tb.sv > $(TX_PLANTED_DIR)/$*/build.log
	timeout $(TX_BENCH_WALL) $(TX_PLANTED_DIR)/$*/obj/tx_port_tb +error_limit=100000 \
	  > $(TX_PLANTED_DIR)/$*/run.log 2>&1 || true
	status=0; for message in $(TX_EXPECT_$*); do \
	  if grep -q " ERROR .*$$message" $(TX_PLANTED_DIR)/$*/run.log; then echo "$*: caught, $$message"; \
	  else echo "$*: MISSED, $$message"; status=1; fi; \
	done; \
	grep -q '^1 passed, 0 failed' $(TX_PLANTED_DIR)/$*/run.log && { echo "$*: passed"; status=1; }; \
	exit $$status
	touch $@

.PHONY: unit-tx-planted
unit-tx-planted: $(foreach plant,$(TX_PLANTED),$(TX_PLANTED_DIR)/$(plant).log)
	@echo "unit-tx-planted: every planted bug was caught"

# PLANTED BUGS FOR RX_PORT_TB, outside CI
# The same pattern for the packer's record. words_short puts the full words in the record while
# begun stays right, so only the bench's record compare sees it. The other two make begun
# itself wrong, which the packer's own $error reports at the frame's stop and which ends the
# run in Verilator.
RX_PLANTED_DIR    := $(RXTX_BUILD)/planted_rx
RX_PLANTED        := words_short begun_kept begun_full
RX_BENCH_WALL     ?= 120

RX_PLANT_words_short  := s/pend_words  <= begun;/pend_words  <= words;/
RX_EXPECT_words_short := ' ERROR record [0-9]* (frame [0-9]*): got rec .* words [0-9]* fcs .*, expected rec'
RX_PLANT_begun_kept   := s/begun <= '0;/begun <= begun;/
RX_EXPECT_begun_kept  := '%Error.*pd_packer: [0-9]* words begun for a frame of [0-9]* bytes'
RX_PLANT_begun_full   := /begun <= '0;/,/begun <= begun/s/lane == '0)/lane == 3'd7)/
RX_EXPECT_begun_full  := '%Error.*pd_packer: [0-9]* words begun for a frame of [0-9]* bytes'

$(RX_PLANTED_DIR)/%.log: $(RXTX_RX_SRC) tb/unit/rx_port_tb.sv
	@mkdir -p $(RX_PLANTED_DIR)/$*
	sed -e "$(RX_PLANT_$*)" rtl/shell/pd_packer.sv > $(RX_PLANTED_DIR)/$*/pd_packer.sv
	! cmp -s rtl/shell/pd_packer.sv $(RX_PLANTED_DIR)/$*/pd_packer.sv
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j 1 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module rx_port_tb -Mdir $(RX_PLANTED_DIR)/$*/obj -o rx_port_tb \
	  $(subst rtl/shell/pd_packer.sv,$(RX_PLANTED_DIR)/$*/pd_packer.sv,$(RXTX_RX_SRC)) \
	  tb/unit/rx_port_tb.sv > $(RX_PLANTED_DIR)/$*/build.log
	timeout $(RX_BENCH_WALL) $(RX_PLANTED_DIR)/$*/obj/rx_port_tb > $(RX_PLANTED_DIR)/$*/run.log 2>&1 || true
	status=0; for message in $(RX_EXPECT_$*); do \
	  if grep -q "$$message" $(RX_PLANTED_DIR)/$*/run.log; then echo "$*: caught, $$message"; \
	  else echo "$*: MISSED, $$message"; status=1; fi; \
	done; \
	grep -q '^1 passed, 0 failed' $(RX_PLANTED_DIR)/$*/run.log && { echo "$*: passed"; status=1; }; \
	exit $$status
	touch $@

.PHONY: unit-rx-planted
unit-rx-planted: $(foreach plant,$(RX_PLANTED),$(RX_PLANTED_DIR)/$(plant).log)
	@echo "unit-rx-planted: every planted bug was caught"
