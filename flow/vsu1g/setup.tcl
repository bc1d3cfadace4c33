# Libraries and settings of every stage of the 1.0 GHz grade vsu1g: the revisions' set-up, which reads the settings
# of this folder
source flow/setup.tcl
