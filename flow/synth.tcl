yosys -import

set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macros {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x28}

# libraries
# Liberty is read unzipped into the stage folder, since abc and dfflibmap take one file per option.
set logic_libs {}
foreach vt {L R} {
  foreach group {AO INVBUF OA SIMPLE} {
    set zipped [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    set lib $out/lib/[file rootname [file tail [lindex $zipped 0]]]
    file mkdir $out/lib
    exec gzip -dc [lindex $zipped 0] > $lib
    lappend logic_libs $lib
  }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

foreach macro $macros {
  read_liberty -lib $lib_dir/$macro.lib
}
read_liberty -lib $flop_lib
foreach lib $logic_libs {
  read_liberty -lib $lib
}

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# elaboration
read_slang --top $top -G ENGINES=$::env(ENGINES) --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# reset registers
# The central and per-slice reset registers all sample the synchroniser, so synthesis would
# merge them into one flop that resets the whole block. Each bit is made a flop of its own and
# kept apart.
yosys proc
flatten
set reset_registers [list $top/w:central_rst $top/w:slice_rst %u %ci1 $top/w:central_rst $top/w:slice_rst %u %d]
simplemap {*}$reset_registers
setattr -set keep 1 {*}$reset_registers
select -assert-count [expr {1 + $::env(ENGINES)}] {*}$reset_registers

# register arrays
# Arrays are mapped to flops ahead of the generic synthesis, whose memory passes drop constant
# lanes, widen words and move address flops into read ports. The flops would then carry the names
# of the reshaped array (write_queue[0][12] held bit 32 of the RTL word), and the RTL check pairs
# registers by name.
memory_collect
memory_map

# generic synthesis
# The fine-grained mapping keeps ABC out and leaves adders to the later delay-driven ABC run,
# because the platform's full-adder map costs about 150 ps on wide sums at this period.
# State machines keep their RTL codes for the same reason. Recoded to one-hot, pending_beats[1]
# was set in state 1 and no longer held bit 1 of the count.
#
# The coarse steps are those of synth, with resource sharing in its fast mode. The fast mode
# gives the sharing pass only the simple part of the control logic. On this design it makes
# the same 45 removals and writes the same netlist, byte for byte, in 28 s instead of 261 s.
synth -top $top -flatten -noabc -nofsm -run begin:coarse
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
opt
wreduce
peepopt
opt_clean
alumacc
share -fast
opt
memory -nomap
opt_clean
synth -top $top -flatten -noabc -nofsm -run fine:
opt_clean -purge

# clock gates
# Every register bank with one enable gets an ICG. The test enable of each gate is tied to
# scan_en, so that shift reaches every gated register.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
yosys cd $top
set gates [split [string trim [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R]] "\n"]
foreach gate $gates {
  if {$gate eq ""} continue
  connect -port [lindex [split $gate /] end] SE scan_en
}
yosys cd ..
select -assert-count [llength $gates] $top/w:scan_en %co:+\[SE\] $top/t:ICGx1_ASAP7_75t_R %i
puts "clock gates: [llength $gates]"

# registers
# Register cells are named after the nets they drive, before mapping, so that the later
# netlists and the equivalence proof find them by their RTL names.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -purge

# logic
setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $::env(CLOCK_PERIOD_PS) -constr $constraints {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# checks and reports
tee -o $out/check.txt check
check -assert -mapped
set stat_args {}
foreach lib [concat $logic_libs [list $flop_lib] [lmap macro $macros { string cat $lib_dir/$macro.lib }]] {
  lappend stat_args -liberty $lib
}
tee -o $out/cells.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
