--- a/constraints/wewak_grade.sdc	2026-12-22 17:55:28.096320787 +0000
+++ b/constraints/wewak_grade.sdc	2026-12-22 17:55:28.098627275 +0000
@@ -1,7 +1,7 @@
 # speed grade
 # clk_core runs at the PLL divider of the release, and every setup
 # uncertainty is 3% of its clock's period. clk_flow is clk_core divided by 4.
-set pll_divider 6
-set core_period 8.68
-set core_setup_uncertainty 0.2604
-set flow_setup_uncertainty 1.0416
+set pll_divider 7
+set core_period 7.44
+set core_setup_uncertainty 0.2232
+set flow_setup_uncertainty 0.8928
