# The patch sits between two registers' cones in the top, so it is sized as
# one stage of logic within the clock period
set_max_delay 100 -from [all_inputs] -to [all_outputs]
set_load 2.0 [all_outputs]
