# ----------------------------------------------------------------------------
# view_settings.tcl    Timer settings of a level's timing models
# ----------------------------------------------------------------------------

# Inputs of one gate that follow one signal are timed one by one, as
# sign-off's timer does. Timed as switching together, an AOI22 on the
# s_axis_tvalid hold path of release 1.3 read 11 ps fast at the early side.
set_joint_inputs 0
