# The router's timer adds a delay where inputs of one gate carry the same signal, which sign-off's timer does not.
# On the AO332 of fetch_req_ready that made the setup arc of the model 6.4 ps slower than flat timing at SS, so the
# timing models are written without it.
set_joint_inputs 0
