yosys -import

set block_name $::env(BLOCK)
set out_dir $::env(OUT_DIR)
set platform_dir $::env(PLATFORM_DIR)
file mkdir $out_dir/reports

proc kit_liberty_files {process vt} {
  set dir $::platform_dir/lib/NLDM
  set files {}
  foreach group {AO OA SIMPLE} {
    lappend files $dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
  }
  lappend files $dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  lappend files $dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  return $files
}

# LIBRARIES
# Mapping uses the slow corner. The RVT set stays readable because the
# clock gate wrapper instantiates ICGx1_ASAP7_75t_R by name.
set map_libs {}
foreach vt $::env(SYNTH_VT) {
  lappend map_libs {*}[kit_liberty_files SS $vt]
}
set known_libs [lsort -unique [concat $map_libs [kit_liberty_files SS RVT] $::env(MACRO_LIBS)]]
foreach lib $known_libs {
  read_liberty -lib -overwrite $lib
}

# READ
set slang_args [list -D SYNTHESIS --top $block_name --ignore-assertions]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
set unit_modules {}
if {$block_name eq "rtu_tile"} {
  set unit_modules {rtu_fmul* rtu_fadd*}
  lappend slang_args --keep-hierarchy
}
read_slang {*}$slang_args {*}$::env(VERILOG_FILES)
setattr -unset init
hierarchy -check -top $block_name

# KEPT REGISTERS
# Registers that the RTL duplicates on purpose (an operand select for each
# unit, a kind bit and a reset for each tile) stay apart. Without the keep,
# opt_merge folds flops of one input into one flop with all their loads.
if {[info exists ::env(SYNTH_KEEP_REGISTERS)] && $::env(SYNTH_KEEP_REGISTERS) ne {}} {
  yosys proc
  foreach pattern $::env(SYNTH_KEEP_REGISTERS) {
    setattr -set keep 1 w:$pattern %ci1 t:\$dff %i
  }
}

# GENERIC
# The floating-point units go through ABC as modules of their own and are
# flattened after it. ABC relaxes every path up to the slowest one of the
# netlist it maps, so in one flat tile the unit stages took on the delay of
# the slowest tile logic.
if {$unit_modules ne {}} {
  setattr -mod -set keep_hierarchy 1 {*}$unit_modules
}
set extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $block_name -flatten -noabc -extra-map $extra_map
chformal -remove
delete t:\$print

# Every flop takes the name of the register bit it holds, so that stage
# suffixes (_s<N>) survive into the netlist and the scan swap.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# FLOPS
# DFFHQx4 has no scan twin, so flops map onto DFFHQN with an inverter.
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set primary [lindex $::env(SYNTH_VT) 0]
dfflibmap -liberty [lindex [kit_liberty_files SS $primary] end] {*}$dont_use
opt
setundef -zero

# LOGIC
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_[dict get {LVT L RVT R SLVT SL} $primary]"
puts $file "set_load 3.898"
close $file
set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use \
  -constr $constraints -D $::env(CLOCK_PERIOD_PS)

# NETLIST
if {$unit_modules ne {}} {
  setattr -mod -unset keep_hierarchy
  flatten
}
splitnets
opt_clean -purge
set tag [dict get {LVT L RVT R SLVT SL} $primary]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y
check -assert -mapped

set stat_args {}
foreach lib $known_libs {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
