# Flat synthesis at the slow corner (yosys -c)
yosys -import

source flow/common/kit.tcl
set design $::env(DESIGN)
set out_dir $::env(BUILD_DIR)
source flow/$design/setup.tcl

# Cells and the SRAM as black boxes, every flavour, since the RTL holds RVT
# kit cells
set all_libs [concat [kit_liberty SS {L R SL}] [list $kit_sram_lib]]
foreach lib $all_libs {
  read_liberty -lib -overwrite $lib
}

# RTL
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Generic synthesis, flattened, no adder cells. A level's synth_args add to
# it (flow/DESIGN/setup.tcl).
if {![info exists synth_args]} {
  set synth_args {}
}
synth -top $design -flatten -noabc {*}$synth_args
opt -purge
yosys rename -wire -suffix _reg {t:$_*DFF*}

set dont_use_args {}
foreach pattern $kit_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Flops: DFFHQNx1, which becomes SDFHx1 at scan insertion
dfflibmap -liberty $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt

# Logic maps to LVT only. Offered RVT too, ABC took mostly RVT at equal area
# and left repair to swap them back. SLVT stays out so that repair spends it
# only on the paths that need it.
setundef -zero
set liberty_args {}
foreach lib [kit_liberty SS L] {
  lappend liberty_args -liberty $lib
}

# ABC sees a load of about four BUFx2 inputs on every output
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx4_ASAP7_75t_R"
puts $file "set_load 3.9"
close $file
abc {*}$liberty_args {*}$dont_use_args -constr $constraints -D $clock_period_ps

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Reports and netlist
set stat_args {}
foreach lib $all_libs {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/1_synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
