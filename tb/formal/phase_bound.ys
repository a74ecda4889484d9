# k-induction of tb/formal/phase_bound.sv on brookite_rotation_control at
# MULTS_PER_TILE = 3, with the clock gate of tb/formal/clock_gate_open.v
hierarchy -top brookite_rotation_control
proc
flatten
async2sync
opt -fast
sat -tempinduct -prove-asserts -set-init-zero -maxsteps 30 -verify
