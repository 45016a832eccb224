#------------------------------------------------------------------------------
# macro_clock.tcl  Free-running leaf for a run buffer macro's clock
#------------------------------------------------------------------------------

# A register that launches into a macro must hang off the free-running tree,
# or the macro would be clocked only when that register's gate opens. The
# leaf driver of the register's clock pin must be a tree buffer, and every
# driver from there up to the clock port a buffer or inverter. Returns the
# leaf buffer and its input net.
proc free_running_leaf {register_clock} {
    set register [[$register_clock getInst] getName]
    set leaf_buffer ""
    foreach iterm [[$register_clock getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_buffer [$iterm getInst]
        }
    }
    if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
        set kind [expr {$leaf_buffer eq "" ? "nothing" : [[$leaf_buffer getMaster] getName]}]
        error "macro clock: the leaf driver of $register is $kind, not a buffer"
    }
    foreach iterm [$leaf_buffer getITerms] {
        if {[$iterm isInputSignal]} {
            set parent [$iterm getNet]
        }
    }

    set net $parent
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
            set kind [expr {$driver eq "" ? "no driver" : "[$driver getName] ([[$driver getMaster] getName])"}]
            error "macro clock: the tree above $register passes $kind on [$net getName]"
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return [list $leaf_buffer $parent]
}
