# Final database and hand-off views

set block $::env(BLOCK)
set out $::env(OUT)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/$block/setup.tcl
set_thread_count $::env(THREADS)

# Read the routed level
read_kit $vts {ss} $macro_lefs $macro_libs
# ROUTED names the routed database when a level has ECO rounds after routing.
read_db $out/[expr {[info exists ::env(ROUTED)] ? $::env(ROUTED) : "5_route"}].odb

# Refill the rows with plain fill
# Decap cells carry M1 shapes that were placed after the router had
# finished and can sit too close to its wires. Fill cells hold only the
# rails. Every threshold flavor is offered, so each gap takes the implant
# of the cells beside it.
remove_fillers
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Count the fill and list the physical-only masters
set fill_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill_count
  }
}
puts "Fill cells placed: $fill_count"
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}

# Write the database, DEF and netlist
# Extraction drops the router's patches from the database in memory, so
# everything that carries wires is written ahead of it.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells $physical_only $out/6_final.v
set counts [report_cells $out/reports/6_final.cells.txt]
puts "Stage 6_final: [dict get $counts cells] cells, [dict get $counts macros] macros, utilization [format %.1f [dict get $counts utilization_pct]]%"

# Extract the single RC corner
# The writer only prints a note when nothing was extracted.
file delete -force $out/6_final.spef
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/6_final.spef
if {![file exists $out/6_final.spef] || [file size $out/6_final.spef] == 0} {
  utl::error FLW 110 "No parasitics were written for $block."
}
puts "Final views written to $out"
