# Swap two west pins

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set names {lk0_valid lk1_valid}

# Read both pin shapes
set shapes {}
foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "plant: no port $name" }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Give each pin the shape of the other
foreach name $names shape [lreverse $shapes] {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}$shape
    $bpin setPlacementStatus PLACED
    puts "fault: $name moved to [lrange $shape 1 end] on [[lindex $shape 0] getName]"
}

write_db $::env(DB_FILE)
