# HOST BRIDGE, REGISTERS, STATISTICS AND MDIO
HOST_DIR    := $(BUILD)/host
HOST_COMMON := rtl/common/pd_pkg.sv rtl/common/pd_sync.sv rtl/common/pd_reset_sync.sv \
               rtl/common/pd_handshake.sv
HOST_RTL    := $(HOST_COMMON) rtl/shell/pd_bridge.sv rtl/shell/pd_regs.sv rtl/shell/pd_mux8.sv \
               rtl/shell/pd_stats.sv rtl/shell/pd_mdio.sv rtl/shell/pd_host.sv
HOST_TB     := tb/unit/host_bridge_model.sv tb/unit/host_mdio_phy.sv tb/models/pd_tb_flash.sv tb/unit/host_tb.sv
HOST_SEED   ?= 1

UNIT_TARGETS += host-test

.PHONY: host-test host-lint host-ooc
.PRECIOUS: $(HOST_DIR)/host-%.json
host-test: host-lint host-iverilog-A host-iverilog-B host-verilator-A host-verilator-B

# LINT
host-lint: $(HOST_RTL)
	@mkdir -p $(HOST_DIR)
	for variant in A B; do \
	  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -GVARIANT="\"$$variant\"" \
	    --top-module pd_host $(HOST_RTL) || exit 1; \
	done

# SIMULATION
host-iverilog-%: $(HOST_RTL) $(HOST_TB) tb/models/pd_tb_fifo_pins.svh
	@mkdir -p $(HOST_DIR)
	iverilog -g2012 -Itb/models -o $(HOST_DIR)/iverilog-$*.vvp -s host_tb -P host_tb.VARIANT='"$*"' \
	  $(HOST_RTL) $(HOST_TB) 2> $(HOST_DIR)/iverilog-$*-build.log
	vvp -n $(HOST_DIR)/iverilog-$*.vvp > $(HOST_DIR)/iverilog-$*.log
	@grep -E '^host_tb|passed' $(HOST_DIR)/iverilog-$*.log
	@grep -q '^1 passed, 0 failed' $(HOST_DIR)/iverilog-$*.log
	@! grep -q '^ERROR: ' $(HOST_DIR)/iverilog-$*.log

# The bus models and stubs use blocking assignments and initializers on purpose (BLKSEQ,
# PROCASSINIT), the stub domains gate on the power-up reset (SYNCASYNCNET), and the flash
# model's busy times are variables that the host testbench sets to zero (ZERODLY).
host-verilator-%: $(HOST_RTL) $(HOST_TB) tb/models/pd_tb_fifo_pins.svh
	@mkdir -p $(HOST_DIR)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Itb/models -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
	  -Wno-UNUSEDSIGNAL -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-SYNCASYNCNET -Wno-ZERODLY --top-module host_tb -GVARIANT='"$*"' --Mdir $(HOST_DIR)/verilator-$* \
	  -o Vhost_tb $(HOST_RTL) $(HOST_TB) > $(HOST_DIR)/verilator-$*-build.log
	$(HOST_DIR)/verilator-$*/Vhost_tb > $(HOST_DIR)/verilator-$*.log
	@grep -E '^host_tb|passed' $(HOST_DIR)/verilator-$*.log
	@grep -q '^1 passed, 0 failed' $(HOST_DIR)/verilator-$*.log

# OUT-OF-CONTEXT TIMING, usb at 80 MHz and core at 125 MHz
# With no pads out of context, each tristate driver becomes an output pair (value and enable)
# so that nextpnr can take the netlist.
host-ooc: $(HOST_DIR)/ooc-A.log $(HOST_DIR)/ooc-B.log
	@for variant in A B; do \
	  echo "pd_host $$variant:"; \
	  grep -E '^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD):' $(HOST_DIR)/ooc-$$variant.log \
	    | sed 's/^Info:[[:space:]]*//'; \
	  grep 'Max frequency' $(HOST_DIR)/ooc-$$variant.log | tail -2 | sed 's/^Info: *//'; \
	done

$(HOST_DIR)/host-%.json: $(HOST_RTL)
	@mkdir -p $(HOST_DIR)
	yosys -q -l $(HOST_DIR)/synth-$*.log \
	  -p 'read_slang -D SYNTHESIS --top pd_host -G VARIANT="$*" $(HOST_RTL)' \
	  -p 'synth_ecp5 -top pd_host' \
	  -p 'tee -q -o $(HOST_DIR)/stat-$*.txt stat' \
	  -p 'expose t:$$_TBUF_ %ci1:+[A,E] t:$$_TBUF_ %d' \
	  -p 'delete t:$$_TBUF_' \
	  -p 'write_json $@'

$(HOST_DIR)/clocks.py:
	@mkdir -p $(HOST_DIR)
	printf 'ctx.addClock("usb_clk", 80)\nctx.addClock("clk_core", 125)\n' > $@

$(HOST_DIR)/ooc-%.log: $(HOST_DIR)/host-%.json $(HOST_DIR)/clocks.py
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $< \
	  --pre-pack $(HOST_DIR)/clocks.py --seed $(HOST_SEED) --threads 2 \
	  --report $(HOST_DIR)/ooc-$*.json --log $@.tmp > /dev/null 2>&1 || { tail -30 $@.tmp; exit 1; }
	mv $@.tmp $@
