# Scan shift mode for sign-off
set sdc_mode shift
source [file join [file dirname [info script]] updraft_bgs.sdc]
