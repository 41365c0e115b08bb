set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 721 "The top has no scan_en net."
}

# SCAN SWAP
# Flops with an asynchronous reset have no scan twin, so they stay out of the
# chains, and the reset synchronizer with them.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$iterm isSpecial] } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  # The masters differ in their pins, so the flop is made anew under its own name.
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 722 "Swapped $swapped flops to scan flops."
