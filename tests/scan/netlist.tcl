# Netlist of a placed database for the scan shift simulation
read_db $::env(SCAN_DB)

# Taps and fill have no logic, and no model.
foreach inst [[ord::get_db_block] getInsts] {
    set signals 0
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        odb::dbInst_destroy $inst
    }
}

write_verilog $::env(SCAN_SIM)/netlist.v
