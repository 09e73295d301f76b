# Two-cycle read into rotation unit 0

# relax the rotation unit 0 operand to two cycles
set_multicycle_path -setup 2 -to [get_pins u_rot0.stored_q*/D]
set_multicycle_path -hold 1 -to [get_pins u_rot0.stored_q*/D]
