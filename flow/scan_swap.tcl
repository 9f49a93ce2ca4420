# Plain rising-edge flops that get a scan twin.
proc scan_candidates {} {
  global unscanned_flops
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} continue
    if {[regexp $unscanned_flops [$inst getName]]} continue
    lappend found $inst
  }
  return $found
}

proc scan_twin {master} {
  regsub {^DFFHQN} [$master getName] SDFH twin
  set found [[ord::get_db] findMaster $twin]
  if {$found eq "NULL"} {
    error "scan swap: no master $twin"
  }
  return $found
}

# Each flop is made again as its scan twin under the same name, with SE on scan_en and SI left for the stitching.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "scan swap: no net scan_en"
  }
  set count 0
  foreach inst [scan_candidates] {
    set name [$inst getName]
    set twin [scan_twin [$inst getMaster]]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr count
  }
  return $count
}
