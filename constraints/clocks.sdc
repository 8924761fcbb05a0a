# =============================================================================
# clocks.sdc
# Core and APB clocks
# =============================================================================

if {$dfse_mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 1000
}
set pclk_period 10000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]
