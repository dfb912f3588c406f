# Functional mode for sign-off
set sdc_mode func
source [file join [file dirname [info script]] updraft_bgs.sdc]
