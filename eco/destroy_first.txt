# Nets whose wires the revision's route destroys from its first try, besides
# the nets that the ECO script touched. The whole-block routes of this base
# (run records 015 and 018) stopped with DRT-1231 in their third pass on the
# SI pins of u_traceback.g_result[24].length[0] (net _003031_) and
# u_output_fifo.g_entry[8].stored[0] (net8248), and their repeats with these
# two nets unwired passed that point. flow/eco_route.sh reads this file
# through ECO_DESTROY_FIRST.
_003031_
net8248
