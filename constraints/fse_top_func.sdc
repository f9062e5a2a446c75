set scan_enable 0
source [file join [file dirname [info script]] fse_top.sdc]
