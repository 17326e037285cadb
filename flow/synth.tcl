yosys -import

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
source flow/$level/settings.tcl
file mkdir $build/reports

# kit views, slow corner, regular threshold
set liberty_files {}
foreach file {AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz
  SIMPLE_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib} {
  lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_$file
}
set sequential_library $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach file $liberty_files {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}
# every macro that the wrappers instantiate, since slang reads the partitions
# at the top too
foreach master {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256} {
  read_liberty -overwrite -setattr liberty_cell -lib $platform/lib/NLDM/$master.lib
}

# design
set slang_args [list -D SYNTHESIS --top $level --ignore-assertions]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
if {$level eq "rfc_frontend" && [info exists ::env(LANES)] && $::env(LANES) ne ""} {
  lappend slang_args -G LANES=$::env(LANES)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $level

# generic synthesis
# The stock full-adder map and the synth pass's own abc call give ripple
# adders that miss the range loop at the slow corner, so both are left out
# and the gates are mapped once, by delay, below.
set synth_args [list -top $level -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
if {$synth_booth} {
  lappend synth_args -booth
}
synth {*}$synth_args
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# synchronous resets
dfflegalize -cell {$_DFF_P_} 01 -cell {$_SDFF_P??_} 01
techmap -map flow/reset_gates.v
opt_clean

# flops
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN and later swaps to SDFH
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*} {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $sequential_library {*}$dont_use_args
opt
setundef -zero

# gates
set abc_script $build/abc.script
set stream [open $abc_script w]
puts $stream [join {strash dch "map -B 0.9" topo "stime -c" "buffer -c" "upsize -c" "dnsize -c"} "\n"]
close $stream
set abc_constraints $build/abc.constr
set stream [open $abc_constraints w]
puts $stream "set_driving_cell BUFx2_ASAP7_75t_R"
puts $stream "set_load 3.898"
close $stream
set abc_args [list -script $abc_script -constr $abc_constraints -D $abc_period_ps]
foreach file $liberty_files {
  lappend abc_args -liberty $file
}
abc {*}$abc_args {*}$dont_use_args

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# reports
tee -o $build/reports/synth_check.txt check
set stat_args {}
foreach file $liberty_files {
  lappend stat_args -liberty $file
}
foreach master $macro_masters {
  lappend stat_args -liberty $platform/lib/NLDM/$master.lib
}
tee -o $build/reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped

# short report
set stream [open $build/reports/synth_stat.txt]
set statistics [read $stream]
close $stream
regexp {(\d+) +\S+ +cells\n} $statistics -> cells
regexp {Chip area for module [^:]*: ([\d.]+)} $statistics -> area
set flops 0
foreach {line count} [regexp -all -inline -line {^ +(\d+) +\S+ +DFF\S+$} $statistics] {
  incr flops $count
}
set stream [open $build/reports/1_synth.txt w]
puts $stream "level          $level"
puts $stream "cells          $cells ($flops flops)"
puts $stream "area           $area um2, macros included"
close $stream

write_verilog -noexpr -nohex -nodec -noattr $build/1_synth.v

# OpenROAD reads no parameters on an instance. A black box carries slang's
# copy of its defaults, which the top never overrides, so they are dropped.
if {[llength $synth_blackboxes]} {
  set stream [open $build/1_synth.v]
  set netlist [read $stream]
  close $stream
  foreach module $synth_blackboxes {
    regsub -all "\n  $module #\\(.*?\n  \\) " $netlist "\n  $module " netlist
  }
  set stream [open $build/1_synth.v w]
  puts -nonewline $stream $netlist
  close $stream
}
