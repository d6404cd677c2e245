# Hold repair at the ends that miss the margin alone. The router otherwise pads every end that meets hold
# narrowly, which took 990 buffers on the derivative's routed layout for one end that missed.
proc repair_missed_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
