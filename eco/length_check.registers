# Registers whose next state the LENGTH rule changes. READY (2) and SENDING
# (3) differ in bit 0 of a slot's state, and LENGTH (5) differs from OK in
# status bits 0 and 2.
u_pointer_unit.state_q[0]*
u_pointer_unit.state_q[2]*
u_pointer_unit.state_q[4]*
u_pointer_unit.state_q[6]*
u_pointer_unit.check_status[0]*
u_pointer_unit.check_status[2]*
u_pointer_unit.transmit_ok_q*
