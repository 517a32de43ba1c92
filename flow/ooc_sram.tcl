yosys -import

set variant $::env(VARIANT)
set out     $::env(OUT)
set params  [expr {$variant eq "A" ? {-G NTAPS=4 -G NTOOL=2} : {-G NTAPS=5 -G NTOOL=1}}]

read_verilog -lib -specify +/ecp5/cells_sim.v
set cells_bb [file join [exec yosys-config --datdir] ecp5 cells_bb.v]
read_slang -D SYNTHESIS {*}$params --top pd_sram -v $cells_bb \
  rtl/common/pd_pkg.sv rtl/common/pd_sync.sv rtl/common/pd_reset_sync.sv rtl/common/pd_reset_stage.sv rtl/common/pd_async_fifo.sv \
  rtl/common/pd_oddr.sv rtl/shell/pd_sram_io.sv rtl/shell/pd_sram_reader.sv rtl/shell/pd_sram.sv

synth_ecp5 -nowidelut -top pd_sram
tee -o $out.stat stat

# Pads, the forwarded clock's DDR cell and I/O registers need real pins, so out of context the
# pad cells go and the registers stay in the fabric.
setattr -unset syn_useioff w:* c:*
delete t:ODDRX1F t:TRELLIS_IO
write_json $out.json
