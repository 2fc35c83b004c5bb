source [file join [file dirname [info script]] .. eca_slice_shift.sdc]
source [file join [file dirname [info script]] eca_slice_common.sdc]
