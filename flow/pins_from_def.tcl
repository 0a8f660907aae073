# Signal pins copied box for box from the DEF of an earlier layout (PIN_PLACEMENT_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set source [open $::env(PIN_PLACEMENT_DEF)]
set text [read $source]
close $source
if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units]} {
  error "pins_from_def.tcl: no UNITS line in $::env(PIN_PLACEMENT_DEF)"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} {
  error "pins_from_def.tcl: no PINS section in $::env(PIN_PLACEMENT_DEF)"
}
set scale [expr {double($dbu) / $def_units}]

# One box a signal pin, placed with orientation N
set boxes [dict create]
foreach entry [split $pins ";"] {
  if {![regexp {^\s*-\s+(\S+)\s} $entry -> name] || [string match "*SPECIAL*" $entry]} {
    continue
  }
  set pattern {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\s*$}
  if {[regexp -all {\+ LAYER} $entry] != 1 || ![regexp $pattern $entry -> layer x1 y1 x2 y2 x y]} {
    error "pins_from_def.tcl: pin $name is not one box placed with orientation N"
  }
  dict set boxes [string map {\\ {}} $name] [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}

set placed 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $boxes $name]} {
    error "pins_from_def.tcl: port $name has no pin in $::env(PIN_PLACEMENT_DEF)"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  lassign [dict get $boxes $name] layer x1 y1 x2 y2
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] \
    [expr {round($x2 * $scale)}] [expr {round($y2 * $scale)}]
  $bpin setPlacementStatus FIRM
  incr placed
}
if {$placed != [dict size $boxes]} {
  error "pins_from_def.tcl: $placed ports for [dict size $boxes] pins in $::env(PIN_PLACEMENT_DEF)"
}
puts "Pins: $placed signal pins placed as in $::env(PIN_PLACEMENT_DEF)"
