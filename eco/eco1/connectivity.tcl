# ----------------------------------------------------------------------------
# connectivity.tcl
# Logic connections of a database, as text
# ----------------------------------------------------------------------------

read_db $::env(IN_DB)
set block [ord::get_db_block]
set out [open $::env(CONNECTIVITY_OUT) w]

# Cells without signal pins (fill, decap, taps) are left out
foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        lappend pins "P [$inst getName] [[$iterm getMTerm] getName] [$net getName]"
    }
    if {[llength $pins] == 0} { continue }
    puts $out "I [$inst getName] [[$inst getMaster] getName]"
    puts $out [join $pins "\n"]
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set net [$bterm getNet]
    if {$net eq "NULL"} { continue }
    puts $out "B [$bterm getName] [$bterm getIoType] [$net getName]"
}

close $out
