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

# TABLE FLOORPLAN
# The four ways of one slice of a subtable sit side by side in one EBR group, so that the ways'
# selects and the write data of that slice stay inside the group. Subtables 0 and 1 are on the
# row at Y46 and 2 and 3 on the row at Y70, because the 4.26 ns RAM output leaves room for one
# short route only.
foreach {column x y} {0.0 22 46 0.1 31 46 0.2 40 46 0.3 49 46 1.0 58 46 1.1 69 46 1.2 78 46 1.3 87 46
                      2.0 22 70 2.1 31 70 2.2 40 70 2.3 49 70 3.0 58 70 3.1 69 70 3.2 78 70 3.3 87 70} {
  lassign [split $column .] subtable slice
  for {set w 0} {$w < 4} {incr w} {
    setattr -set BEL "\"X[expr {$x + 2 * $w}]/Y$y/EBR$w\"" \
      "t:DP16KD" "*/u_core.u_table.g_sub?$subtable?.g_way?$w?.g_slice?$slice?.u_ram.*" %i
  }
}

# The frame RAM's seven RAMs per field below the table on the row at Y82, left of the sram region,
# because its cycle 3 read address comes from the subtable priority.
foreach {memory first second} {handle 31 40 link 22 13} {
  for {set k 0} {$k < 7} {incr k} {
    if {$k < 4} { set x [expr {$first + 2 * $k}]; set e $k } else { set x [expr {$second + 2 * ($k - 4)}]; set e [expr {$k - 4}] }
    setattr -set BEL "\"X$x/Y82/EBR$e\"" "t:DP16KD" "*/u_core.u_table.u_$memory.mem.0.$k" %i
  }
}
select -assert-count 78 t:DP16KD a:BEL %i
tee -o $out.stat stat
write_json $out.json
