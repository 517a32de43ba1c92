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
