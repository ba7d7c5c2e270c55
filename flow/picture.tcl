# Picture of the placed design, from its DEF
set build $::env(BUILD)
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_128x64 fakeram_256x64} {
    read_lef $platform/lef/$memory.lef
}
if {$level eq "marne"} {
    read_lef $::env(LANE_BUILD)/marne_lane.lef
}
read_def $build/placed.def

# Cells, macros and regions, with the wires and the supply grid left out
set width [expr {$level eq "marne" ? 1600 : 1000}]
set picture $build/layout.png
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }
if {[info exists ::env(PICTURE)]} { set picture $::env(PICTURE) }
save_image -width $width -display_option {Layers/* false} -display_option {Instances/Physical/* false} \
    $picture
