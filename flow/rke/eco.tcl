# ECO edits of the top, chosen on its routed database. First the LVT driver of each output port
# whose slew is within 4 ps of its 80 ps limit at the slow corner, or over it, turns SLVT. Then the
# LVT cells on the setup paths within 2 ps of a miss at the slow corner turn SLVT, round after round,
# and any that then lies on a hold path within 3 ps of a miss at the fast corner turns back. The
# kit's LVT and SLVT cells share their footprint and pins, so no wire moves. The specification
# allows SLVT on up to 25% of the cells.
set eco_edits [choose_port_slew_swaps 4.0]
set eco_edits [concat $eco_edits [choose_vt_swaps 2.0 3.0 8 2000]]
set eco_header "LVT to SLVT on output ports within 4 ps of their slew limit and on setup paths within 2 ps at SS, none of the latter on hold paths within 3 ps at FF"
