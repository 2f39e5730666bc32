source [file join [file dirname [info script]] reset_tree.tcl]
source [file join [file dirname [info script]] .. common post_cts.tcl]

# the read-select nets of the data srams' output muxes in groups
source [file join [file dirname [info script]] .. common split_fanout.tcl]
