set sdc_mode capture
source [file join [file dirname [info script]] c2d.sdc]
