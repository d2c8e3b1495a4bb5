# SETUP REPAIR
# The stock placement step repairs slew and load only. Scan enable reaches
# every flop from a north pin with 450 ps already spent outside, so its
# buffer tree is rebuilt for timing here, before legalization.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
