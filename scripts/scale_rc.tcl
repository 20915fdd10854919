# The platform's wire resistance and capacitance of every routing layer, each times a factor; vias keep theirs.
proc oban_scale_layer_rc {setrc factor} {
  set stream [open $setrc]
  set text [read $stream]
  close $stream
  set scaled 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
      set_layer_rc -layer $layer -resistance [expr {$r * $factor}] -capacitance [expr {$c * $factor}]
      incr scaled
    }
  }
  if {$scaled == 0} {
    error "OBAN: no set_layer_rc line for a layer in $setrc"
  }
  return $scaled
}
