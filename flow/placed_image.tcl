# ----------------------------------------------------------------------------
# placed_image.tcl
# Picture of the placed cells and macros
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_db $build_dir/6_placed.odb

# The renderer needs Qt, which runs headless with QT_QPA_PLATFORM=offscreen
save_image -width 1000 \
    -display_option {* false} \
    -display_option {Instances/* true} \
    -display_option {{Misc/Instances/Names} true} \
    -display_option {{Misc/Scale bar} true} \
    $report_dir/placed.png
