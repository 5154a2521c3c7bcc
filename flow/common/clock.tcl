# ============================================================================
# clock.tcl  SRAM clock pins for the clock tree stage
# ============================================================================

# The clock pins of every instance of the given SRAM masters. The tree
# stage takes them off the register tree before clock_tree_synthesis and
# hangs them on it again afterwards, a set lead ahead of the register
# leaves, so that their inputs meet hold without buffers.
proc sram_clock_pins {masters} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "clk"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}
