repair_timing -setup -setup_margin 0
