# Timing view of revision 1.1 at one corner, made as the release's
source [file join [file dirname [info script]] .. dbe_top abstract.tcl]
