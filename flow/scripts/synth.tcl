yosys -import
source flow/settings.tcl
source build/tech/platform.tcl
set out $::env(FLOW_OUT)
file mkdir $out/reports

# kit cells and macros as black boxes
set map_libs $libs(ss,$synth_flavour)
foreach lib [concat $map_libs $libs(ss,R) $macro_libs] {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

set slang_args [list --top $design_top -D SYNTHESIS --ignore-assertions --keep-hierarchy]
foreach dir $::env(RTL_INCLUDE) {
  lappend slang_args -I $dir
}
foreach define $::env(RTL_DEFINES) {
  lappend slang_args -D $define
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design_top

# register names and memory words as in the RTL
# Memories are mapped to flops before synth. Its memory step widens words, which renumbers the
# flop names, and folds read addresses into the ports, which leaves unnamed copies of the address
# registers. The attribute makes opt_clean keep a register's own net name over an assign alias,
# and -nofsm keeps the RTL state encoding.
yosys proc
setattr -set ultx_register 1 {t:$*dff*} {%co:+[Q]} w:* %i
memory -nordff -nowiden

# coarse and fine synthesis with the unit hierarchy kept, without the stock adder map
synth -top $design_top -booth -noabc -nofsm -extra-map +/choices/kogge-stone.v
opt -purge

# flop names survive mapping and flattening
splitnets
yosys rename -wire t:*DFF*

set lib_args {}
foreach lib $map_libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap {*}$lib_args {*}$dont_use_args
opt -purge

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $synth_driver"
puts $constraints "set_load $synth_load_ff"
close $constraints
abc -script flow/scripts/abc_delay.script -D $synth_delay_ps -constr $out/abc.constr {*}$lib_args {*}$dont_use_args
opt_clean -purge
splitnets

# per-unit counts before the hierarchy goes
set stat_libs {}
foreach lib [concat $map_libs $libs(ss,R) $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -q -o $out/reports/synth_stat.json stat -json -hierarchy -top $design_top {*}$stat_libs
tee -o $out/reports/synth_stat.txt stat -top $design_top {*}$stat_libs

# synchronizer flops are kept out of the scan chains
foreach module $synth_no_scan {
  setattr -set ultx_no_scan 1 ${module}*/t:*
}

flatten
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$synth_flavour H -locell TIELOx1_ASAP7_75t_$synth_flavour L
insbuf -buf BUFx2_ASAP7_75t_$synth_flavour A Y
splitnets
opt_clean -purge

# no flop has an asynchronous reset
select -assert-none t:DFFASR*
tee -o $out/reports/synth_check.txt check -assert -mapped
tee -q -o $out/synth_no_scan.txt select -list a:ultx_no_scan
tee -o $out/reports/synth_flat_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
