# functional constraints for the timing views, without the input driving cell
set ::top_views 1
source [file join [file dirname [info script]] func.sdc]
