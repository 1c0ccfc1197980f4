..
   ===========================================================================
   galatea_pre_flow_timing.rst : flow timing against sign-off on one layout
   ===========================================================================

=========================================
Top level: flow timing against sign-off
=========================================

On the routed top of run 34 the flow's last report read setup at -0.7 ps,
while sign-off read -21.8 ps on the op ports' paths into F's ``op_head``.
Closure on the flow's figures was therefore blind. Every figure below was
read from that one layout (``5_eco.odb`` and its extracted parasitics).

1 Cause
=======

The constraints take the port budgets from the mean clock arrival at the
top's registers, through a reference pin chosen when the SDC is read. The
flow read the SDC right after the database, before any parasitics, and
chose ``u_spine.u_row_3.rsp_head[71]/CLK``, which arrives at 607.2 ps.
Sign-off reads the parasitics first and chose
``u_spine.u_foot.eg_data[32]/CLK`` at 632.6 ps. Every port budget of the flow
therefore started 25 ps early. Extraction was not the cause: the database
already held the kit's via resistances (17.2 ohm a cut on V1 to V3 down to
6.3 ohm on V8), as sign-off sets them, and sign-off's own parasitics read
into the flow's session gave +3.4 ps with the SDC read first.

2 Fix
=====

The routing, ECO and final stages read the constraints again after each
reading of parasitics. The router's own sign-off aim was tried on the same
layout and not taken: in its default form it models crosstalk, which this
sign-off does not time, and read -479.5 ps.

3 Figures
=========

The table compares the readings.

================================================ ========== =========
Reading                                          Setup      Hold
================================================ ========== =========
flow as committed, SDC before parasitics         -0.7 ps    -7.8 ps
flow's timer, sign-off's parasitics, one corner  +3.4 ps    n/a
flow with the router's sign-off aim              -479.5 ps  -95.4 ps
flow with the SDC read again after parasitics    -24.0 ps   +5.2 ps
sign-off (``--only slack``)                      -21.8 ps   +3.9 ps
================================================ ========== =========

The flow now reads within 2.2 ps of sign-off for setup and 1.3 ps for hold.
The three worst ends agree with sign-off's (``op_head[4]`` -24.0 ps,
``op_head[56]`` -23.7 ps, ``op_head[38]`` -22.8 ps). On the first layout
built with the fix (run 39), the flow read +16.2 ps and +5.2 ps, and
sign-off +23.3 ps and +4.7 ps.

4 Electrical repair after routing
=================================

A trial of the router's electrical repair on the same layout, taken back
afterwards, found 128 slew misses where sign-off saw 5, because it keeps a
margin for what routing may add, and also 945 long wires and 3,683 nets
into or over the slices that it gives sharper edges. None of these is a
limit of sign-off. It resized 3,626 cells and buffered 3,135 nets, which
explains the 7,393 nets of the earlier trial. The ECO stage now buffers
only the nets whose routed slew breaks a limit, right after their driver.
