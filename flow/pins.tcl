# Pin placement helpers

# Spread the pins evenly over one edge between two offsets (um, from the
# south or west end of that edge), each on a routing track of its layer. The
# pins are fixed, so that the placement stage's pin placer leaves them.
proc place_edge_pins {pins edge layer from to} {
  set block [ord::get_db_block]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set lx [expr {[$die xMin] / double($micron)}]
  set ly [expr {[$die yMin] / double($micron)}]
  set ux [expr {[$die xMax] / double($micron)}]
  set uy [expr {[$die yMax] / double($micron)}]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set pin_width [expr {[$tech_layer getWidth] / double($micron)}]
  set pin_length [expr {max(0.096, 4 * $pin_width)}]
  if {$edge in {west east}} {
    lassign [$grid getGridPatternY 0] origin lines pitch
    set size [list $pin_length $pin_width]
  } else {
    lassign [$grid getGridPatternX 0] origin lines pitch
    set size [list $pin_width $pin_length]
  }
  set origin [expr {$origin / double($micron)}]
  set pitch [expr {$pitch / double($micron)}]
  set count [llength $pins]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0.0}]
  if {$count > 1 && $step < $pitch} {
    utl::error FLW 901 "[llength $pins] pins do not fit between $from and $to um on the $edge edge"
  }
  set index 0
  foreach pin $pins {
    set offset [expr {$from + $index * $step}]
    set track [expr {round(($offset - $origin) / $pitch)}]
    set position [expr {$origin + $track * $pitch}]
    switch $edge {
      west  { set location [list $lx [expr {$ly + $position}]] }
      east  { set location [list $ux [expr {$ly + $position}]] }
      south { set location [list [expr {$lx + $position}] $ly] }
      north { set location [list [expr {$lx + $position}] $uy] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    foreach shape [[$block findBTerm $pin] getBPins] {
      $shape setPlacementStatus FIRM
    }
    incr index
  }
}

# Bus bits in index order, low bit first
proc bus_bits {name from to} {
  set bits {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Every bit of a port bus, low bit first, however wide the RTL makes it
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set pin [$bterm getName]
    if {$pin eq $name} {
      lappend bits [list 0 $pin]
    } elseif {[string first "$name\[" $pin] == 0 && [regexp {\[(\d+)\]$} $pin -> index]} {
      lappend bits [list $index $pin]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}
