# Lane constraints for the closure ECO of a later revision, under the frozen top
# Not read by the flow: the closure ECO of 9821e1b read it, before the insertion ECO measured the clock
# port as the top drives it (runs/frozen_top_ingress.rst), which mended the same miss at its cause.
# It stays for that commit's layout; `make` at 9821e1b uses it.
# The frozen top's sign-off times a lane by its views, from the top's own reference register, and there
# reads ing_valid at the lane's pin later than the lane's budget of 360 ps counts: on the final layouts
# of the type-byte mend the top read -6.4 ps at u_lane0/ing_valid where the lane alone read +9.5 ps
# (runs/frozen_top_ingress.rst). The top may not move its cells or clock branches, so the later
# revision's lane takes ing_valid 12 ps later here; with the closure ECO's setup margin of 8 ps the lane
# then keeps 20 ps on those paths under its own budget. The minimum delay is the lane's own, so hold is
# judged as in sign-off.
source [file join [file dirname [info script]] qle_lane.func.sdc]
set_input_delay {*}$core_clock -max 372 [get_ports ing_valid]
