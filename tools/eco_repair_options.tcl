# The router's timing repair keeps to the cells of the failing paths.
if { [info commands stock_repair_timing] == "" } {
  rename repair_timing stock_repair_timing
  proc repair_timing { args } {
    stock_repair_timing -few_cells {*}$args
  }
}
