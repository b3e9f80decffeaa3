# nsukka_skew package index

package ifneeded nsukka_skew 1.0 [list source [file join $dir nsukka_skew.tcl]]
