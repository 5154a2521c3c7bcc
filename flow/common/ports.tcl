# ============================================================================
# ports.tcl  Buffers on ports that meet logic
# ============================================================================

# Puts a buffer behind every input port whose net reaches a cell that is no
# buffer or inverter, and ahead of every output port that no buffer drives,
# and keeps it from repair. Outputs behind an inverter get one too, for
# the drive that the next level's wires need.
# Ports that only feed buffers already have one. Returns the count.
proc buffer_bare_ports {input_buffer output_buffer skip} {
    set block [ord::get_db_block]
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set skipped 0
        foreach pattern $skip {
            if {[string match $pattern $name]} {
                set skipped 1
            }
        }
        if {$skipped} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set bare 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]
                && ![string match {BUF*} [$master getName]] && ![string match {HB*} [$master getName]]
                && ![string match {INV*} [$master getName]]} {
                set bare 1
            }
            if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]
                && ![string match {BUF*} [$master getName]]} {
                set bare 1
            }
        }
        if {!$bare} continue
        set buffer [expr {[$bterm getIoType] eq "INPUT" ? $input_buffer : $output_buffer}]
        set cell [insert_buffer -buffer_cell $buffer -net [$net getName] \
            -buffer_name port_buffer -net_name port_net]
        set_dont_touch $cell
        incr count
    }
    return $count
}
