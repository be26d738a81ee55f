# env PLACED (database), OUT (DEF), THREADS
source flow/lib/flow.tcl
source flow/sundowner_amo/setup.tcl
set_thread_count $::env(THREADS)

read_db $::env(PLACED)
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# an ordinary tree below each gate, in place of the planned trunk that the
# flow does not build yet; only the region table reads it
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
detailed_placement
check_placement
write_def $::env(OUT)
