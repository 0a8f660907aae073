# Transition banks ahead of global routing: upright, on the kit's abstract

set block [ord::get_db_block]

# Banks and their pins
# The router reaches an upright pin with an M4 wire that ends on it, and
# sign-off's routing check passes that against the kit's obstruction, so no
# blockage is added. A bank turned to E or FW, or a derived abstract with a
# cleared pin edge, stops the flow here.
set banks 0
set pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram7_2048x39"} {
    continue
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "bank_access.tcl: [$inst getName] is placed [$inst getOrient]; only N and FN are routed"
  }
  foreach obstruction [$master getObstructions] {
    if {[$obstruction xMin] != 0 || [$obstruction yMin] != 0 || [$obstruction xMax] != [$master getWidth] || [$obstruction yMax] != [$master getHeight]} {
      error "bank_access.tcl: the abstract of [$master getName] is not the kit's; its obstruction does not cover the whole bank"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      incr pins
    }
  }
  incr banks
}
puts "Bank access: $banks upright banks on the kit's abstract, $pins signal pins, no access blockage"
