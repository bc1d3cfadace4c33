# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(DEF_FILE)

# Drop the supply wiring, whose rails would hide the cells
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { foreach wire [$net getSWires] { odb::dbSWire_destroy $wire } }
}
save_image -resolution $::env(RESOLUTION) $::env(IMAGE_FILE)
