# ----------------------------------------------------------------------------
# gbr_165_func.sdc    Functional mode constraints
# ----------------------------------------------------------------------------

set ::sdc_mode func
source [file join [file dirname [info script]] gbr_165.sdc]
