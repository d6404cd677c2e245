# sign-off setup slack that the derivative must keep at SS
set signoff_slack 21.2

# flow minus sign-off
set flow_signoff_gap -3.5

# The floor is held alone, so a layout that the route stage leaves above it trades the surplus for leakage.
proc setup_floor {start_slack} {
  expr {$::signoff_slack + $::flow_signoff_gap}
}

# A swap can raise an output transition by 22 to 40 %, so a swapped driver is held 8 ps inside the grade's
# 80 ps data limit.
set transition_limit 72.0
