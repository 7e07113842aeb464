# laypnr adds a delay where inputs of a gate switch together ("Inputs that switch together" in
# report_dcalc), which sign-off's timer does not count. On the carry chains of the fitter and the warp
# it made the worst setup at SS 6.5 ps shorter than sign-off's on the same parasitics, so sessions that
# are held to sign-off's figures leave it out.
set ::sta_joint_inputs 0
