# ==========================================================================
# eco_picture.tcl  Small picture of the ECO layout for the run record
# ==========================================================================

set out_dir $::env(FLOW_DIR)
read_db $out_dir/final.odb

save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $out_dir/eco_final_small.png
