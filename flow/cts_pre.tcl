# ==============================================================================
# cts_pre.tcl    Before the clock tree: padding, SRAM clock pins off the tree
# ==============================================================================

source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

# The tree builder puts the macro clock pins on a tree of their own, apart
# from the registers that exchange data with the macros. The pins are taken
# off ram_clk here and hung on that clock's register tree afterwards.
cpmd_clk::detach_sram_clocks
