# laypnr adds a delay where inputs of a gate switch together ("Inputs that switch together" in
# report_dcalc), which sign-off's timer does not count. On the release 1.0 layout it made the worst
# setup at SS 6.6 ps shorter than sign-off's on the same parasitics (a carry chain of the warp), and
# 0.7 and 0.6 ps shorter on releases 1.1 and 1.2 (the fitter's accumulator), so sessions that are held
# to sign-off's figures leave it out.
set ::sta_joint_inputs 0
