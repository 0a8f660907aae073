# After detailed routing: hold from the extracted wires

# Hold repair works on global-route estimates, and a short path (a scan input
# into the first flip-flop of its chain, for example) can lose 15 ps once its
# wires and the clock's are drawn. Every endpoint that the extracted layout
# shows under the margin gets a buffer in front of its pin, the buffers are
# legalized among fixed cells, and only the nets that changed are routed again.
set ::route_hold_dir $::env(RESULTS_DIR)/route_hold
file mkdir $::route_hold_dir
set ::route_hold_margin [expr {$::env(ROUTE_HOLD_MARGIN) * 1e-12}]
set ::route_hold_cell [lindex [get_lib_cells */$::env(ROUTE_HOLD_CELL)] 0]
set ::route_hold_block [ord::get_db_block]

# The port budgets count from the registers' mean clock arrival, so the
# constraints are read again once the routed clock wires are extracted. With
# both corners loaded the reference register is the one nearest the mean at
# both, while sign-off takes one corner at a time, and a port path into a late
# register can read about 5 ps less there than here.
proc route_hold_extract {stem} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::route_hold_dir/$stem.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::route_hold_dir/$stem.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(TREE_SDC_FILE)
  set_propagated_clock [all_clocks]
}

proc route_hold_short_pins {} {
  set pins [dict create]
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 100] {
    set slack [$end slack]
    if {$slack < $::route_hold_margin} {
      set name [get_full_name [$end pin]]
      if {![dict exists $pins $name] || $slack < [dict get $pins $name]} {
        dict set pins $name $slack
      }
    }
  }
  return $pins
}

proc route_hold_report {stem} {
  puts "route_hold: $stem, worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
    worst hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
}

route_hold_extract routed
route_hold_report routed

for {set round 1} {$round <= 3} {incr round} {
  set short [route_hold_short_pins]
  puts "route_hold: round $round, [dict size $short] endpoints under $::env(ROUTE_HOLD_MARGIN) ps"
  if {![dict size $short]} {
    break
  }

  # Buffers at the short endpoints
  global_route -start_incremental
  set placed_before [dict create]
  foreach inst [$::route_hold_block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set touched {}
  dict for {name slack} $short {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      puts "route_hold: $name is a port, left for sign-off to judge"
      continue
    }
    set buffer [insert_buffer -load_pins $pin -buffer_cell $::route_hold_cell \
      -buffer_name route_hold -net_name route_hold_net]
    puts "route_hold: $name at [format %.1f [expr {$slack * 1e12}]] ps, buffer [get_full_name $buffer]"
  }

  # Legalize the new cells only
  set locked {}
  foreach inst [$::route_hold_block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed_before $name]
        && [dict get $placed_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Wires of the changed nets, then the router on them
  foreach inst [$::route_hold_block getInsts] {
    if {![dict exists $placed_before [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend touched $net
        }
      }
    }
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args

  route_hold_extract round$round
  route_hold_report "after round $round"
}
