# Planted fault: the acquisition reset's assertion synchronizer needs thirty times its setup time

# Scale its setup check alone, so that the raw reset arrives too late for it
set synchronizer [get_cells u_rst_acq/assert_meta_n*]
set_timing_derate -cell_check -late 30.0 $synchronizer
