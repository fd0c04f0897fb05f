# ----------------------------------------------------------------------
# scan_swap.tcl
# Plain flops replaced by SDFH scan flops
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  utl::error FLW 721 "No scan_en port to drive the scan enables"
}
set scan_enable_net [$scan_enable getNet]

# ---- Swap ------------------------------------------------------------
# DFFHQNx<n> becomes SDFHx<n> of the same Vt. Both drive QN, so the
# function is unchanged with SE low. The instance keeps its name.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 722 "No SDFHx${drive} of Vt $vt for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}

# ---- Left over -------------------------------------------------------
# A flop with a Q output or an asynchronous reset has no scan twin here.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] \
        && ![string match ICG* [$master getName]]} {
    utl::error FLW 723 "Flop [$inst getName] ([$master getName]) has no scan twin"
  }
}
utl::info FLW 724 "Swapped $swapped flops to SDFH"
