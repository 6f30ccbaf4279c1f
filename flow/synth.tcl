# ============================================================================
# synth.tcl
# Yosys synthesis of one level to a mapped netlist
# ============================================================================

yosys -import
source flow/platform.tcl
source flow/settings.tcl

set top      $::env(LEVEL)
set out_dir  $::env(OUT_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Views and RTL
# ----------------------------------------------------------------------------

set libs [kit_libs SS $synth_vts]
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs {*}$macro_libs

# Hardened partitions stay black boxes at the top
set slang_args {}
set blackbox_cells {}
foreach module $blackbox_modules($top) {
  lappend slang_args --blackboxed-module $module
  lappend blackbox_cells t:$module
}
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# The black boxes carry the partitions' local parameters, which no netlist
# reader downstream accepts on an instance
if {[llength $blackbox_cells]} {
  foreach cell [tee -q -s result.string select -list {*}$blackbox_cells] {
    set text [tee -q -s result.string dump $cell]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $text] {
      setparam -unset $name $cell
    }
  }
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Booth multipliers; the generic adders map smaller than Kogge-Stone chains
# and still leave the pipeline stages inside the period
synth -top $top -flatten -booth -noabc

chformal -remove
delete t:\$print
opt -purge

# Flops keep their register names for equivalence
yosys rename -wire t:\$_*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# DFFHQx4 has no scan twin, so flops map to DFFHQN for the later swap to SDFH
set flop_lib [lindex [kit_libs SS [lindex $synth_vts 0]] end]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero

set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load 3.9"
close $handle

set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}

# The default ABC script with a delay target. The stock flow's delay-recovery
# script made the channel about 60% larger, and this one meets the period
# after placement repair.
abc {*}$lib_args {*}$dont_use_args -constr $constraint_file -D $abc_delay_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_hi_cell H -locell $tie_lo_cell L
insbuf -buf $buffer_cell A Y

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $out_dir/synth_check.txt check
set macro_args {}
foreach lib $macro_libs {
  lappend macro_args -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$lib_args {*}$macro_args
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $out_dir/synth.v
