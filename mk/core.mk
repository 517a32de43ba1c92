# CORE DOMAIN
CORE_RTL   := rtl/common/pd_pkg.sv rtl/common/pd_reset_stage.sv rtl/common/pd_sync.sv rtl/core/pd_table_ram.sv rtl/core/pd_frame_ram.sv rtl/core/pd_table.sv rtl/core/pd_queue.sv \
              rtl/core/pd_wheel.sv rtl/core/pd_window.sv rtl/core/pd_records.sv rtl/core/pd_admit.sv \
              rtl/core/pd_merge.sv rtl/core/pd_core.sv
CORE_TB    := tb/unit/core_tb.sv
CORE_DIR   := $(BUILD)/core
CORE_SEEDS ?= 1 2
CORE_OOC_LOGS := $(foreach v,A B,$(foreach s,$(CORE_SEEDS),$(CORE_DIR)/ooc-$(v)-$(s).log))

# block RAMs: table 64, frame RAM 14, wheel 16, six per tap (record RAM 4, held bits 2)
CORE_BRAMS_A := 118
CORE_BRAMS_B := 124

UNIT_TARGETS += unit-core

.PHONY: unit-core core-verilator core-iverilog ooc-core
# Icarus takes about ten minutes a variant, mostly the window ramp, so it runs in the release target.
unit-core: core-verilator
RELEASE_TARGETS += core-iverilog
core-verilator: core-verilator-A core-verilator-B
core-iverilog: core-iverilog-A core-iverilog-B

# SIMULATION
core-verilator-%: $(CORE_RTL) $(CORE_TB)
	@mkdir -p $(CORE_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -GVARIANT='"$*"' --top-module core_tb --Mdir $(CORE_DIR)/verilator-$* -o Vcore_tb \
	  $(CORE_RTL) $(CORE_TB) > $(CORE_DIR)/verilator-$*-build.log
	$(CORE_DIR)/verilator-$*/Vcore_tb > $(CORE_DIR)/verilator-$*.log
	@cat $(CORE_DIR)/verilator-$*.log
	@grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(CORE_DIR)/verilator-$*.log

core-iverilog-%: $(CORE_RTL) $(CORE_TB)
	@mkdir -p $(CORE_DIR)
	iverilog -g2012 -o $(CORE_DIR)/iverilog-$*.vvp -s core_tb -P core_tb.VARIANT='"$*"' \
	  $(CORE_RTL) $(CORE_TB) 2> $(CORE_DIR)/iverilog-$*-build.log
	vvp -n $(CORE_DIR)/iverilog-$*.vvp > $(CORE_DIR)/iverilog-$*.log
	@cat $(CORE_DIR)/iverilog-$*.log
	@grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(CORE_DIR)/iverilog-$*.log
	@! grep -q '^ERROR: ' $(CORE_DIR)/iverilog-$*.log

# SYNTHESIS
$(CORE_DIR)/core-A.json $(CORE_DIR)/core-B.json: $(CORE_DIR)/core-%.json: $(CORE_RTL)
	@mkdir -p $(CORE_DIR)
	yosys -q -l $(CORE_DIR)/synth-$*.log \
	  -p 'read_slang -D SYNTHESIS --top pd_core -G VARIANT="$*" $(CORE_RTL)' \
	  -p 'synth_ecp5 -nowidelut -top pd_core -json $@' \
	  -p 'tee -q -o $(CORE_DIR)/stat-$*.txt stat'
	@awk -v want=$(CORE_BRAMS_$*) '$$2 == "DP16KD" { n = $$1 } \
	  END { if (n != want) { print "pd_core $*: " n + 0 " DP16KD, not " want; exit 1 } }' \
	  $(CORE_DIR)/stat-$*.txt || { rm -f $@; exit 1; }

# FLOORPLAN: the table RAMs where the full flow puts them, from TABLE_FLOORPLAN and
# FRAME_FLOORPLAN in mk/table.mk
$(CORE_DIR)/core-Afp.json $(CORE_DIR)/core-Bfp.json: $(CORE_DIR)/core-%fp.json: $(CORE_DIR)/core-%.json
	@{ echo 'read_json $<'; \
	  for spec in $(TABLE_FLOORPLAN); do \
	    set -- $$(echo $$spec | tr '.:' '  '); \
	    for k in 0 1 2 3; do \
	      echo "setattr -set BEL \"X$$(($$3 + 2 * k))/Y$$4/EBR$$k\" t:DP16KD */u_table.g_sub?$$1?.g_way?$$k?.g_slice?$$2?.u_ram.* %i"; \
	    done; \
	  done; \
	  for spec in $(FRAME_FLOORPLAN); do \
	    set -- $$(echo $$spec | tr ':' ' '); \
	    for k in 0 1 2 3 4 5 6; do \
	      if [ $$k -lt 4 ]; then x=$$(($$2 + 2 * k)); e=$$k; else x=$$(($$3 + 2 * (k - 4))); e=$$((k - 4)); fi; \
	      echo "setattr -set BEL \"X$$x/Y$$4/EBR$$e\" t:DP16KD */u_table.u_$$1.mem.0.$$k %i"; \
	    done; \
	  done; \
	  echo 'select -assert-count $(TABLE_BRAMS) t:DP16KD a:BEL %i'; \
	  echo 'write_json $@'; } > $(CORE_DIR)/floorplan-$*.ys
	yosys -q -s $(CORE_DIR)/floorplan-$*.ys

.SECONDARY: $(foreach v,A B,$(CORE_DIR)/core-$(v).json $(CORE_DIR)/core-$(v)fp.json)

# OUT-OF-CONTEXT TIMING at a third above the 93.75 MHz core clock
# Fails unless every run reports a frequency and reaches 125 MHz.
ooc-core: $(CORE_OOC_LOGS)
	@status=0; for log in $(CORE_OOC_LOGS); do \
	  line=$$(grep 'Max frequency' $$log | tail -1); \
	  printf '%s: %s\n' "$$log" "$${line:-no Max frequency line}"; \
	  echo "$$line" | grep -q 'PASS at 125.00 MHz' || status=1; \
	done; exit $$status

define core_ooc_rule
$$(CORE_DIR)/ooc-$(1)-%.log: $$(CORE_DIR)/core-$(1)fp.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 125 \
	  --json $$< --seed $$* --threads 2 --timing-allow-fail \
	  --report $$(CORE_DIR)/ooc-$(1)-$$*.json --log $$@ > /dev/null
endef
$(foreach v,A B,$(eval $(call core_ooc_rule,$(v))))
