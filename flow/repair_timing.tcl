# Setup repair before detailed placement
estimate_parasitics -placement
repair_timing_helper -setup
