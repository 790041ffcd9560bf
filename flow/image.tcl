# Picture of the placed design, for 'openroad -gui' with QT_QPA_PLATFORM=offscreen.
# save_image needs an explicit area there.

source $::env(GRADE2_TCL)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/3_place.odb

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
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    save_image -area $area -width 1200 $reports/placed.png
} message]} {
    puts "image: failed: $message"
}
exit
