# Functional ECO 1 settings, read after the configuration's own

# New registers and the registers whose leaf clock and chain they join
#
# Each new flop takes the clock net and scan enable of the nearest flop of
# its group, and goes into the chain just ahead of it. The packer's output
# tie flop sits with the other result port registers, so that its offset
# from the mean clock arrival stays like theirs (design review DR-14).
set eco_partners {
  {u_argmax.quad_tie*} {u_argmax.quad_class* u_argmax.quad_logit*}
  {u_argmax.arg_tie*} {u_argmax.arg_class* u_argmax.arg_logit*}
  {u_res_tx.out_tie*} {u_res_tx.out_result*}
  {u_res_tx.skid_tie*} {u_res_tx.skid_result*}
}

# Start cells that the ECO may remove: fill, and decap that stands where a new
# cell must go (DR-16 adds the tie cell of a port that the ECO drives).
set eco_removable {FILLER* DECAP*}

# Relaxation rounds that move each new cell to the mean of its pins
set eco_place_rounds 30

# The router's last pass on the touched nets
set eco_route_iterations 64

# Repair after the route, in ps: setup to this margin, hold to the
# configuration's floor (eco_hold_floor) and 3 ps more
set eco_setup_margin 30
