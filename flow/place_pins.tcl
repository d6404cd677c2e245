# Every port stands where the pin assignment puts it, the transmit reference in the order of
# txref_pins.txt. Each pin is fixed, so that no later stage moves it.
set assignment [open $block_dir/pin_assignment.txt]
while {[gets $assignment line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line port edge corner offset layer along depth
  switch $edge {
    west { set centre [list [expr {$depth / 2}] $offset] }
    south { set centre [list $offset [expr {$depth / 2}]] }
    east { set centre [list [expr {$die_width - $depth / 2}] $offset] }
    north { set centre [list $offset [expr {$die_height - $depth / 2}]] }
    notch_west { set centre [list [expr {$notch_x - $depth / 2}] [expr {$notch_y + $offset}]] }
    notch_south { set centre [list [expr {$notch_x + $offset}] [expr {$notch_y - $depth / 2}]] }
    default { error "unknown edge $edge for $port" }
  }
  set size [expr {$edge in {west east notch_west} ? [list $depth $along] : [list $along $depth]}]
  place_pin -pin_name $port -layer $layer -pin_size $size -location $centre
  set bterm [$block findBTerm $port]
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
close $assignment
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    error "[$bterm getName] has no place in the pin assignment"
  }
}
