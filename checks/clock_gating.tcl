# Clock-gating coverage of the flops
# Environment: NETLIST_FILE (a netlist of sunshine_dfa) or ODB_FILE (a database)

set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(ODB_FILE)]} {
  set source $::env(ODB_FILE)
  if {[catch {read_db $source} message]} {
    puts "FAIL cannot read $source: $message"
    exit 1
  }
} elseif {[info exists ::env(NETLIST_FILE)]} {
  set source $::env(NETLIST_FILE)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [list asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                 fakeram7_2048x39.lef fakeram7_256x32.lef fakeregfile_128x64.lef fakeregfile_64x64.lef] {
    read_lef $platform/lef/$lef
  }
  if {[catch {read_verilog $source; link_design sunshine_dfa} message]} {
    puts "FAIL cannot read $source: $message"
    exit 1
  }
} else {
  puts "FAIL neither NETLIST_FILE nor ODB_FILE is set"
  exit 1
}
set block [ord::get_db_block]

# Cell kinds by name
proc is_flop {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}
proc is_sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]}]
}
proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}
proc is_repeater {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# A flop is gated when its clock pin leads back, through buffers and inverters only, to a clock gate's output.
proc clock_gate_of {inst} {
  set net [pin_net $inst CLK]
  for {set step 0} {$step < 32} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {[is_clock_gate [$cell getMaster]]} {
      return [$cell getName]
    }
    if {![is_repeater [$cell getMaster]]} {
      return ""
    }
    set net [pin_net $cell A]
  }
  return ""
}

# The D pin's fan-in cone, a few cells deep and stopping at sequential cells, reaches the flop's own output.
# A hold mux sits within a reset gate and an inverter of D, so four levels find it. Buffers and inverters
# count as no level, so that repair buffers in the loop change nothing.
set depth_limit 4
proc feeds_back {inst depth_limit} {
  set own {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend own [[$iterm getNet] getName]
    }
  }
  if {![llength $own]} {
    return 0
  }
  set frontier [list [pin_net $inst D]]
  set seen [dict create]
  for {set level 0} {$level < $depth_limit} {incr level} {
    set next {}
    while {[llength $frontier]} {
      set frontier [lassign $frontier net]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      set cell [$driver getInst]
      if {$cell eq $inst} {
        return 1
      }
      if {[is_sequential [$cell getMaster]]} continue
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          if {[is_repeater [$cell getMaster]]} {
            lappend frontier [$iterm getNet]
          } else {
            lappend next [$iterm getNet]
          }
        }
      }
    }
    set frontier $next
  }
  foreach net $frontier {
    if {$net ne "NULL" && [$net getName] in $own} {
      return 1
    }
  }
  return 0
}

# Logic functions by cell name
# Each output becomes a sum of products (AO, AND, OR), a product of sums (OA), an XOR or a majority, and may
# be inverted. Pins of AO and OA cells form one term per letter, so AO221 is A1.A2 + B1.B2 + C.
proc pin_terms {inputs} {
  set terms [dict create]
  foreach pin $inputs {
    dict lappend terms [string index $pin 0] $pin
  }
  return [dict values $terms]
}

proc cell_function {master output} {
  set name [$master getName]
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      lappend inputs [$mterm getName]
    }
  }
  if {![regexp {^(AOI|OAI|AO|OA|NAND|NOR|AND|OR|XNOR|XOR|INV|CKINVDC|BUF|HB|MAJI|MAJ|FA|HA|TIEHI|TIELO)} $name -> kind]} {
    return ""
  }
  switch -- $kind {
    BUF - HB { return [list sop 0 [list $inputs]] }
    INV - CKINVDC { return [list sop 1 [list $inputs]] }
    AND { return [list sop 0 [list $inputs]] }
    NAND { return [list sop 1 [list $inputs]] }
    OR { return [list pos 0 [list $inputs]] }
    NOR { return [list pos 1 [list $inputs]] }
    AO { return [list sop 0 [pin_terms $inputs]] }
    AOI { return [list sop 1 [pin_terms $inputs]] }
    OA { return [list pos 0 [pin_terms $inputs]] }
    OAI { return [list pos 1 [pin_terms $inputs]] }
    XOR { return [list xor 0 [list $inputs]] }
    XNOR { return [list xor 1 [list $inputs]] }
    MAJ { return [list maj 0 [list $inputs]] }
    MAJI { return [list maj 1 [list $inputs]] }
    TIEHI { return [list one 0 {}] }
    TIELO { return [list one 1 {}] }
    FA - HA {
      set majority [expr {$kind eq "FA" ? "maj" : "sop"}]
      return [list [expr {$output eq "CON" ? $majority : "xor"}] 1 [list $inputs]]
    }
  }
  return ""
}

# Values of the three-valued evaluation: 0, 1, 2 unknown, 3 the flop's own state and 4 its inverse.
# AND and OR know that s.!s is 0 and s+!s is 1, which is how a hold mux meets its own output.
proc value_and {values} {
  set unknown 0
  set state 0
  set inverse 0
  foreach value $values {
    switch -- $value {
      0 { return 0 }
      2 { set unknown 1 }
      3 { set state 1 }
      4 { set inverse 1 }
    }
  }
  if {$state && $inverse} { return 0 }
  if {$unknown} { return 2 }
  if {$state} { return 3 }
  if {$inverse} { return 4 }
  return 1
}

proc value_or {values} {
  set unknown 0
  set state 0
  set inverse 0
  foreach value $values {
    switch -- $value {
      1 { return 1 }
      2 { set unknown 1 }
      3 { set state 1 }
      4 { set inverse 1 }
    }
  }
  if {$state && $inverse} { return 1 }
  if {$unknown} { return 2 }
  if {$state} { return 3 }
  if {$inverse} { return 4 }
  return 0
}

proc value_not {value} {
  return [lindex {1 0 2 4 3} $value]
}

proc value_xor {values} {
  set parity 0
  set symbols 0
  foreach value $values {
    switch -- $value {
      1 { set parity [expr {!$parity}] }
      2 { return 2 }
      3 { incr symbols }
      4 { incr symbols; set parity [expr {!$parity}] }
    }
  }
  if {$symbols % 2} {
    return [expr {$parity ? 4 : 3}]
  }
  return $parity
}

# Cone of one flop: cells from D back to sequential cells, ports or the level limit, in topological order
proc build_cone {inst depth_limit} {
  global cone_seen cone_cells cone_leaves cone_known
  array unset cone_seen
  set cone_cells {}
  set cone_leaves {}
  set cone_known 1
  visit_net [pin_net $inst D] 0 $depth_limit
}

proc visit_net {net level depth_limit} {
  global cone_seen cone_cells cone_leaves cone_known
  if {$net eq "NULL"} {
    return
  }
  set name [$net getName]
  if {[info exists cone_seen($name)]} {
    return
  }
  set cone_seen($name) 1
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    lappend cone_leaves $name
    return
  }
  set cell [$driver getInst]
  set master [$cell getMaster]
  set step [expr {[is_repeater $master] ? 0 : 1}]
  if {[is_sequential $master] || $level + $step > $depth_limit} {
    lappend cone_leaves $name
    return
  }
  set function [cell_function $master [[$driver getMTerm] getName]]
  if {$function eq ""} {
    set cone_known 0
    lappend cone_leaves $name
    return
  }
  lassign $function operator invert terms
  set net_terms {}
  foreach term $terms {
    set nets {}
    foreach pin $term {
      set input [pin_net $cell $pin]
      visit_net $input [expr {$level + $step}] $depth_limit
      lappend nets [expr {$input eq "NULL" ? "" : [$input getName]}]
    }
    lappend net_terms $nets
  }
  lappend cone_cells [list $name $operator $invert $net_terms]
}

# Evaluates the cone on the values already set in the array, leaving forced nets as they are
proc evaluate {cells values_name} {
  upvar $values_name value
  foreach cell $cells {
    lassign $cell out operator invert terms
    if {[info exists value($out)]} continue
    set term_values {}
    foreach term $terms {
      set inputs {}
      foreach net $term {
        lappend inputs [expr {[info exists value($net)] ? $value($net) : 2}]
      }
      lappend term_values $inputs
    }
    switch -- $operator {
      sop {
        set products {}
        foreach inputs $term_values {
          lappend products [value_and $inputs]
        }
        set result [value_or $products]
      }
      pos {
        set sums {}
        foreach inputs $term_values {
          lappend sums [value_or $inputs]
        }
        set result [value_and $sums]
      }
      xor {
        set result [value_xor [lindex $term_values 0]]
      }
      maj {
        lassign [lindex $term_values 0] a b c
        set result [value_or [list [value_and [list $a $b]] [value_and [list $b $c]] [value_and [list $a $c]]]]
      }
      one {
        set result 1
      }
    }
    set value($out) [expr {$invert ? [value_not $result] : $result}]
  }
}

# The net behind a select pin, through buffers and inverters, and the value it has when the pin has the given one
proc select_root {net_name value} {
  global block
  set net [$block findNet $net_name]
  for {set step 0} {$step < 32} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {![is_repeater [$cell getMaster]]} break
    if {[regexp {^(INV|CKINV)} [[$cell getMaster] getName]]} {
      set value [expr {!$value}]
    }
    set input [pin_net $cell A]
    if {$input eq "NULL"} break
    set net $input
  }
  return "[$net getName]=$value"
}

# Synchronous resets come from the reset controller's registers and are taken as released.
proc is_reset_register {name} {
  return [regexp {^u_reset\.[a-z_]*rst\M} $name]
}

# Hold analysis of one flop with feedback, on a cone a few levels deep
# Returns {hold KEYS} with the select nets (as root=value) that alone make D equal to the flop's state,
# {none} where the flop cannot keep one of its values, or {unknown} where the cone leaves it open.
proc hold_select {inst depth_limit} {
  global cone_cells cone_leaves cone_known
  build_cone $inst $depth_limit
  set d_net [[pin_net $inst D] getName]

  # Leaf values: own output symbolic, resets released, the rest unknown
  array set base {}
  set own {}
  foreach name $cone_leaves {
    set driver [driver_of [[ord::get_db_block] findNet $name]]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if {$cell eq $inst} {
      set base($name) [expr {$pin eq "QN" ? 4 : 3}]
      lappend own $name
    } elseif {[is_reset_register [$cell getName]]} {
      set base($name) [expr {$pin eq "QN" ? 1 : 0}]
    }
  }
  if {![llength $own]} {
    return [expr {$cone_known ? "none" : "unknown"}]
  }

  # Nets that depend on the own output
  array set depends {}
  foreach name $own {
    set depends($name) 1
  }
  set candidates {}
  foreach cell $cone_cells {
    lassign $cell out operator invert terms
    foreach net [concat {*}$terms] {
      if {[info exists depends($net)]} {
        set depends($out) 1
        break
      }
    }
  }
  foreach cell $cone_cells {
    set out [lindex $cell 0]
    if {![info exists depends($out)] && ![info exists base($out)]} {
      lappend candidates $out
    }
  }
  foreach name $cone_leaves {
    if {![info exists base($name)] && ![info exists depends($name)]} {
      lappend candidates $name
    }
  }

  # Unforced, a D that is constant or the inverse of the state cannot hold
  array set value [array get base]
  evaluate $cone_cells value
  if {$value($d_net) in {0 1 4}} {
    return none
  }
  if {$value($d_net) == 3} {
    return [list hold always]
  }

  # One select net
  set keys {}
  foreach net $candidates {
    foreach forced {0 1} {
      array unset value
      array set value [array get base]
      set value($net) $forced
      evaluate $cone_cells value
      if {$value($d_net) == 3} {
        lappend keys [select_root $net $forced]
      }
    }
  }
  if {[llength $keys]} {
    return [list hold [lsort -unique $keys]]
  }

  return unknown
}

# Bit-parallel simulation of a cone, one pattern a bit of each word
proc simulate {cells values_name mask} {
  upvar $values_name value
  foreach cell $cells {
    lassign $cell out operator invert terms
    if {[info exists value($out)]} continue
    set term_values {}
    foreach term $terms {
      set inputs {}
      foreach net $term {
        lappend inputs $value($net)
      }
      lappend term_values $inputs
    }
    switch -- $operator {
      sop {
        set result 0
        foreach inputs $term_values {
          set product $mask
          foreach input $inputs {
            set product [expr {$product & $input}]
          }
          set result [expr {$result | $product}]
        }
      }
      pos {
        set result $mask
        foreach inputs $term_values {
          set sum 0
          foreach input $inputs {
            set sum [expr {$sum | $input}]
          }
          set result [expr {$result & $sum}]
        }
      }
      xor {
        set result 0
        foreach input [lindex $term_values 0] {
          set result [expr {$result ^ $input}]
        }
      }
      maj {
        lassign [lindex $term_values 0] a b c
        set result [expr {($a & $b) | ($b & $c) | ($a & $c)}]
      }
      one {
        set result $mask
      }
    }
    set value($out) [expr {$invert ? $mask ^ $result : $result}]
  }
}

# Random words: bias 0 is even, 1 and 2 lean to 0, -1 and -2 lean to 1
set pattern_bits 256
set pattern_mask [expr {(1 << $pattern_bits) - 1}]
expr {srand(7)}
proc random_word {} {
  global pattern_bits
  set word 0
  for {set bit 0} {$bit < $pattern_bits} {incr bit 32} {
    set word [expr {($word << 32) | int(rand() * 4294967296.0)}]
  }
  return $word
}
proc biased_word {bias} {
  global pattern_mask
  set count [lindex {1 2 5} [expr {abs($bias)}]]
  set word [expr {$bias < 0 ? 0 : $pattern_mask}]
  for {set draw 0} {$draw < $count} {incr draw} {
    if {$bias < 0} {
      set word [expr {$word | [random_word]}]
    } else {
      set word [expr {$word & [random_word]}]
    }
  }
  return $word
}

# Whole-cone analysis of a flop that the short cone leaves open, back to flops, ports and macros.
# Returns {none} where the flop cannot keep one of its values, {hold KEYS} where single nets are proved
# to hold it, {free} where random patterns show for every net and value of the cone a case in which D
# differs from the state, so that no single net can hold it, or {unknown}. Given keys (root=value), only
# those are tried.
proc whole_cone {inst {keys {}}} {
  global cone_cells cone_leaves cone_known cone_seen pattern_mask
  build_cone $inst 1000
  if {!$cone_known} {
    return unknown
  }
  set d_net [[pin_net $inst D] getName]

  # Leaves: own outputs, released resets and free inputs
  set own_q {}
  set own_qn {}
  set fixed [dict create]
  foreach name $cone_leaves {
    set driver [driver_of [[ord::get_db_block] findNet $name]]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if {$cell eq $inst} {
      if {$pin eq "QN"} {
        lappend own_qn $name
      } else {
        lappend own_q $name
      }
    } elseif {[is_reset_register [$cell getName]]} {
      dict set fixed $name [expr {$pin eq "QN" ? 1 : 0}]
    }
  }
  if {![llength $own_q] && ![llength $own_qn]} {
    return none
  }

  # A state that D never keeps, whatever the other inputs
  foreach state {0 1} {
    array unset value
    foreach name $own_q {
      set value($name) $state
    }
    foreach name $own_qn {
      set value($name) [expr {!$state}]
    }
    dict for {name level} $fixed {
      set value($name) $level
    }
    evaluate $cone_cells value
    if {$value($d_net) == !$state} {
      return none
    }
  }

  # Refutation by random patterns. A net that the released resets hold constant never takes its
  # other value, so that value is no select.
  array unset base
  foreach name $own_q {
    set base($name) 3
  }
  foreach name $own_qn {
    set base($name) 4
  }
  dict for {name level} $fixed {
    set base($name) $level
  }
  array unset value
  array set value [array get base]
  evaluate $cone_cells value
  set nets {}
  foreach cell $cone_cells {
    lappend nets [lindex $cell 0]
  }
  foreach name $cone_leaves {
    if {$name ni $own_q && $name ni $own_qn && ![dict exists $fixed $name]} {
      lappend nets $name
    }
  }
  set open [dict create]
  foreach net $nets {
    if {[info exists value($net)] && $value($net) in {0 1}} continue
    dict set open $net {0 1}
  }
  if {[llength $keys]} {
    set open [dict create]
    foreach key $keys {
      regexp {^(.*)=([01])$} $key -> net level
      if {[info exists cone_seen($net)]} {
        dict lappend open $net $level
      }
    }
  }
  for {set round 0} {$round < 24 && [dict size $open]} {incr round} {
    array unset pattern
    set state [random_word]
    foreach name $own_q {
      set pattern($name) $state
    }
    foreach name $own_qn {
      set pattern($name) [expr {$pattern_mask ^ $state}]
    }
    dict for {name level} $fixed {
      set pattern($name) [expr {$level ? $pattern_mask : 0}]
    }
    foreach name $cone_leaves {
      if {![info exists pattern($name)]} {
        set pattern($name) [biased_word [expr {int(rand() * 5) - 2}]]
      }
    }
    set pattern() [random_word]
    simulate $cone_cells pattern $pattern_mask
    set differs [expr {$pattern($d_net) ^ $state}]
    dict for {net values} $open {
      set left {}
      foreach level $values {
        set seen [expr {$level ? $pattern($net) : $pattern_mask ^ $pattern($net)}]
        if {!($seen & $differs)} {
          lappend left $level
        }
      }
      if {[llength $left]} {
        dict set open $net $left
      } else {
        dict unset open $net
      }
    }
  }
  if {![dict size $open]} {
    return free
  }

  # The nets that no pattern refuted go to the solver: unsat proves that the value holds the flop
  set index [dict create]
  set lines {}
  foreach name $cone_leaves {
    dict set index $name v[dict size $index]
    if {$name in $own_q} {
      lappend lines "(define-fun [dict get $index $name] () Bool state)"
    } elseif {$name in $own_qn} {
      lappend lines "(define-fun [dict get $index $name] () Bool (not state))"
    } elseif {[dict exists $fixed $name]} {
      lappend lines "(define-fun [dict get $index $name] () Bool [expr {[dict get $fixed $name] ? "true" : "false"}])"
    } else {
      lappend lines "(declare-const [dict get $index $name] Bool)"
    }
  }
  dict set index "" v[dict size $index]
  lappend lines "(declare-const [dict get $index {}] Bool)"
  foreach cell $cone_cells {
    lassign $cell out operator invert terms
    set groups {}
    foreach term $terms {
      set inputs {}
      foreach net $term {
        lappend inputs [dict get $index $net]
      }
      lappend groups $inputs
    }
    switch -- $operator {
      sop - pos {
        set inner [expr {$operator eq "sop" ? "and" : "or"}]
        set outer [expr {$operator eq "sop" ? "or" : "and"}]
        set parts {}
        foreach inputs $groups {
          lappend parts [expr {[llength $inputs] > 1 ? "($inner $inputs)" : [lindex $inputs 0]}]
        }
        set function [expr {[llength $parts] > 1 ? "($outer [join $parts])" : [lindex $parts 0]}]
      }
      xor {
        set function [lindex $groups 0 0]
        foreach input [lrange [lindex $groups 0] 1 end] {
          set function "(xor $function $input)"
        }
      }
      maj {
        lassign [lindex $groups 0] a b c
        set function "(or (and $a $b) (and $b $c) (and $a $c))"
      }
      one {
        set function true
      }
    }
    if {$invert} {
      set function "(not $function)"
    }
    dict set index $out v[dict size $index]
    lappend lines "(define-fun [dict get $index $out] () Bool $function)"
  }
  set queries {}
  dict for {net values} $open {
    foreach level $values {
      lappend queries [list $net $level]
      set literal [expr {$level ? [dict get $index $net] : "(not [dict get $index $net])"}]
      lappend lines "(push)" "(assert (and $literal (not (= [dict get $index $d_net] state))))" "(check-sat)" "(pop)"
    }
  }
  set lines [linsert $lines 0 "(set-option :timeout 20000)" "(declare-const state Bool)"]
  if {[catch {exec z3 -smt2 -in << [join $lines \n]} answers]} {
    return unknown
  }
  if {[llength $answers] != [llength $queries]} {
    return unknown
  }
  set keys {}
  foreach query $queries answer $answers {
    switch -- $answer {
      unsat { lappend keys [select_root {*}$query] }
      sat {}
      default { return unknown }
    }
  }
  if {![llength $keys]} {
    return free
  }
  return [list hold [lsort -unique $keys]]
}

# Register of a flop: its name without the bit indices and the synthesis suffix. Indices inside the name
# stay, so that each copy of a generate loop is a register of its own.
proc register_of {name} {
  regsub {(\\?\[[0-9]+\\?\])+$} [lindex [split $name $] 0] {} register
  return [string map {\\ ""} $register]
}

# Flops whose D pin a net reaches through logic, stopping at sequential cells
proc fanout_flops {net_name} {
  global block fanout_cache
  if {[info exists fanout_cache($net_name)]} {
    return $fanout_cache($net_name)
  }
  set reached {}
  set seen [dict create]
  set frontier [list [$block findNet $net_name]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      set master [$cell getMaster]
      if {[is_sequential $master]} {
        if {[is_flop $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend reached [$cell getName]
        }
        continue
      }
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal]} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  set fanout_cache($net_name) $reached
  return $reached
}

# Tally
set flops 0
set gated 0
set plain 0
set gates [dict create]
set candidates [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_clock_gate $master] && ![dict exists $gates [$inst getName]]} {
    dict set gates [$inst getName] 0
  }
  if {![is_flop $master]} continue
  incr flops
  set gate [clock_gate_of $inst]
  if {$gate ne ""} {
    incr gated
    dict incr gates $gate
  } elseif {[feeds_back $inst $depth_limit]} {
    dict lappend candidates [register_of [$inst getName]] $inst
  } else {
    incr plain
  }
}

if {!$flops} {
  puts "FAIL no flops found in $source"
  exit 1
}
set feedback [llength [concat {*}[dict values $candidates]]]
set idle_gates [llength [lsearch -all -exact [dict values $gates] 0]]
puts [format "INFO %d flops: %d behind %d clock gates, %d ungated with a hold feedback, %d ungated without" \
  $flops $gated [dict size $gates] $feedback $plain]
if {$idle_gates} {
  puts "INFO $idle_gates clock gates drive no flop"
}

# A register with fewer ungated bits than the group width needs no gate. Each bit of a wider one is
# judged on its short cone first and on its whole cone where that leaves it open.
set group_width 4
set tried_keys 0
set tried_bits 0
set cross_holds 0
set narrow {}
set missed {}
set per_bit {}
set no_hold {}
set undecided {}
dict for {register insts} $candidates {
  if {[llength $insts] < $group_width} {
    lappend narrow [list $register [llength $insts]]
    continue
  }
  set shared [dict create]
  set short {}
  set unknown 0
  set free 0
  set cannot 0
  foreach inst $insts {
    foreach depth {4 6} {
      set result [hold_select $inst $depth]
      if {$result ne "unknown"} break
    }
    if {$result eq "unknown"} {
      set result [whole_cone $inst]
    } elseif {[lindex $result 0] eq "hold"} {
      lappend short $inst
    }
    lassign $result kind keys
    switch -- $kind {
      hold {
        foreach key $keys {
          dict lappend shared $key [$inst getName]
        }
      }
      free { incr free }
      none { incr cannot }
      default { incr unknown }
    }
  }

  # Keys of other bits
  # A bit that its short cone holds (a counter bit on its carry) was never searched further back, so
  # every key of the register is tried on the whole cone of each such bit that the key's net reaches.
  # Bits decided on the whole cone were tried on every net already, and a key that reaches fewer bits
  # than a group is skipped.
  set trials [dict create]
  dict for {key names} $shared {
    if {$key eq "always" || [llength $names] >= $group_width} continue
    regsub {=[01]$} $key {} root
    set reach [fanout_flops $root]
    set open {}
    foreach inst $short {
      set name [$inst getName]
      if {$name in $reach && $name ni $names} {
        lappend open $inst
      }
    }
    if {[llength $names] + [llength $open] < $group_width} continue
    foreach inst $open {
      dict lappend trials $inst $key
    }
  }
  dict for {inst keys} $trials {
    incr tried_keys [llength $keys]
    incr tried_bits
    lassign [whole_cone $inst $keys] kind held
    switch -- $kind {
      hold {
        incr cross_holds [llength $held]
        foreach key $held {
          dict lappend shared $key [$inst getName]
        }
      }
      free - none {}
      default { incr unknown }
    }
  }
  set best ""
  set members {}
  dict for {key names} $shared {
    if {[llength $names] > [llength $members]} {
      set best $key
      set members $names
    }
  }
  if {[llength $members] >= $group_width} {
    lappend missed [list $register [llength $members] [llength $insts] $best]
  } elseif {$unknown} {
    lappend undecided [list $register $unknown [llength $insts]]
  } else {
    lappend per_bit [list $register [expr {[llength $insts] - $cannot}] [llength $members]]
  }
  if {$cannot} {
    lappend no_hold [list $register $cannot]
  }
}

proc flop_total {rows index} {
  set total 0
  foreach row $rows {
    incr total [lindex $row $index]
  }
  return $total
}

foreach row [lsort -index 1 -integer -decreasing $per_bit] {
  lassign $row register count largest
  if {$count} {
    puts [format "INFO per-bit %5d  %s (at most %d bits on one select)" $count $register $largest]
  }
}
foreach row [lsort -index 1 -integer -decreasing $no_hold] {
  puts [format "INFO no hold %5d  %s" [lindex $row 1] [lindex $row 0]]
}
foreach row [lsort -index 1 -integer -decreasing $missed] {
  lassign $row register count bits select
  puts [format "MISS group   %5d  %s (%d of %d ungated bits hold on %s)" $bits $register $count $bits $select]
}
foreach row [lsort -index 1 -integer -decreasing $undecided] {
  lassign $row register count bits
  puts [format "UNDECIDED    %5d  %s (%d of %d ungated bits with no proof either way)" $count $register $count $bits]
}
puts [format "INFO %d flops in %d registers narrower than %d bits, %d per-bit flops in %d wider registers, %d flops that cannot hold" \
  [flop_total $narrow 1] [llength $narrow] $group_width [flop_total $per_bit 1] [llength $per_bit] [flop_total $no_hold 1]]
puts [format "INFO %d keys of other bits tried on %d bits held on their short cone, %d of them hold" \
  $tried_keys $tried_bits $cross_holds]

set share [expr {100.0 * $gated / $flops}]
if {[llength $missed] || [llength $undecided]} {
  puts [format "FAIL clock gating: %d of %d flops gated (%.1f%%), %d flops in %d register groups of %d or more bits with a shared enable ungated, %d flops undecided" \
    $gated $flops $share [flop_total $missed 2] [llength $missed] $group_width [flop_total $undecided 1]]
  exit 1
}
puts [format "PASS clock gating: %d of %d flops gated (%.1f%%), every register group of %d or more bits with a shared enable gated" \
  $gated $flops $share $group_width]
