# sign-off setup slack of release 1.0 at SS
set signoff_slack 21.2

# Flow minus sign-off, measured on two layouts of this flow (+17.6 ps against +21.8 and +21.2 ps). The floor
# takes -3.5 ps, 0.1 ps inside the smaller gap, for the rounding of the reports.
set flow_signoff_gap -3.5

# the floor never lies below the worst slack that the layout already has
proc setup_floor {start_slack} {
  expr {max($start_slack, $::signoff_slack + $::flow_signoff_gap)}
}

# A swap can raise an output transition by 22 to 40 %, so a swapped driver is held 8 ps inside the grade's
# 80 ps data limit.
set transition_limit 72.0
