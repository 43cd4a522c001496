# ----------------------------------------------------------------------------
# gbr_func.sdc    Functional mode constraints
# ----------------------------------------------------------------------------

set ::sdc_mode func
source [file join [file dirname [info script]] gbr.sdc]
