# Registers whose next state the minimum-inlier patch changes, and its new registers
u_fitter.state[*]
u_fitter.status[*]
u_fitter.inliers[*]
u_frontend.g_bank[*].body_q[148]
u_frontend.g_bank[*].body_q[149]
u_frontend.g_bank[*].body_q[150]
u_frontend.g_bank[*].body_q[151]
u_frontend.g_bank[*].body_q[152]
u_frontend.g_bank[*].body_q[153]
