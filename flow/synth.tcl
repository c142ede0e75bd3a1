# Gilgit-LBC synthesis
yosys -import

set block $::env(BLOCK)
set out $::env(OUT)
set vts $::env(VTS)
set primary_tag [string map {LVT L RVT R SLVT SL} [lindex $vts 0]]
source [file dirname [info script]]/lib/kit.tcl

# Read cell and macro views as black boxes
set cell_libs [kit_liberty SS $vts]
foreach lib $cell_libs {
  read_liberty -lib $lib
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty -lib $kit_dir/lib/NLDM/$macro.lib
}

# Elaborate the RTL
# A hardened partition is kept as a black box at the level above it.
set slang_args [list --top $block --keep-hierarchy --ignore-assertions --no-implicit-memories]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $block

# Drop the parameters that elaboration copies onto a black box's instances
# The partition is hardened without overrides, and a placer's netlist
# reader takes no parameters on a hard block.
foreach module $::env(BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match parameter} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $parameter t:$module
  }
}

# Flatten and list the reset synchronizers, which stay out of the scan chains
flatten -scopename
set synchronizers [open $out/1_synth.reset_sync w]
foreach scope [tee -q -s result.string select -list {t:$scopeinfo} {a:module=lbc_reset_sync$*} %i] {
  puts $synchronizers [string map [list $block/ ""] $scope]
}
close $synchronizers
delete {t:$scopeinfo}

# Run generic synthesis
synth -top $block -noabc
opt -purge

# Name each flop after the register it holds
splitnets
yosys rename -wire {t:$_*DFF*}

# Map flops to plain flops that have a scan twin
# DFFHQx4 has no scan flop and the SDFH cells replace DFFHQN later.
set seq_lib $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_[lindex $vts 0]_SS_nldm_220123.lib
dfflibmap -liberty $seq_lib -dont_use *DFFHQx4* -dont_use *DFFASRHQN* -dont_use *DFFL* -dont_use *SDF* -dont_use *ICG* -dont_use *DHL* -dont_use *DLL*
opt

# Map logic for the clock period
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *SDF* *ICG* *DFFHQx4*}
set abc_args {}
foreach lib $cell_libs {
  lappend abc_args -liberty $lib
}
foreach cell $dont_use {
  lappend abc_args -dont_use $cell
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$primary_tag"
puts $constraints "set_load 3.898"
close $constraints
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $::env(PERIOD_PS) -constr $out/abc.constr {*}$abc_args

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary_tag H -locell TIELOx1_ASAP7_75t_$primary_tag L
insbuf -buf BUFx2_ASAP7_75t_$primary_tag A Y
opt_clean -purge

# Report and write the netlist
set stat_args {}
foreach lib $cell_libs {
  lappend stat_args -liberty $lib
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  lappend stat_args -liberty $kit_dir/lib/NLDM/$macro.lib
}
tee -o $out/reports/synth_stat.txt stat {*}$stat_args
tee -o $out/reports/synth_check.txt check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
