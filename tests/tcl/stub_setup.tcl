# skew_small setup with the stand-in engine

source [file join [file dirname [file normalize [info script]]] .. cases skew_small setup.tcl]
dict set setup engine [file join [file dirname [file normalize [info script]]] stub_engine.tcl]
