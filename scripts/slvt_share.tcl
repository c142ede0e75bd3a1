# SLVT share of the placed cells

set odb $::env(SLVT_DB)
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 32.0}]
set partition_odb [expr {[info exists ::env(SLVT_PARTITION_DB)] ? $::env(SLVT_PARTITION_DB) : ""}]

# Count one level's cells by flavor
# Taps, fillers and decaps are left out, since they carry no logic and
# would only dilute the share. Macros and hardened blocks have no flavor.
proc count_flavors {block} {
  set counts [dict create SLVT 0 LVT 0 RVT 0 physical 0 other 0 blocks {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict lappend counts blocks $name
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      dict incr counts physical
      continue
    }
    switch -regexp -- $name {
      {_ASAP7_75t_SL$} { dict incr counts SLVT }
      {_ASAP7_75t_L$} { dict incr counts LVT }
      {_ASAP7_75t_R$} { dict incr counts RVT }
      default { dict incr counts other }
    }
  }
  return $counts
}

proc share {counts} {
  set cells [expr {[dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts other]}]
  return [list $cells [expr {$cells ? 100.0 * [dict get $counts SLVT] / $cells : 0.0}]]
}

proc report {label counts} {
  lassign [share $counts] cells percent
  puts [format "slvt: %-22s %7d cells  SLVT %6d  LVT %6d  RVT %6d  other %d  (%d physical left out)  SLVT share %.2f%%" \
    $label $cells [dict get $counts SLVT] [dict get $counts LVT] [dict get $counts RVT] \
    [dict get $counts other] [dict get $counts physical] $percent]
  return $percent
}

# Count the level
puts "slvt: reading $odb"
read_db $odb
set block [ord::get_db_block]
set level [count_flavors $block]
set failed 0
set percent [report "[$block getName] own" $level]
if {$percent > $limit} {
  puts [format "slvt: FAIL [$block getName] own cells at %.2f%% SLVT, above the limit of %.1f%%" $percent $limit]
  set failed 1
}
if {[dict get $level other] > 0} {
  puts "slvt: FAIL [dict get $level other] cells have no flavor suffix"
  set failed 1
}

# Add each hardened block once for every instance of it
set hardened [lsort -unique [dict get $level blocks]]
set partitions [lsearch -all -inline $hardened lbc_port]
if {[llength $partitions] > 0} {
  if {$partition_odb eq "" || ![file exists $partition_odb]} {
    puts "slvt: FAIL the level holds lbc_port, and no partition database was given"
    set failed 1
  } else {
    puts "slvt: reading $partition_odb"
    set partition_db [odb::dbDatabase_create]
    odb::read_db $partition_db $partition_odb
    set partition [count_flavors [[$partition_db getChip] getBlock]]
    report "lbc_port" $partition
    set instances [llength [lsearch -all [dict get $level blocks] lbc_port]]
    set whole $level
    foreach flavor {SLVT LVT RVT physical other} {
      dict set whole $flavor [expr {[dict get $level $flavor] + $instances * [dict get $partition $flavor]}]
    }
    set percent [report "block, $instances partitions" $whole]
    if {$percent > $limit} {
      puts [format "slvt: FAIL the block is at %.2f%% SLVT, above the limit of %.1f%%" $percent $limit]
      set failed 1
    }
  }
}

if {$failed} {
  puts "SLVT FAIL"
  exit 1
}
puts [format "SLVT PASS (limit %.1f%%)" $limit]
exit 0
