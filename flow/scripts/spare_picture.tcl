# Picture of spare cells: PICTURE_DEF with every spare cell highlighted
# (names spare_*), and where PICTURE_NETS names nets (an ECO's changed
# nets), those too; PICTURE_AREA (x1 y1 x2 y2 in um) is the part drawn,
# else the whole die

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set area [expr {[info exists ::env(PICTURE_AREA)] ? $::env(PICTURE_AREA) : ""}]
set nets [expr {[info exists ::env(PICTURE_NETS)] ? $::env(PICTURE_NETS) : ""}]
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible [expr {$nets ne ""}]
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible [expr {$nets eq ""}]
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    select -type Inst -name "spare_*" -highlight 0
    foreach net $nets {
        select -type Net -name $net -highlight 1
    }
    if {$area eq ""} {
        gui::fit
        save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
    } else {
        save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
    }
} false
