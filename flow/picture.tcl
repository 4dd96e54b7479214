source flow/settings.tcl
set out $::env(FLOW_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
# PICTURE_STAGE draws a stage of the flow in place of the final layout.
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "final"}]
set picture [expr {$stage eq "final" ? "$out/layout.png" : "$out/layout_$stage.png"}]
read_def $out/$stage.def

# The image is drawn inside the viewer's own loop, since save_image from a plain session writes nothing.
# The wiring and fill would cover the floorplan, so only the macros, the logic cells and the pins are shown.
set view "
    gui::fit
    gui::set_display_controls {Shape Types/Routing/*} visible false
    gui::set_display_controls {Nets/Power} visible false
    gui::set_display_controls {Nets/Ground} visible false
    gui::set_display_controls {Instances/Physical/*} visible false
    gui::set_display_controls {Misc/Instances/*} visible false
    save_image -resolution 0.25 $picture
"
gui::show $view false
if {![file exists $picture]} { error "no picture written" }
