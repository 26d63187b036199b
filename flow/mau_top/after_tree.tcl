# BEHIND THE TREE
# The scan order is made again by the tree's leaves, then timing is repaired.
source [file join [file dirname [info script]] scan_reorder.tcl]
source [file join [file dirname [info script]] .. repair_after_tree.tcl]
