set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 920 "scan_en drives nothing, so the scan flops would have no enable"
}

# SWAP
# Each DFFHQN becomes the SDFH of its drive and Vt, and SI waits for the stitch after global placement. Both have
# only QN, so the data path keeps its polarity. The reset synchronizers' flops have an asynchronous reset, which no
# scan flop has, and stay as they are.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} $name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
      lappend kept "[$inst getName] ($name)"
    }
    continue
  }
  set master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]

  # CONNECTIONS
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst

  # REPLACEMENT
  set scan_flop [odb::dbInst_create $block $master $inst_name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::report "Scan swap: $swapped flops to SDFH, [llength $kept] sequential cells kept"
foreach name $kept {
  utl::report "Scan swap: kept $name"
}
if {$swapped == 0} {
  utl::error FLW 921 "No DFFHQN found to swap"
}
