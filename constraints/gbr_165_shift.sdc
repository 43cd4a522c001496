# ----------------------------------------------------------------------------
# gbr_165_shift.sdc    Scan shift mode constraints
# ----------------------------------------------------------------------------

set ::sdc_mode shift
source [file join [file dirname [info script]] gbr_165.sdc]
