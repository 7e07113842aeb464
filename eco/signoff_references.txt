# Sign-off's port budget reference at each corner of the ECO's layout (DEF MD5 238b91736e18): the register
# that constraints/gme_ports.sdc picks when sign-off reads it with that corner alone, as the effective
# constraints of sign-off's functional timing give it in runs 016_eco and 017_release.
ss u_detector.u_fast.dark[13]$_DFF_P_/CLK
ff u_warp.u_seq.row_x_low[7]$_DFF_P_/CLK
