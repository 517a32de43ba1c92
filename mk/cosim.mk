# CO-SIMULATION
# One Verilator binary per image, driven by the host program through host/pdctl/sim.py.
COSIM_BUILD := $(BUILD)/cosim
COSIM_JOBS  ?= 3
COSIM_OPT   ?= -O2
COSIM_TB    := tb/models/pd_tb_rgmii_phy.sv tb/models/pd_tb_sram.sv tb/models/pd_tb_depth_monitor.sv \
               tb/unit/host_mdio_phy.sv tb/cosim/pd_cosim_fifo.sv tb/models/pd_tb_flash.sv
COSIM_DEPS  := $(TB_PKG) $(RTL_ALL) $(COSIM_TB) tb/cosim/pd_cosim_exports.svh tb/models/pd_tb_fifo_pins.svh \
               tb/cosim/cosim_main.cpp

COSIM_VERILATOR = verilator --cc --exe --build --timing -O3 -Wno-fatal -Wno-ZERODLY -Wno-lint -Wno-style \
  --timescale 1ns/1ps -j $(COSIM_JOBS) -MAKEFLAGS OPT_FAST=$(COSIM_OPT) -DPD_COSIM -Itb/cosim -Itb/models --prefix Vcosim -o Vcosim

.PHONY: cosim cosim-A cosim-B cosim-fallback

cosim: cosim-A cosim-B cosim-fallback

cosim-A cosim-B: cosim-%: $(COSIM_BUILD)/%/Vcosim
cosim-fallback: $(COSIM_BUILD)/fallback/Vcosim

$(COSIM_BUILD)/A/Vcosim $(COSIM_BUILD)/B/Vcosim: $(COSIM_BUILD)/%/Vcosim: $(COSIM_DEPS) tb/tb_top.sv
	@mkdir -p $(@D)
	$(COSIM_VERILATOR) -GVARIANT='"$*"' --top-module tb_top -CFLAGS -DCOSIM_SCOPE='\"TOP.tb_top\"' \
	  -Mdir $(@D)/obj $(TB_PKG) $(RTL_ALL) $(COSIM_TB) tb/tb_top.sv tb/cosim/cosim_main.cpp \
	  > $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }
	cp $(@D)/obj/Vcosim $@

$(COSIM_BUILD)/fallback/Vcosim: $(COSIM_DEPS) tb/cosim/pd_cosim_fallback.sv
	@mkdir -p $(@D)
	$(COSIM_VERILATOR) --top-module pd_cosim_fallback -CFLAGS -DCOSIM_SCOPE='\"TOP.pd_cosim_fallback\"' \
	  -Mdir $(@D)/obj $(TB_PKG) $(RTL_ALL) $(COSIM_TB) tb/cosim/pd_cosim_fallback.sv tb/cosim/cosim_main.cpp \
	  > $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }
	cp $(@D)/obj/Vcosim $@

# Transport self-test, outside CI
.PHONY: cosim-test
cosim-test: cosim
	PYTHONPATH=host PD_COSIM_BUILD=$(abspath $(COSIM_BUILD)) $(PYTHON) -m pytest -q host/tests/test_sim_transport.py
