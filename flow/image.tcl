# Picture of the placed design, for 'openroad -gui' with QT_QPA_PLATFORM=offscreen.
# save_image needs an explicit area there. IMAGE_ODB and IMAGE_OUT name another database and
# picture; a routed database shows its signal and clock wires on M2 to M7 as well.

source $::env(GRADE2_TCL)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set odb [expr {[info exists ::env(IMAGE_ODB)] ? $::env(IMAGE_ODB) : "$results/3_place.odb"}]
set out [expr {[info exists ::env(IMAGE_OUT)] ? $::env(IMAGE_OUT) : "$reports/placed.png"}]
read_db $odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]

# Placement: cells, macros, pins and the two top power layers. A failed GUI command
# would leave the session open, hence the catch.
if {[catch {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/M8" visible true
    gui::set_display_controls "Layers/M9" visible true
    gui::set_display_controls "Nets/*" visible false
    if {[info exists ::env(IMAGE_ODB)]} {
        foreach layer {M2 M3 M4 M5 M6 M7} {
            gui::set_display_controls "Layers/$layer" visible true
        }
        gui::set_display_controls "Nets/Signal" visible true
        gui::set_display_controls "Nets/Clock" visible true
    }
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    save_image -area $area -width 1200 $out
} message]} {
    puts "image: failed: $message"
}
exit
