# psv_top synthesis margin

# Give synthesis 200 ps more setup uncertainty on the core clock
# The partitions' results reach the column sums over 150 to 300 um of wire
# and 150 to 500 ps of repeaters, which synthesis does not see. Built for
# the plain period, the sums came out as ripple chains of full adders that
# missed setup by 57 ps after routing. This file is read after the
# functional constraints, for synthesis only.
set_clock_uncertainty -setup 230 [get_clocks core_clk]
