# Kit-update ECO on the frozen routed layout

# Libraries, layout and constraints of the built tree
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_FROZEN_ODB)
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# Cells kept out: the design's own list and the kit's banned cells
set channel [open $::env(ECO_BANNED)]
set banned [split [string trim [read $channel]] "\n"]
close $channel
set kept_out [concat $::env(DONT_USE_CELLS) $banned]
set_dont_use [get_lib_cells -quiet $kept_out]

proc is_legal {name} {
  foreach pattern $::kept_out {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# Frozen state of every cell and net
set frozen_cells [dict create]
foreach inst [$block getInsts] {
  dict set frozen_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set frozen_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set frozen_nets [$net getName] [net_pins $net]
  }
}

# Timing under the new wire capacitance, before any change
proc time_extracted {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::eco_dir/$name.spef
  read_spef -corner slow $::eco_dir/$name.spef
  read_spef -corner fast $::eco_dir/$name.spef
  puts "ECO timing, $name:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}
time_extracted frozen

# Sizes within a family
# The kit names a cell's drive after its x (xp33, x1, x5p33, x12f).
proc drive {name} {
  regexp {x(p?[0-9]+(?:p[0-9]+)?)f?_ASAP7} $name -> size
  if {[string index $size 0] eq "p"} {
    set size 0$size
  }
  return [string map {p .} $size]
}

proc flavor {name} {
  regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt
  return $vt
}

proc next_size {name} {
  regexp {^([A-Z]+)} $name -> family
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set candidate [$master getName]
      if {![regexp "^${family}x" $candidate] || [flavor $candidate] ne [flavor $name] || ![is_legal $candidate]} {
        continue
      }
      if {[drive $candidate] <= [drive $name]} {
        continue
      }
      if {$best eq "" || [drive $candidate] < [drive $best]
          || ([drive $candidate] == [drive $best] && [$master getArea] < [[[ord::get_db] findMaster $best] getArea])} {
        set best $candidate
      }
    }
  }
  if {$best eq ""} {
    error "eco.tcl: no legal size above $name"
  }
  return $best
}

proc arrival {pin} {
  set late 0.0
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property [get_pins $pin] $property]
    if {$value ne "" && $value > $late} {
      set late $value
    }
  }
  return $late
}

# Four-input AOI and OAI gates
# No legal cell has their function, so each becomes an AOI21 or OAI21 behind
# a two-input helper. The helper takes the inputs that arrive first, so the
# late inputs keep a single stage.
proc split_gate {inst} {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  regexp {^(AOI|OAI)(22|211|31)x} $master_name -> kind shape
  set vt [flavor $master_name]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set and_cell AND2x2_ASAP7_75t_$vt
  set or_cell OR2x2_ASAP7_75t_$vt

  # Helper inputs and the pins of the three-input gate
  switch -- $shape {
    22 {
      if {max([arrival $name/A1], [arrival $name/A2]) < max([arrival $name/B1], [arrival $name/B2])} {
        set helper_inputs {A1 A2}
        set core_inputs {A1 B1 A2 B2}
      } else {
        set helper_inputs {B1 B2}
        set core_inputs {A1 A1 A2 A2}
      }
      set helper_cell [expr {$kind eq "AOI" ? $and_cell : $or_cell}]
      set helper_pin B
    }
    211 {
      set helper_inputs {B C}
      set core_inputs {A1 A1 A2 A2}
      set helper_cell [expr {$kind eq "AOI" ? $or_cell : $and_cell}]
      set helper_pin B
    }
    31 {
      set ordered [lsort -real -index 1 [list [list A1 [arrival $name/A1]] [list A2 [arrival $name/A2]] \
        [list A3 [arrival $name/A3]]]]
      set helper_inputs [list [lindex $ordered 0 0] [lindex $ordered 1 0]]
      set core_inputs [list A1 [lindex $ordered 2 0] B B]
      set helper_cell [expr {$kind eq "AOI" ? $and_cell : $or_cell}]
      set helper_pin A2
    }
  }
  set core_cell ${kind}21x1_ASAP7_75t_$vt

  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set helper [odb::dbInst_create $::block [[ord::get_db] findMaster $helper_cell] ${name}_helper]
  set core [odb::dbInst_create $::block [[ord::get_db] findMaster $core_cell] $name]
  set link [odb::dbNet_create $::block ${name}_helper_y]
  foreach cell [list $helper $core] {
    $cell setLocation $x $y
    $cell setOrient $orient
    $cell setPlacementStatus PLACED
  }
  foreach helper_input {A B} frozen_pin $helper_inputs {
    [$helper findITerm $helper_input] connect [dict get $nets $frozen_pin]
  }
  [$helper findITerm Y] connect $link
  foreach {core_pin frozen_pin} $core_inputs {
    [$core findITerm $core_pin] connect [dict get $nets $frozen_pin]
  }
  [$core findITerm $helper_pin] connect $link
  [$core findITerm Y] connect [dict get $nets Y]
}

# Fillers out, then the banned cells
remove_fillers
global_route -start_incremental

set swapped 0
set split 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni $banned} {
    continue
  }
  if {[regexp {^(AOI|OAI)} $master_name]} {
    split_gate $inst
    incr split
  } else {
    # Port buffers are dont_touch, which holds them against repair, not against this swap.
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [$inst getName] [next_size $master_name]
    $inst setDoNotTouch $held
    incr swapped
  }
}
puts "ECO: $swapped inverters and buffers one size up, $split AOI and OAI gates split"

# Repair under the new layer RC
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning

# Legalize new and changed cells only
proc unchanged {inst} {
  set name [$inst getName]
  if {![dict exists $::frozen_cells $name]} {
    return 0
  }
  return [expr {[dict get $::frozen_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]}]
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose cells or pins changed
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set changed [expr {![dict exists $frozen_nets [$net getName]] || [dict get $frozen_nets [$net getName]] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$changed} {
      break
    }
    set changed [expr {![unchanged [$iterm getInst]]}]
  }
  if {$changed} {
    incr touched
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO: $touched nets routed again"
global_route -end_incremental

# Detailed routing
# A pin left without access (DRT-1231) can stop the router on a net that the
# ECO did not touch. Its wires are removed and the route runs again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1} message]} {
    break
  }
  if {$attempt == 3 || ![string match *DRT-1231* $message]} {
    error $message
  }
  foreach net_name [regexp -all -inline {[^ ]+} $message] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

time_extracted eco
write_db $::env(ECO_ODB)
