# Router settings for the repairs, sourced by every layout stage once its database is read
# Setup repair keeps the slack that the stage asks for and gives what lies beyond it back
# in smaller cells. In the first recovery layouts the top resized 10,050 cells after the clock
# tree to mend 5 endpoints, most of them up, on paths with over 200 ps to spare.
set_opt_config -spend_slack 1

# Hold repair on global routes mends the ends under its margin and pads none that meet it.
# Its padding for coupling had put 297 delay cells into the lane, on ends that met the margin.
set ::route_hold_options {-hold_missed_only}
