# PENDING TABLE
TABLE_RTL      := rtl/common/pd_pkg.sv rtl/core/pd_table_ram.sv rtl/core/pd_frame_ram.sv rtl/core/pd_table.sv
TABLE_TB       := tb/unit/table_tb.sv
BUILD          ?= build
TABLE_DIR      := $(BUILD)/table
TABLE_BRAMS    := 78
TABLE_SEEDS    ?= 1 2 3
TABLE_OPS      ?= 40000
TABLE_OPS_IVL  ?= 4000
TABLE_OOC_LOGS := $(foreach v,A B,$(foreach s,$(TABLE_SEEDS),$(TABLE_DIR)/ooc-$(v)-$(s).log $(TABLE_DIR)/ooc-$(v)fp-$(s).log))

UNIT_TARGETS += unit-table unit-table-planted

.PHONY: unit-table unit-table-planted ooc-table
unit-table: table-iverilog-A table-iverilog-B table-verilator-A table-verilator-B

# SIMULATION
table-iverilog-%: $(TABLE_RTL) $(TABLE_TB)
	@mkdir -p $(TABLE_DIR)
	iverilog -g2012 -o $(TABLE_DIR)/iverilog-$*.vvp -s table_tb \
	  -P table_tb.VARIANT='"$*"' -P table_tb.RANDOM_OPS=$(TABLE_OPS_IVL) $(TABLE_RTL) $(TABLE_TB)
	vvp -n $(TABLE_DIR)/iverilog-$*.vvp > $(TABLE_DIR)/iverilog-$*.log
	@cat $(TABLE_DIR)/iverilog-$*.log
	@grep -q '^1 passed, 0 failed' $(TABLE_DIR)/iverilog-$*.log
	@! grep -q '^ERROR: ' $(TABLE_DIR)/iverilog-$*.log

table-verilator-%: $(TABLE_RTL) $(TABLE_TB)
	@mkdir -p $(TABLE_DIR)
	verilator --binary --timing -j 4 -Wno-TIMESCALEMOD --top-module table_tb \
	  -GVARIANT='"$*"' -GRANDOM_OPS=$(TABLE_OPS) --Mdir $(TABLE_DIR)/verilator-$* -o Vtable_tb \
	  $(TABLE_RTL) $(TABLE_TB) > $(TABLE_DIR)/verilator-$*-build.log
	$(TABLE_DIR)/verilator-$*/Vtable_tb > $(TABLE_DIR)/verilator-$*.log
	@cat $(TABLE_DIR)/verilator-$*.log
	@grep -q '^1 passed, 0 failed' $(TABLE_DIR)/verilator-$*.log

# PLANTED FAULT
# The table built without its hold after a late writer must trip the port check of table_tb.
unit-table-planted: $(TABLE_RTL) $(TABLE_TB)
	@mkdir -p $(TABLE_DIR)
	iverilog -g2012 -DPD_TABLE_PLANT_NO_HOLD -o $(TABLE_DIR)/planted.vvp -s table_tb \
	  -P table_tb.VARIANT='"A"' -P table_tb.RANDOM_OPS=0 -P table_tb.BUDDY_ONLY=1 $(TABLE_RTL) $(TABLE_TB)
	vvp -n $(TABLE_DIR)/planted.vvp > $(TABLE_DIR)/planted.log || true
	@grep -q 'results checked' $(TABLE_DIR)/planted.log || { cat $(TABLE_DIR)/planted.log; echo "unit-table-planted: the run did not finish"; exit 1; }
	@grep -Eq ' [1-9][0-9]* table RAM port conflicts' $(TABLE_DIR)/planted.log \
	  || { cat $(TABLE_DIR)/planted.log; echo "unit-table-planted: no port conflict was caught"; exit 1; }
	@echo "unit-table-planted: caught: $$(grep -m1 'table RAM port [AB]' $(TABLE_DIR)/planted.log)"

# OUT-OF-CONTEXT TIMING at a third above the 93.75 MHz core clock
ooc-table: $(TABLE_OOC_LOGS)
	@for log in $(TABLE_OOC_LOGS); do \
	  printf '%s: %s\n' "$$log" "$$(grep 'Max frequency' $$log | tail -1)"; \
	done

$(TABLE_DIR)/table-A.json $(TABLE_DIR)/table-B.json: $(TABLE_DIR)/table-%.json: $(TABLE_RTL)
	@mkdir -p $(TABLE_DIR)
	yosys -q -l $(TABLE_DIR)/synth-$*.log \
	  -p 'read_slang --top pd_table -G VARIANT="$*" $(TABLE_RTL)' \
	  -p 'synth_ecp5 -nowidelut -top pd_table -json $@' \
	  -p 'tee -q -o $(TABLE_DIR)/stat-$*.txt stat'
	@awk -v want=$(TABLE_BRAMS) '$$2 == "DP16KD" { n = $$1 } \
	  END { if (n != want) { print "pd_table $*: " n + 0 " DP16KD, not " want; exit 1 } }' \
	  $(TABLE_DIR)/stat-$*.txt || { rm -f $@; exit 1; }

# FLOORPLAN: the four ways of a subtable's slice side by side in one EBR group, subtables 0 and 1
# on the row at Y46 and subtables 2 and 3 on the row at Y70, over the middle eight groups of each row
TABLE_FLOORPLAN := 0.0:22:46 0.1:31:46 0.2:40:46 0.3:49:46 1.0:58:46 1.1:69:46 1.2:78:46 1.3:87:46 \
                   2.0:22:70 2.1:31:70 2.2:40:70 2.3:49:70 3.0:58:70 3.1:69:70 3.2:78:70 3.3:87:70

# The seven RAMs of each frame RAM field fill one EBR group and three of the next on the row at
# Y82, below the table and left of the sram region.
FRAME_FLOORPLAN := handle:31:40:82 link:22:13:82

$(TABLE_DIR)/table-Afp.json $(TABLE_DIR)/table-Bfp.json: $(TABLE_DIR)/table-%fp.json: $(TABLE_DIR)/table-%.json
	@{ echo 'read_json $<'; \
	  for spec in $(TABLE_FLOORPLAN); do \
	    set -- $$(echo $$spec | tr '.:' '  '); \
	    for k in 0 1 2 3; do \
	      echo "setattr -set BEL \"X$$(($$3 + 2 * k))/Y$$4/EBR$$k\" t:DP16KD */g_sub?$$1?.g_way?$$k?.g_slice?$$2?.u_ram.* %i"; \
	    done; \
	  done; \
	  for spec in $(FRAME_FLOORPLAN); do \
	    set -- $$(echo $$spec | tr ':' ' '); \
	    for k in 0 1 2 3 4 5 6; do \
	      if [ $$k -lt 4 ]; then x=$$(($$2 + 2 * k)); e=$$k; else x=$$(($$3 + 2 * (k - 4))); e=$$((k - 4)); fi; \
	      echo "setattr -set BEL \"X$$x/Y$$4/EBR$$e\" t:DP16KD */u_$$1.mem.0.$$k %i"; \
	    done; \
	  done; \
	  echo 'select -assert-count $(TABLE_BRAMS) t:DP16KD a:BEL %i'; \
	  echo 'write_json $@'; } > $(TABLE_DIR)/floorplan-$*.ys
	yosys -q -s $(TABLE_DIR)/floorplan-$*.ys

.SECONDARY: $(foreach v,A B Afp Bfp,$(TABLE_DIR)/table-$(v).json)

define table_ooc_rule
$$(TABLE_DIR)/ooc-$(1)-%.log: $$(TABLE_DIR)/table-$(1).json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 125 \
	  --json $$< --seed $$* --threads 2 --timing-allow-fail \
	  --report $$(TABLE_DIR)/ooc-$(1)-$$*.json --log $$@ > /dev/null
endef
$(foreach v,A B Afp Bfp,$(eval $(call table_ooc_rule,$(v))))
