# Detailed route of an ECO's changed nets alone, on a routed block.
#
# Run on a routed database, the detailed router reports spacing markers of its own on M1 of the tree's nets, which
# carry a non-default rule, and from its fourth iteration rips up every net near them, so the whole block is
# routed again. Every net that the ECO did not change is therefore shown to the router as special wiring, which
# it treats as fixed: each such net's wire is copied into special wires, its guides are set aside and its wire is
# detached, since the router clears the wire of a net it sees as special. After the route, the copies go and the
# wires and guides come back. The changed nets must have no wire and must have guides from global_route
# -end_incremental.
proc eco_route {net_names drc_report route_args} {
  set block [ord::get_db_block]

  # CHANGED NETS
  set changed [dict create]
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      error "OBAN: ECO net $name is missing or special"
    }
    if {[$net getWire] ne "NULL"} {
      error "OBAN: ECO net $name still has a wire"
    }
    if {[llength [$net getGuides]] == 0 && [$net getITermCount] + [$net getBTermCount] > 1} {
      error "OBAN: ECO net $name has no route guides"
    }
    dict set changed $name 1
  }

  # HOLD EVERY OTHER WIRE
  # One path iterator serves every net: deleting iterators inside the loop corrupted memory.
  set held {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }

    # Guides on a special net stop the router (DRT-0218)
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isConnectedToTerm] [$guide isJumper]]
      odb::dbGuide_destroy $guide
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $guides]
  }
  puts "OBAN: ECO route: [dict size $changed] nets to route, [llength $held] nets held"

  # PIN ACCESS
  # With special signal nets, stored access points crash the router as it writes its result; it finds them again.
  set last_index -1
  set masters [dict create]
  foreach inst [$block getInsts] {
    set last_index [expr {max($last_index, [$inst getPinAccessIdx])}]
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index <= $last_index} {incr index} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }

  # ROUTE
  file delete -force $drc_report
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1 {*}$route_args} message]

  # RELEASE
  foreach item $held {
    lassign $item net wire guides
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer box congested connected jumper
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsConnectedToTerm $connected
      $restored setIsJumper $jumper
    }
  }
  if {$failed} {
    error "OBAN: ECO route: detailed_route failed: $message"
  }

  # RESULT
  # The router leaves its report empty when it ends clean.
  set violations 0
  if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
  }
  set unrouted {}
  set antenna {}
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend unrouted $name
    }
    if {[check_antennas -net $name] > 0} {
      lappend antenna $name
    }
  }
  if {$violations > 0 || [llength $unrouted] > 0 || [llength $antenna] > 0} {
    error "OBAN: ECO route not clean: $violations violations ($drc_report), unrouted {$unrouted}, antennas {$antenna}"
  }
  return [dict size $changed]
}
