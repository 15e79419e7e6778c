# Strap plan shared by the macro placement and the power grid. M8 and M9
# straps come in VSS/VDD pairs, 1.6 um wide and 1.6 um apart, every 24 um;
# the pairs nearest the die centre stand 12 um either side of it, so the
# sensor lies between two M9 pairs and between two M8 pairs.
set strap_width 1.6
set strap_pitch 24.0
set pair_half $strap_width
set m8_pitch 8.0
set m6_width 0.576
set m7_pitch 5.376
set sram_m5_pitch 1.08

# Offset of the first VSS strap's centre from the die origin
proc strap_offset {centre pitch pair_half} {
  return [expr {fmod($centre - $pitch / 2.0 - $pair_half, $pitch)}]
}

# M7 track x = 0.016 + 0.064 n, and the top reserves n = 3k; a VSS/VDD pair
# of minimum-width straps takes n = 3k + 1 and 3k + 2 at or below x
proc free_track_pair {x} {
  set k [expr {int(floor(($x - 0.016) / 0.192))}]
  return [expr {0.016 + 0.064 * (3 * $k + 1)}]
}

# Outer edges of the M9 pairs nearest to either side of the span x0-x1
proc m9_pair_span {x0 x1 centre pitch width pair_half} {
  set offset [strap_offset $centre $pitch $pair_half]
  set west ""
  set east ""
  for {set first $offset} {$first < $x1 + $pitch} {set first [expr {$first + $pitch}]} {
    set low [expr {$first - $width / 2.0}]
    set high [expr {$first + 2 * $pair_half + $width / 2.0}]
    if {$high <= $x0} {
      set west $low
    }
    if {$low >= $x1 && $east eq ""} {
      set east $high
    }
  }
  return [list $west $east]
}
