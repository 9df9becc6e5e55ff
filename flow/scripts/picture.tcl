# Picture of a stage's layout, read from its DEF

source $::env(FLOW_SETUP)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The supply straps and the layers from M5 up cover the whole block, so they
# are hidden to let the cells and macros show. At 0.5 um a pixel the
# standard cells fall below one pixel and vanish, hence 0.25.
set display {}
foreach net {Power Ground} {
  lappend display -display_option [list Nets/$net false]
}
foreach layer {V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
  lappend display -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$display $::env(LAYOUT_IMAGE)
