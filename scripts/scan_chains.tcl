# Scan chains as a database holds them, for the shift simulation

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Loads of a net that take scan data, through buffers
# Hold repair puts delay cells (HB) on scan paths as well as buffers.
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
            lappend found {*}[scan_loads [output_net $inst]]
        }
    }
    return $found
}

proc reaches_port {net port} {
    if {[lsearch -exact [$net getBTerms] $port] >= 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
            && [output_net $inst] ne "NULL" && [reaches_port [output_net $inst] $port]} {
            return 1
        }
    }
    return 0
}

# The clock of a chain is the root mux that its first flop's clock leads to.
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set level 0} {$level < 60} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return unknown
        }
        if {[regexp {u_(core|far)_mux} [$driver getName] -> domain]} {
            return ${domain}_clk
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            return unknown
        }
        set net [$input getNet]
    }
    return unknown
}

set handle [open $::env(SCAN_CHAINS) w]
puts $handle "chain  clock     flops  first / last flop"
set failures 0
for {set index 0} {$index < 32} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {1} {
        set next [scan_loads $net]
        if {[llength $next] != 1} {
            break
        }
        lappend flops [lindex $next 0]
        set net [[lindex $next 0] findITerm QN]
        set net [$net getNet]
        if {[llength $flops] > 5000} {
            break
        }
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    if {[llength $flops] == 0 || ![reaches_port $net $port]} {
        puts "scan chains: chain $index does not reach scan_out\[$index\] ([llength $flops] flops traced)"
        incr failures
        continue
    }
    puts $handle [format "%5d  %-8s  %5d  %s / %s" $index [clock_of [lindex $flops 0]] [llength $flops] \
        [string map {\\ {}} [[lindex $flops 0] getName]] [string map {\\ {}} [[lindex $flops end] getName]]]
}
close $handle
if {$failures} {
    puts "scan chains: FAIL, $failures chains broken"
    exit 1
}
puts "scan chains: 32 chains traced into $::env(SCAN_CHAINS)"
