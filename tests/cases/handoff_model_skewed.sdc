# Bad case of the hand-off timing check: the partition's model derated by 10% late and early in
# place of the SDC's 5%, read in the model run after the mode's constraints
set_timing_derate -late -cell_delay 1.10 [get_cells {u_cluster*}]
set_timing_derate -early -cell_delay 0.90 [get_cells {u_cluster*}]
