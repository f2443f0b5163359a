# ------------------------------------------------------------------
# timing_model.tcl
# Router timer settings for the hand-off timing models
# ------------------------------------------------------------------

# By default laypnr times the inputs of a gate that share one net as a
# single joint switch, which moves the AO32 arcs with A2 and A3 tied up
# to 17 ps off the kit's tables. The sign-off timer reads the tables as
# they stand, so the models do too.
set_joint_inputs 0
