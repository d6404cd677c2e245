# sign-off setup slack that the faster grade must keep at SS
set signoff_slack 0.0

# A later metal-only change must find room on the paths that it touches. The largest loss on such a path so
# far was 5.2 ps, so the floor keeps that with half again above the sign-off's limit.
set eco_margin 8.0

# The flow times on the sign-off's kind of extraction, as the derivative does, where the router's timer read
# the worst path 0.04 to 0.22 ps below the sign-off's. The floor adds 0.1 ps for the rounding of the reports.
set flow_signoff_gap 0.0
set rounding 0.1

# The floor is held alone, so a layout that the route stage leaves above it trades the surplus for leakage.
proc setup_floor {start_slack} {
  expr {$::signoff_slack + $::eco_margin + $::flow_signoff_gap + $::rounding}
}

# A swap can raise an output transition by 22 to 40 %, so a swapped driver is held 8 ps inside the grade's
# 80 ps data limit.
set transition_limit 72.0
