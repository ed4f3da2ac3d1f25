# ----------------------------------------------------------------------------
# final.tcl
# Filler cells and the final database
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/settings_back_end.tcl
source flow/back_end_procs.tcl
source flow/settings_post.tcl
set_thread_count $threads

# The last stage's second session (eco_post.tcl, skew). Its shift
# session is left out: on run 32 it stopped with a segmentation fault in
# the incremental global route (dbNet::destroy in renew_nets), and shift
# hold was met before it (+0.071 ns fast)
read_db $checkpoint(post)

# Plain fill only. Decap cells at this stage break the kit's M1.b spacing,
# so they went in before routing.
filler_placement $fill(cells)
connect_supplies
check_placement -verbose

write_db  $checkpoint(final)
write_def $checkpoint(def)
