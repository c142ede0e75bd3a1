# Flow gates on bad inputs

set flow_dir [file normalize flow]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl
set block lbc_port
source $flow_dir/$block/setup.tcl
set out $::env(OUT)
set_thread_count $::env(THREADS)

read_db $out/3_place.odb
read_lef -library $kit_dir/lef/fakeregfile_128x64.lef
define_corners ss
foreach lib [kit_liberty SS $vts] {
  read_liberty -corner ss $lib
}
set case $::env(CASE)

# Expect a gate to stop with its message id
proc expect_gate {name id script} {
  set failed [catch {uplevel 1 $script} message]
  if {$failed && [regexp "FLW-0*$id" $message]} {
    puts "PASS  $name: the gate stopped with FLW-$id"
    exit 0
  }
  if {$failed} {
    puts "FAIL  $name: stopped, but not by FLW-$id: $message"
  } else {
    puts "FAIL  $name: the gate let the bad input through"
  }
  exit 1
}

switch $case {
  unmatched_constraint {
    # a constraint that matches nothing
    expect_gate $case 102 {
      read_constraints tests/cases/sdc_unmatched_port.sdc
    }
  }
  unconstrained_endpoint {
    # port delays missing
    expect_gate $case 103 {
      read_sdc tests/cases/sdc_clocks_only.sdc
      gate_constraints
    }
  }
  illegal_macro {
    # a macro off the manufacturing grid and over the die's edge
    expect_gate $case 104 {
      set block_db [ord::get_db_block]
      set master [[ord::get_db] findMaster fakeregfile_128x64]
      set macro [odb::dbInst_create $block_db $master bad_macro]
      $macro setLocation 1 1
      $macro setPlacementStatus PLACED
      gate_macros
    }
  }
  unconnected_supply {
    # the VDD grid removed, so no cell reaches a supply wire
    expect_gate $case 109 {
      set vdd [[ord::get_db_block] findNet VDD]
      foreach swire [$vdd getSWires] {
        odb::dbSWire_destroy $swire
      }
      gate_supplies
    }
  }
}
puts "FAIL  unknown case $case"
exit 1
