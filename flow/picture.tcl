read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
    read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# layers, cells and signal nets, without the power grid; each view adds to it
proc base_view {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
}

set views {
    gui::fit
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    set resolution [expr {$height / 320.0}]

    # cells, macros and pins, without wiring or the power grid
    base_view
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Shape Types/Pins" visible true

    # The viewer draws the pin markers only with pin names on.
    gui::set_display_controls "Shape Types/Pin Names" visible true

    # macros, the SRAM in its own colour
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            gui::highlight_inst [$inst getName] [expr {[string match fakeram* [$master getName]] ? 2 : 1}]
        }
    }

    # cells of some name patterns in a third colour, the spare groups say
    if {[info exists ::env(HIGHLIGHT)]} {
        foreach inst [[ord::get_db_block] getInsts] {
            foreach pattern $::env(HIGHLIGHT) {
                if {[string match $pattern [$inst getName]]} {
                    gui::highlight_inst [$inst getName] 3
                    break
                }
            }
        }
    }

    # The viewer leaves out cells under a pixel tall, so this view is drawn
    # at twice the scale and halved by make.
    save_image -resolution [expr {$resolution / 2}] $::env(PICTURE)
    gui::clear_highlights -1

    # cells, macros, pins and signal wires, without the power grid
    base_view
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    save_image -resolution $resolution $::env(PICTURE_ROUTED)
}
gui::show $views false
