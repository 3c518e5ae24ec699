# Synthesis of cic at the SS corner (Yosys)
yosys -import

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Liberty at SS, LVT first: flops and the tree take the first flavour
set first_vt [lindex $::env(VT_LIST) 0]
set cell_libs {}
foreach vt $::env(VT_LIST) {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    lappend cell_libs $lib_dir/asap7sc7p5t_[string map [list % ${vt}VT_SS_nldm] $group]
  }
}
set flop_lib [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${first_vt}VT_SS_nldm_*.lib] 0]
set macro_libs {}
foreach macro $::env(MACROS) {
  lappend macro_libs $lib_dir/$macro.lib
}

set lib_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# Elaborate, one module per instance
# The RTL's parameter defaults stand, except in a trial of another row count.
set parameters {}
if {$::env(SKETCH_ROWS) != $::env(RTL_SKETCH_ROWS)} {
  lappend parameters -G SKETCH_ROWS=$::env(SKETCH_ROWS)
}
read_slang --keep-hierarchy --top cic {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top cic

# The top's own instances are the units, counted before flattening
foreach unit [split [string trim [tee -q -s result.string select -list-mod cic/c:* %M]] "\n"] {
  if {[string match *\$* $unit]} {
    setattr -mod -set keep_hierarchy 1 $unit
  }
}

# Modules built more than once (sketch rows and banks, clock gates,
# synchronizers) keep their hierarchy until the netlist is mapped. Flattened,
# equal registers of the copies would be merged into one that drives every
# copy, such as one increment register for all the sketch rows.
set copies {}
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
  dict incr copies [lindex [split $module \$] 0]
}
dict for {source count} $copies {
  if {$count > 1} {
    setattr -mod -set keep_hierarchy 1 $source\$*
  }
}

synth -top cic -flatten -run :fine
synth -top cic -flatten -noabc -run fine:check

# Flops keep their register names
splitnets
yosys rename -wire t:*DFF*

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero

set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$first_vt"
puts $file "set_load 3.9"
close $file
abc -script $::env(FLOW_DIR)/abc_delay.script {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$first_vt H -locell TIELOx1_ASAP7_75t_$first_vt L

tee -q -o $reports/synth_units.json stat -json {*}$lib_args

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$lib_args

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
