# Picture of a placed layout, drawn from its DEF

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(STAGE_INPUT)

# Cells and macros only; the grid would hide them
foreach layer [[ord::get_db_tech] getLayers] {
    gui::set_display_controls "Layers/[$layer getName]" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
save_image -width 1600 $::env(IMAGE)
