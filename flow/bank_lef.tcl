# Run-time abstract of the transition bank for its turned placements
# Usage: tclsh flow/bank_lef.tcl KIT_LEF OUTPUT_LEF

lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# Pin edge clearance
# Turned by 90 degrees, a bank's M4 pins lie along a horizontal edge and can
# only be left by a via up to M5, whose M4 pad and area patch run along that
# edge. The kit's obstruction covers the whole macro, pins included, and its
# supply stripes end 24 nm behind the pins, so the router finds no access.
# Both are moved back to 0.1 um from the pin edge, the least that the router
# took for every pin. The macro has no layout, so no drawn metal is uncovered.
set clearance 0.100

set obs_start [string first "\n  OBS" $text]
if {$obs_start < 0} {
  error "bank_lef.tcl: no obstruction in $source"
}
set pins [string range $text 0 $obs_start]
set obstructions [string range $text [expr {$obs_start + 1}] end]

set stripes [regsub -all {RECT 0\.048 } $pins "RECT [format %.3f $clearance] " pins]
set layers [regsub -all {RECT 0 0 } $obstructions "RECT $clearance 0 " obstructions]
if {$stripes == 0 || $layers == 0} {
  error "bank_lef.tcl: $source has no supply stripes or obstructions at the pin edge"
}

# Signal pins stay in front of the cleared strip
foreach {match x0 x1} [regexp -all -inline {RECT ([\d.]+) [\d.]+ ([\d.]+)} $pins] {
  if {$x0 < $clearance && $x1 > $clearance} {
    error "bank_lef.tcl: pin metal from x $x0 to $x1 crosses the cleared strip"
  }
}

file mkdir [file dirname $target]
set file [open $target w]
puts -nonewline $file "$pins$obstructions"
close $file
puts "bank_lef.tcl: $stripes supply stripes and $layers obstructions start $clearance um from the pin edge"
