# Pin placement along the die edges

# Spread pins evenly over a stretch of one edge, in list order from west to east or
# south to north. Vertical layers serve the south and north edges, horizontal ones
# the west and east edges.
proc place_pins_along { pins edge from to layer } {
  suppress_message PPL 70
  set die [[ord::get_db_block] getDieArea]
  set step [expr { ($to - $from) / double([llength $pins]) }]
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set length [expr { 4 * $width }]

  set position [expr { $from + $step / 2 }]
  foreach pin $pins {
    switch $edge {
      south {
        set location [list $position [ord::dbu_to_microns [$die yMin]]]
        set size [list $width $length]
      }
      north {
        set location [list $position [ord::dbu_to_microns [$die yMax]]]
        set size [list $width $length]
      }
      west {
        set location [list [ord::dbu_to_microns [$die xMin]] $position]
        set size [list $length $width]
      }
      east {
        set location [list [ord::dbu_to_microns [$die xMax]] $position]
        set size [list $length $width]
      }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr { $position + $step }]
  }
}

# Bit names of a bus, least significant first
proc bus_bits { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
