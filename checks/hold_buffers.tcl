# Hold buffers of a layout (ODB_FILE) counted by the kind of path they pad

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Hold repair names each buffer that it inserts hold<N>, and nothing else in
# the design takes that name. A buffer that repair later resizes keeps it.
proc is_hold_buffer {inst} {
  expr {[regexp {^hold\d+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|CKBUF|INV|CKINV)} [[$inst getMaster] getName]
}

proc pin_of {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Loads behind a net, through buffers and inverters, as {instance pin} or {PORT name}
proc end_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    lappend loads [list PORT [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      lappend loads [list $inst [[$iterm getMTerm] getName]]
      continue
    }
    set output [pin_of $inst 1]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend loads {*}[end_loads [$output getNet]]
    }
  }
  return $loads
}

# Driver ahead of a net, through buffers and inverters, as {instance pin} or {PORT name}
proc start_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list PORT [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      return [list $inst [[$iterm getMTerm] getName]]
    }
    set input [pin_of $inst 0]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    return [start_driver [$input getNet]]
  }
  return {}
}

proc register_name {inst} {
  lindex [split [$inst getName] \$] 0
}

# Classes, first match wins
# reset: the driver is a reset port or a reset register of the reset controller.
# crossing: the driver is a synchronizer's first stage, or a load is its D pin.
# scan: a load is the SI pin of a scan flop. Where the same buffer also pads a
# functional load, it is counted here and once more as shared.
# functional: everything else, split by whether a load is a memory pin.
set sync_first {\.stage1(\\?\[\d+\\?\])?$}
set reset_registers {^u_reset\.(core_rst|pkt_rst|pkt_link_rst)$}
set classes {scan crossing reset functional_register functional_memory}
foreach class $classes {
  set count($class) 0
  set smallest($class) 0
}
set unclassified {}
set shared 0
set total 0
set cells 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    incr cells
  }
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr total
  set input [pin_of $inst 0]
  set output [pin_of $inst 1]
  set loads {}
  set driver {}
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    set loads [end_loads [$output getNet]]
  }
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    set driver [start_driver [$input getNet]]
  }
  if {[llength $loads] == 0 || [llength $driver] == 0} {
    lappend unclassified "[$inst getName] ([expr {[llength $driver] ? "no load" : "no driver"}])"
    continue
  }

  set class ""
  lassign $driver cell pin
  if {($cell eq "PORT" && [string match rst_* $pin]) ||
      ($cell ne "PORT" && [regexp $reset_registers [register_name $cell]])} {
    set class reset
  }
  if {$class eq ""} {
    if {$cell ne "PORT" && [regexp $sync_first [register_name $cell]]} {
      set class crossing
    }
    foreach load $loads {
      lassign $load cell pin
      if {$cell ne "PORT" && $pin eq "D" && [regexp $sync_first [register_name $cell]]} {
        set class crossing
      }
    }
  }
  if {$class eq ""} {
    set other_loads 0
    foreach load $loads {
      lassign $load cell pin
      if {$cell ne "PORT" && $pin eq "SI" && [string match SDFH* [[$cell getMaster] getName]]} {
        set class scan
      } elseif {$cell ne "PORT" || ![string match scan_out* $pin]} {
        incr other_loads
      }
    }
    if {$class eq "scan" && $other_loads > 0} {
      incr shared
    }
  }
  if {$class eq ""} {
    set class functional_register
    foreach load $loads {
      lassign $load cell pin
      if {$cell ne "PORT" && [[$cell getMaster] isBlock]} {
        set class functional_memory
      }
    }
  }
  incr count($class)
  # BUFx2 is the smallest drive of the buffer family.
  if {[string match BUFx2_* [[$inst getMaster] getName]]} {
    incr smallest($class)
  }
}

# Table
puts [format "%-22s %8s %10s" class buffers "of them x2"]
set all_smallest 0
foreach class $classes {
  puts [format "%-22s %8d %10d" $class $count($class) $smallest($class)]
  incr all_smallest $smallest($class)
}
puts [format "%-22s %8d %10d" total [expr {$total - [llength $unclassified]}] $all_smallest]
puts "hold_buffers: $shared scan buffers also pad a functional load"
puts [format "hold_buffers: %d hold buffers among %d placed cells (%.1f%%), fill and taps left out" \
  $total $cells [expr {$cells ? 100.0 * $total / $cells : 0.0}]]

if {[llength $unclassified] > 0} {
  puts "FAIL hold_buffers: [llength $unclassified] hold buffers could not be classed, first [lrange $unclassified 0 4]"
  exit 1
}
if {$cells == 0} {
  puts "FAIL hold_buffers: the database holds no placed cells"
  exit 1
}
