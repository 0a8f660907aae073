# Before the clock tree: memory clock pins off the clock nets, port buffers
# and the clk_core trunk

set block [ord::get_db_block]

# The tree builder would put the 14 memories on a tree of their own and
# balance it apart from the registers, which clocks them early and costs hold
# buffers at every input. Their clock pins leave the clock nets here and are
# hung on the leaves of the register tree once it stands (flow/cts.tcl).
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    if {[llength [$net getBTerms]] != 1} {
      error "cts_prepare.tcl: [$inst getName]/[[$iterm getMTerm] getName] is not on a clock port's net"
    }
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::memory_clock_pins] memory clock pins held off the tree"

# Port buffers
# Every signal port gets a buffer of its own. The scan ports are stitched
# after the flow buffered the ports, and repair may take a buffer away again,
# so these are held.
set dbu [$block getDbUnitsPerMicron]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set port [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $port in {clk_core clk_pkt}} {
    continue
  }
  set pins [$net getITerms]
  if {[llength $pins] == 1} {
    set cell [[lindex $pins 0] getInst]
    if {[string match BUF* [[$cell getMaster] getName]]} {
      lappend port_buffers [$cell getName]
      continue
    }
  }
  set box [$bterm getBBox]
  set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [$net getName] \
      -location $location -buffer_name port_buffer -net_name port_buffer]
  } else {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_ports $port] \
      -location $location -buffer_name port_buffer -net_name port_buffer]
  }
  lappend port_buffers [get_name $buffer]
}
set_dont_touch [get_cells $port_buffers]
puts "Clock tree: [llength $port_buffers] port buffers held"

# Trunk of clk_core
# clk_core enters mid-south under the hub. A chain of strong buffers runs it
# north and then east to the middle of its loads, where the tree starts.
set port_box [[$block findBTerm clk_core] getBBox]
set port_x [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}]
set port_y [expr {double([$port_box yMax]) / $dbu}]
set sum_x 0.0
set sum_y 0.0
set loads 0
foreach iterm [[$block findNet clk_core] getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr loads
}
set root_x [expr {$sum_x / $loads / $dbu}]
set root_y [expr {$sum_y / $loads / $dbu}]

set step 40.0
set length [expr {abs($root_y - $port_y) + abs($root_x - $port_x)}]
set stages [expr {int(ceil($length / $step)) + 1}]
set net [$block findNet clk_core]
set ::clock_trunk {}
for {set stage 0} {$stage < $stages} {incr stage} {
  set along [expr {$length * $stage / ($stages - 1)}]
  if {$along <= abs($root_y - $port_y)} {
    set x $port_x
    set y [expr {$port_y + 2.0 + ($root_y - $port_y - 2.0) * $along / abs($root_y - $port_y)}]
  } else {
    set x [expr {$port_x + ($root_x > $port_x ? 1 : -1) * ($along - abs($root_y - $port_y))}]
    set y $root_y
  }
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$net getName] \
    -location [list $x $y] -buffer_name clk_core_trunk -net_name clk_core_trunk]
  set buffer [$block findInst [get_name $buffer]]
  lappend ::clock_trunk [$buffer getName]
  set net [[$buffer findITerm Y] getNet]
}

# The trunk is held, so that the tree builder starts below it and repairs
# leave it alone.
set_dont_touch [get_cells $::clock_trunk]
puts [format "Clock tree: clk_core trunk of %d buffers from (%.1f, %.1f) to (%.1f, %.1f)" \
  $stages $port_x $port_y $root_x $root_y]
