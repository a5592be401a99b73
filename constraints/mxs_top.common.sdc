# Cluster clocks, variation, port drive and crossings

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The slices' timing views (write_timing_model) carry their setup and hold
# checks without the 5% OCV inside the slice, and for an ideal slew at the
# pin. Flat timing of top run 5 with both levels' parasitics read 46.6 ps
# less setup slack than the views on u_spine/u_scheduler/request_q[33] to
# u_slice_7's free_q[1] (222 ps of capture clock inside the slice, early
# derated in flat, and a 115 ps slew at the pin), and up to 17.7 ps less
# hold slack at the slices' inputs at FF. The checks at the slice pins get
# that much more uncertainty, so that the top closes against both.
set_clock_uncertainty -setup [expr {30 + 40}] [get_pins u_slice_*/clk]
set_clock_uncertainty -hold [expr {8 + 20}] [get_pins u_slice_*/clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10%, because their Liberty has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The kit's 320 ps slew limit on every pin. The slices' timing views give
# their input pins none, so without it the placement's repair left the nets
# into them unbuffered: in run 4 a scan input crossed 490 um to u_slice_6 at
# 1.92 ns of slew and missed setup by 150 ps.
set_max_transition 320 [current_design]

# The APB bridge passes its request and acknowledge through two-stage
# synchronizers and holds address, data and read data stable meanwhile. Bound
# each direction to one core period, so the held bits settle before the
# synchronized strobe is seen. The hold check is meaningless across
# asynchronous clocks.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# rst_n and presetn are asynchronous and enter two-stage synchronizers. Each
# gets a nominal arrival on the clock it is synchronized to, so that no input
# is left unclocked, and the bound replaces its timing: one core period. A hold
# check has no meaning for them.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Scan chains on clk, all but chain 18
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
