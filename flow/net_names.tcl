# A net named like an instance reads back from SPEF as that instance's pins (STA-1652), so the clock
# tree nets that share their buffer's name get a suffix.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
    if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "nets renamed: $renamed"
