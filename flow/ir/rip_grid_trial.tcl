# A top without its supply shapes and pins, for a trial of its grid (make ir-rip-grid-trial)
read_db $::env(IR_TRIAL_DB)
set block [ord::get_db_block]

source flow/ir/strip_grid.tcl
strip_grid $block

file mkdir [file dirname $::env(IR_TRIAL_OUT)]
write_db $::env(IR_TRIAL_OUT)
