# The router's setup repair after the tree resized and buffered the whole die
# for one failing clock gate enable (14,700 buffers for 18 ps); -few_cells
# keeps it to the cells of the failing paths.
if { [info commands stock_repair_timing_helper] == "" } {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper { args } {
    stock_repair_timing_helper -few_cells {*}$args
  }
}
