# All levels linked at one corner

source [file dirname [info script]]/../flat_timing/link.tcl
source [file dirname [info script]]/paths.tcl
