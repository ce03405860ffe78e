# Change list for tests/eco/trial_status.patch, for flow/eco_metal.tcl.
#
# The patch makes the rejected status 8'h03, so bit 0 of the reply status register takes
#   copy_response ? response_status[0] : 1   in place of   copy_response ? response_status[0] : 0.
# In the released netlist bit 1 of the same register already takes copy_response ? response_status[1] : 1, and the
# agent holds response_status[1] at 0, so the D net of bit 1 is NOT copy_response. The new D of bit 0 is therefore
#   (D of bit 1) OR (D of bit 0) = !copy_response | (copy_response & response_status[0]),
# one spare OR2 beside the register.
spare or0 OR2x2 near u_ring_node.reply_status[0]$_SDFF_PN0_
connect or0/A pin:u_ring_node.reply_status[1]$_SDFF_PN1_/D
connect or0/B pin:u_ring_node.reply_status[0]$_SDFF_PN0_/D
connect u_ring_node.reply_status[0]$_SDFF_PN0_/D new:eco_reply_status_0
connect or0/Y new:eco_reply_status_0
