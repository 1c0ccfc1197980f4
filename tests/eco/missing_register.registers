# Deliberate fault: the register list leaves out transmit_ok_q, whose next
# state the LENGTH rule changes, so the routed slice must fail equivalence.
u_pointer_unit.state_q[0]*
u_pointer_unit.state_q[2]*
u_pointer_unit.state_q[4]*
u_pointer_unit.state_q[6]*
u_pointer_unit.check_status[0]*
u_pointer_unit.check_status[2]*
