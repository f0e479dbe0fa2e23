# ==============================================================================
# buffer_drop.tcl
# Removing a buffer from a routed or placed database
# ==============================================================================

# The buffer's loads move to its input net, and the buffer and its output net
# go. remove_buffers took a second buffer with the one named in run r19 and,
# under an incremental global route, stops on nets it cannot time (GRT-0703).
proc tgen_drop_buffer {inst} {
    set input  ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$input eq "" || $output eq ""} { error "tgen_drop_buffer: [$inst getName] is not a connected buffer" }
    foreach bterm [$output getBTerms] {
        error "tgen_drop_buffer: [$inst getName] drives port [$bterm getName]"
    }
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { $iterm disconnect }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
