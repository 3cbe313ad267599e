# The pads would serve as strong buffers, and the gating, hold and drive-2
# cells are barred as in the kit's flow settings.
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

# PARASITIC ESTIMATES
source $platform/setRC.tcl
