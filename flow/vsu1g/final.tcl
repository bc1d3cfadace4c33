# Final views of the 1.0 GHz grade vsu1g: the revisions' procedures
source flow/final.tcl
