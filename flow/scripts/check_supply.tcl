# ----------------------------------------------------------------------
# check_supply.tcl
# Every supply pin on its net and the grid
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set errors {}

# ---- Supply nets and pins --------------------------------------------
set pin_layer $::env(PBUF_SUPPLY_PIN_LAYER)
foreach {net_name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] ne $type || ![$net isSpecial]} {
    lappend errors "$net_name is missing or not a special $type net"
    continue
  }
  set on_layer 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $pin_layer} {
          incr on_layer
        }
      }
    }
  }
  if {$on_layer == 0} {
    lappend errors "$net_name has no block pin on $pin_layer"
  }
}

# ---- Instance supply pins --------------------------------------------
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      if {$open < 10} {
        lappend errors "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
      incr open
    }
  }
}
if {$open} {
  lappend errors "$open supply pins unconnected in all"
}

# ---- Grid ------------------------------------------------------------
# check_power_grid stops with an error on a grid piece or a placed
# instance that the supply pins cannot reach. Cells from global placement
# overlap the rails, so a stage before legalization sets ::pbuf_rails_legal
# to 0 and only the nets are checked.
if {![llength $errors] && (![info exists ::pbuf_rails_legal] || $::pbuf_rails_legal)} {
  foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
      lappend errors "$net_name grid: $message"
    }
  }
}

if {[llength $errors]} {
  foreach error $errors {
    puts "check_supply: $error"
  }
  utl::error FLW 751 "Unconnected supply: [llength $errors] problems"
}
utl::info FLW 752 "Supplies connected"
