# ============================================================================
# estimate_spef.tcl
# Netlist and placement-estimated parasitics of one level
# ============================================================================

source flow/platform.tcl

set database $::env(DATABASE)
set spef     $::env(SPEF)

foreach path [list $database {*}[split [string trim [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]]]] {
  if {$path ne "" && ![file exists $path]} {
    puts "ESTIMATE FAIL: $path not found"
    exit 1
  }
}

read_db $database
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [kit_libs SS $place_vts] $macro_libs] {
  read_liberty $lib
}
if {[info exists ::env(EXTRA_LIBS)]} {
  foreach lib $::env(EXTRA_LIBS) {
    read_liberty $lib
  }
}

# Same wire model as the flow's placement reports
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $spef

if {![file exists $spef] || [file size $spef] == 0} {
  puts "ESTIMATE FAIL: no SPEF written for $database"
  exit 1
}
# Netlist from the same database, so that every SPEF name is found in it
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
  write_verilog $::env(NETLIST)
}
puts "Wrote $spef from $database"
