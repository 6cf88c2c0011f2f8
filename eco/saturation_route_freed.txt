# Nets on which the saturation ECO's route stage stopped with DRT-1231 (a
# kept wire joins a pin away from its access points) on release 1.0's
# layout, in the order found. Generated: the stage's own list of freed nets
# (build/amalthea_ulbf_saturation/eco_routed_freed.txt) after rounds 1 and 2
# of runs saturation-2 and saturation-clean, copied here unchanged. The
# stage frees these nets before its first round, which then routes what
# those runs' third round routed; a net not listed that meets DRT-1231
# still costs a round of its own. Empty the list of names to find
# the nets again from the start.
net2739
net2658
_00373_
