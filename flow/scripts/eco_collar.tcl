# ----------------------------------------------------------------------
# eco_collar.tcl
# Collar select of the free-list register file's read address bit 6
# ----------------------------------------------------------------------
# Synthesis of release 1.3's top mapped the collar select of
# u_free_list.u_mem.u_macro raddr_in[6] as a NOR2 and an AOI21, with the
# select s on both, the test address t on the AOI21 and the functional
# address f on the NOR2:
#
#   n = !(s | f)             NOR2 _61332_, whose n also feeds other logic
#   raddr = !((s & t) | n)   AOI21 _85774_
#
# The collar check counts the AOI21 as two gate levels by its function,
# so the functional path crosses three, over the limit of two of the
# specification's section 9.1. This edit maps the same select as
#
#   m = s & t                AND2 eco_collar_and
#   raddr = !(n | m)         NOR2 eco_collar_nor, in the AOI21's place
#
# so that f crosses two NOR2s: with s at 1 raddr is !t, with s at 0 it is
# f, as before. Each connection is checked before the edit, and any
# other netlist stops the stage.
#
# The database is the Vt stage's routed one; the steps around the edit
# are eco.tcl's (fillers off, incremental global route, only the new
# cells legalized, the changed nets' wires destroyed), without its
# repairs. eco.tcl itself is left as it is, since its content stamps the
# ECO rounds. flow/scripts/eco_route.py then routes the changed nets.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set_thread_count $::env(NUM_CORES)

set results $::env(RESULTS_DIR)
set source_dir $::env(PBUF_ECO_SOURCE)
foreach file {6_final.odb 6_final.spef 5_route.sdc 6_1_fill.sdc} {
  if {![file exists $source_dir/$file]} {
    error "eco_collar: $source_dir/$file is missing"
  }
}

# ---- Design, parasitics and constraints ------------------------------
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_final.odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $source_dir/6_final.spef
}
set ::clock_tree_built 1
source $::env(PBUF_FLOW_SDC)
set_propagated_clock [all_clocks]

proc eco_collar_report {label} {
  puts "eco_collar: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
eco_collar_report "before"

# ---- Netlist as expected ---------------------------------------------
proc eco_collar_net {inst_name pin} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_collar: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_collar: $inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}
proc eco_collar_expect {inst_name master_pattern} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || ![string match $master_pattern [[$inst getMaster] getName]]} {
    error "eco_collar: $inst_name is not a $master_pattern"
  }
  return $inst
}

set aoi   [eco_collar_expect _85774_ AOI21x1_ASAP7_75t_*]
set nor   [eco_collar_expect _61332_ NOR2x1_ASAP7_75t_*]
set s     [eco_collar_net _85774_ A1]
set t     [eco_collar_net _85774_ A2]
set n     [eco_collar_net _85774_ B]
set raddr [eco_collar_net _85774_ Y]
if {[eco_collar_net _61332_ Y] ne $n || [eco_collar_net _61332_ A] ne $s} {
  error "eco_collar: _61332_ does not take the select and drive the AOI21's B"
}
# The read address reaches the macro through buffers only.
set net $raddr
set macro_pin ""
for {set hops 0} {$hops < 4} {incr hops} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    break
  }
  set load [[lindex $loads 0] getInst]
  if {[$load getName] eq "u_free_list.u_mem.u_macro"} {
    set macro_pin [[[lindex $loads 0] getMTerm] getName]
    break
  }
  if {![string match BUF* [[$load getMaster] getName]]} {
    break
  }
  set net [[$load findITerm Y] getNet]
}
if {$macro_pin ne "raddr_in\[6\]"} {
  error "eco_collar: the AOI21 does not drive u_free_list.u_mem.u_macro raddr_in\[6\] through buffers"
}
utl::info FLW 822 "eco_collar: select [$s getName], test address [$t getName],\
  NOR2 output [$n getName], read address [$raddr getName]"

# ---- Edit ------------------------------------------------------------
set vt [string range [[$aoi getMaster] getName] [string last _ [[$aoi getMaster] getName]] end]
set location [$aoi getLocation]
remove_fillers
global_route -start_incremental
odb::dbInst_destroy $aoi
set m [odb::dbNet_create $block eco_collar_m]
set db [ord::get_db]
set and_cell [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t$vt] eco_collar_and]
set nor_cell [odb::dbInst_create $block [$db findMaster NOR2x1_ASAP7_75t$vt] eco_collar_nor]
foreach {cell pin net} [list $and_cell A $s $and_cell B $t $and_cell Y $m \
                            $nor_cell A $n $nor_cell B $m $nor_cell Y $raddr] {
  [$cell findITerm $pin] connect $net
}
set new_cells {eco_collar_and eco_collar_nor}
foreach cell [list $and_cell $nor_cell] {
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
}

# Only the new cells move while the placer legalizes them.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---- Changed nets ----------------------------------------------------
set changed_nets {}
foreach name $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $changed_nets $net] < 0} {
      lappend changed_nets $net
    }
  }
}
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 823 "eco_collar: [llength $new_cells] cells in place of _85774_, [llength $changed_nets] nets routed again"
global_route -end_incremental
write_guides $results/6_0_eco.guide
eco_collar_report "after, new wires estimated"

# ---- Results ---------------------------------------------------------
# flow/scripts/eco_route.py routes the changed nets on these guides and
# fills.
write_db $results/6_0_eco.odb
set list [open $results/6_0_eco_cells.txt w]
puts $list [join $new_cells \n]
close $list
foreach sdc {5_route.sdc 6_1_fill.sdc} {
  file copy -force $source_dir/$sdc $results/$sdc
}
