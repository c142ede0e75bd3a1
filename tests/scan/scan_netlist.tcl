# Scan netlist and chain order

set block_name $::env(BLOCK)
set out $::env(OUT)
set odb $::env(SCAN_DB)
set work $::env(WORK)
set flow_dir [file normalize [file dirname [info script]]/../../flow]
source $flow_dir/lib/kit.tcl
source $flow_dir/$block_name/setup.tcl

# Read the kit and the database
# One corner is enough: Liberty only tells buffers and inverters apart.
puts "scan: reading $odb"
read_kit $vts {tt} $macro_lefs $macro_libs
read_db $odb
set block [ord::get_db_block]

# Write the netlist without physical cells, and the Liberty files that
# give the cell models
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/$block_name.v
set handle [open $work/$block_name.liberty w]
puts $handle [join [kit_liberty TT $vts] \n]
close $handle
puts "scan: netlist written to $work/$block_name.v"

# Sort the masters into scan flops, buffers, inverters and blocks
set kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $kinds $name]} {
    continue
  }
  set kind other
  if {[$master isBlock]} {
    set kind block
  } elseif {[$master findMTerm SI] ne "NULL" && [$master findMTerm QN] ne "NULL"} {
    set kind flop
  } else {
    set cells [get_lib_cells -quiet */$name]
    if {[llength $cells] > 0} {
      set cell [lindex $cells 0]
      if {[$cell is_buffer]} {
        set kind buffer
      } elseif {[$cell is_inverter]} {
        set kind inverter
      }
    }
  }
  dict set kinds $name $kind
}

# Scan terminals reached from a net through buffers and inverters
# A terminal is a scan flop's SI, a block's scan_in bit or a scan_out port,
# each with the number of inverters passed on the way.
proc scan_terminals {net} {
  global kinds
  set terminals {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverters
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend terminals [list port $index $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [dict get $kinds [[$inst getMaster] getName]] {
        flop {
          if {$pin eq "SI"} {
            lappend terminals [list flop $inst $inverters]
          }
        }
        block {
          if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
            lappend terminals [list block [list $inst $index] $inverters]
          }
        }
        buffer -
        inverter {
          set step [expr {[dict get $kinds [[$inst getMaster] getName]] eq "inverter"}]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [list [$output getNet] [expr {$inverters + $step}]]
            }
          }
        }
      }
    }
  }
  return $terminals
}

# Walk every chain from its scan_in port to a scan_out port
set chain_file [open $work/$block_name.chains w]
set on_chain [dict create]
set failures 0
set index 0
while {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set net [$scan_in getNet]
  set flops 0
  set inverters 0
  set stages {}
  set end ""
  while {$end eq ""} {
    if {$net eq "NULL"} {
      set end "open"
      break
    }
    set terminals [scan_terminals $net]
    if {[llength $terminals] != 1} {
      set end "[llength $terminals] successors on net [$net getName]"
      break
    }
    lassign [lindex $terminals 0] kind object passed
    incr inverters $passed
    switch $kind {
      port {
        set end "scan_out\[$object\]"
      }
      flop {
        set name [$object getName]
        if {[dict exists $on_chain $name]} {
          set end "loop at $name"
          break
        }
        dict set on_chain $name $index
        lappend stages "flop $name"
        incr flops
        set net [[$object findITerm QN] getNet]
      }
      block {
        lassign $object inst bit
        lappend stages "block [$inst getName] $bit"
        set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
      }
    }
  }
  if {$end ne "scan_out\[$index\]"} {
    puts "scan: chain $index from scan_in\[$index\] ends at $end"
    incr failures
  }
  puts $chain_file "chain $index end $end flops $flops inverters $inverters"
  foreach stage $stages {
    puts $chain_file "stage $index $stage"
  }
  puts "scan: chain $index traced, $flops scan flops and $inverters inverters to $end"
  incr index
}

# Count the scan flops left out of every chain
set total 0
set missing {}
foreach inst [$block getInsts] {
  if {[dict get $kinds [[$inst getMaster] getName]] eq "flop"} {
    incr total
    if {![dict exists $on_chain [$inst getName]]} {
      lappend missing [$inst getName]
    }
  }
}
puts $chain_file "flops $total missing [llength $missing]"

# List the block pins for the stub of each hardened block
set listed [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $listed [$master getName]]} {
    continue
  }
  dict set listed [$master getName] 1
  if {[dict get $kinds [$master getName]] eq "block" && [$master findMTerm "scan_in\[0\]"] ne "NULL"} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        puts $chain_file "pin [$master getName] [$mterm getName] [$mterm getIoType]"
      }
    }
  }
}
close $chain_file

if {[llength $missing] > 0} {
  puts "scan: [llength $missing] of $total scan flops are on no chain, first [lindex $missing 0]"
  incr failures
}
puts "scan: $index chains, $total scan flops, trace written to $work/$block_name.chains"
if {$failures > 0} {
  puts "scan: the chain trace found $failures faults"
}
exit 0
