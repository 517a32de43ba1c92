# COMMON LIBRARY
COMMON_DIR := $(BUILD)/common

UNIT_TARGETS += unit-fifo

.PHONY: unit-fifo
unit-fifo: rtl/common/pd_sync.sv rtl/common/pd_async_fifo.sv tb/unit/async_fifo_tb.sv
	@mkdir -p $(COMMON_DIR)
	iverilog -g2012 -o $(COMMON_DIR)/async_fifo_tb.vvp $^
	vvp -n $(COMMON_DIR)/async_fifo_tb.vvp > $(COMMON_DIR)/async_fifo_tb.log
	@tail -n 2 $(COMMON_DIR)/async_fifo_tb.log
	@grep -q '^1 passed, 0 failed$$' $(COMMON_DIR)/async_fifo_tb.log
	@! grep -q '^ERROR: ' $(COMMON_DIR)/async_fifo_tb.log
