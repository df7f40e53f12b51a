yosys -import

set top $::env(TOP)
set output $::env(OUTPUT)
set reports $::env(REPORTS)
set platform build/platform/asap7
set libraries $platform/lib/NLDM

# LIBERTY
# Slow corner only. The first threshold flavour gives the flip-flops.
set cell_libraries {}
foreach flavour $::env(VT_LIST) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend cell_libraries {*}[glob $libraries/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
set flavour_tag [regsub {VT$} [lindex $::env(VT_LIST) 0] ""]
set flop_library [glob $libraries/asap7sc7p5t_SEQ_[lindex $::env(VT_LIST) 0]_SS_nldm_*.lib]
set macro_libraries {}
foreach macro $::env(MACROS) {
  lappend macro_libraries $libraries/$macro.lib
}

set liberty_arguments {}
foreach library [concat $cell_libraries $macro_libraries] {
  lappend liberty_arguments -liberty $library
}

source flow/dont_use.tcl
set dont_use_arguments {}
foreach pattern $dont_use {
  lappend dont_use_arguments -dont_use $pattern
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libraries {*}$macro_libraries

# READ
read_slang --top $top -D SYNTHESIS --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# GENERIC
synth -top $top -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# FLIP-FLOPS
# Registers keep the name of the signal they hold, bit by bit.
splitnets -driver
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty $flop_library {*}$dont_use_arguments
opt
setundef -zero

# GATES
# No adder map, so that ABC maps the carry chains for delay against the period.
set constraints [file dirname $output]/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$flavour_tag"
puts $channel "set_load 3.898"
close $channel
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_arguments {*}$dont_use_arguments \
  -constr $constraints -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$flavour_tag H -locell TIELOx1_ASAP7_75t_$flavour_tag L

# REPORTS
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$liberty_arguments
tee -o $reports/synth_stat_no_buffers.txt stat {*}$liberty_arguments t:BUFx* %n
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $output
