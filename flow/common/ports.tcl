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

# Moves the cells that an output port's net feeds inside the level onto a
# buffer of their own, driven from the port buffer's input. The port buffer
# then drives the port's wire alone, and the level's timing view gives the
# port the pin load and the clock-to-output of its own wire.
# Returns the count of split nets.
proc split_port_loads {buffer_cell} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue

        set driver ""
        set loads  {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || ![llength $loads]} continue
        if {![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
            error "split_port_loads: [$bterm getName] is driven by [[$driver getInst] getName], no port buffer"
        }
        set feed [[[$driver getInst] findITerm A] getNet]

        set name  "port_split_[string map {[ _ ] _} [$bterm getName]]"
        set split [odb::dbInst_create $block $master $name]
        set out   [odb::dbNet_create $block ${name}_net]
        [$split findITerm A] connect $feed
        [$split findITerm Y] connect $out
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $out
        }
        lassign [[$driver getInst] getLocation] x y
        $split setLocation $x $y
        $split setPlacementStatus PLACED
        incr count
    }
    return $count
}
