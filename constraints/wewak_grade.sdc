# speed grade
# clk_core runs at the PLL divider of the release, and every setup
# uncertainty is 3% of its clock's period. clk_flow is clk_core divided by 4.
set pll_divider 6
set core_period 8.68
set core_setup_uncertainty 0.2604
set flow_setup_uncertainty 1.0416
