yosys -import

set variant $::env(VARIANT)
set out     $::env(OUT)

# Pads come from the cell models, and the PLL and DDR cells from the black boxes, which carry
# their parameters into the netlist.
read_verilog -lib -specify +/ecp5/cells_sim.v
set cells_bb [file join [exec yosys-config --datdir] ecp5 cells_bb.v]

set sources [concat rtl/common/pd_pkg.sv \
  [lsort [lsearch -all -inline -not [glob rtl/common/*.sv] rtl/common/pd_pkg.sv]] \
  [lsort [glob rtl/shell/*.sv]] [lsort [glob rtl/core/*.sv]] [lsort [glob rtl/top/*.sv]]]
read_slang -D SYNTHESIS -G "VARIANT=\"$variant\"" --top pallet_dedup_top -v $cells_bb {*}$sources

hierarchy -top pallet_dedup_top
synth_ecp5 -nowidelut -top pallet_dedup_top
tee -o $out.stat stat
write_json $out.json
