# ----------------------------------------------------------------------------
# placed_image.tcl
# Picture of the placed or routed layout
# ----------------------------------------------------------------------------

source flow/settings.tcl

set stage [setting_from_env WRANGEL_IMAGE_STAGE 6_placed]
read_db $build_dir/$stage.odb

# The renderer needs Qt, which runs headless with QT_QPA_PLATFORM=offscreen
save_image -width 1000 \
    -display_option {* false} \
    -display_option {Instances/* true} \
    -display_option {Instances/Physical/* false} \
    -display_option [list Layers/* [expr {$stage ne "6_placed"}]] \
    -display_option {{Misc/Instances/Names} true} \
    -display_option {{Misc/Scale bar} true} \
    $report_dir/[expr {$stage eq "6_placed" ? "placed" : $stage}].png
