# Clock source latency over the insertion limit

# Add 600 ps ahead of the clk port. The insertion check counts every
# register's clock arrival, source latency included, so this alone must
# take it over 595 ps whatever the tree.
set_clock_latency -source 600 [get_clocks clk]
