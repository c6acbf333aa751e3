source flow/settings.tcl

set stage [setting_from_env PICTURE_STAGE 8_detail_place]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $pll_lef
read_def $layout_dir/$stage.def

# the grid would hide the cells, and below about 1000 pixels the cells are not drawn
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $layout_dir/${stage}_full.png
