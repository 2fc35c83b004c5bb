source [file join [file dirname [info script]] .. eca_slice_func.sdc]
source [file join [file dirname [info script]] eca_slice_common.sdc]
