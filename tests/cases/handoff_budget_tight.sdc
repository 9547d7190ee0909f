# Offer budget tightened

# Give the top's side of the offers 900 ps in place of 400 ps
set_output_delay {*}$core_outside -max [expr {900 - $core_outside_early}] [get_ports {foffer_* loffer_*}]
