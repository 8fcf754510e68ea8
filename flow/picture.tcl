# Layout picture from the placed DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeram_256x64.lef} {
    read_lef $platform/lef/$lef
}
foreach lef $::env(ABSTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(PLACED_DEF)
# The supply nets would hide the cells. A resolution in microns a pixel keeps a routed picture small.
set size [list -width 2400]
if {[info exists ::env(PICTURE_RESOLUTION)] && $::env(PICTURE_RESOLUTION) ne ""} {
    set size [list -resolution $::env(PICTURE_RESOLUTION)]
}
save_image {*}$size -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
