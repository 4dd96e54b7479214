source flow/settings.tcl
set out $::env(FLOW_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $out/final.def

# As flow/picture.tcl, with the cells of the functional ECO highlighted: those of its prefix and the new registers.
set view "
    gui::fit
    gui::set_display_controls {Shape Types/Routing/*} visible false
    gui::set_display_controls {Nets/Power} visible false
    gui::set_display_controls {Nets/Ground} visible false
    gui::set_display_controls {Instances/Physical/*} visible false
    gui::set_display_controls {Misc/Instances/*} visible false
    select -type Inst -name $::env(ECO_PREFIX)* -highlight 0
    select -type Inst -name u_report.group_sum* -highlight 0
    select -type Inst -name u_sequencer.search_held* -highlight 0
    gui::clear_selections
    save_image -resolution 0.25 $out/layout_eco.png
"
gui::show $view false
if {![file exists $out/layout_eco.png]} { error "no picture written" }
