# Synthesis

yosys -import
source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# Read cells, macros and hardened blocks as black boxes
set liberty_args {}
foreach lib [kit_libs ss $synth_flavors] {
  read_liberty -lib $lib
  lappend liberty_args -liberty $lib
}
set blackbox_args {}
foreach master $macro_masters {
  read_liberty -lib [macro_lib $master ss]
  lappend blackbox_args --blackboxed-module $master
}
lappend blackbox_args --blackboxed-module ICGx1_ASAP7_75t_R

# Read the RTL
read_slang --unroll-limit 100000 --top $top_module --keep-hierarchy --ignore-assertions {*}$blackbox_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top_module

# Map each unpacked array to flops one RTL element at a time, before synthesis can merge words
# (memory_share made the top's entry_group[8] of 68 bits two words of 272, whose flop names then
# held other elements' bits), so that a flop's name is the RTL element and bit it holds
if {[info exists synth_map_arrays] && $synth_map_arrays} {
  yosys proc
  yosys memory -nowiden
}

# Keep the units, flatten the wrappers
synth -top $top_module -run :fine
# slang names each kept instance's module after its path (kvg_part_fill$kvg_part.u_fill)
foreach pattern $keep_modules {
  setattr -mod -set keep_hierarchy 1 $pattern
}
foreach pattern $flatten_modules {
  setattr -mod -unset keep_hierarchy $pattern
}
synth -top $top_module -flatten -run coarse:fine
synth -top $top_module -run fine:
opt -purge
# Name each flop after the register bit it holds (far_group[2][5]_reg), so that a revision's synthesis
# keeps the names of the registers it leaves alone and an ECO can pair its registers with the base's
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops, then logic for the clock period
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty [lindex [kit_libs ss LVT] end] {*}$dont_use_args
opt
setundef -zero
abc -D $clock_period_ps {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Check and write
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
