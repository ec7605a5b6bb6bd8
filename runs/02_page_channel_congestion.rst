Page channel global route overflow
==================================

The first global route of the page channel did not converge, with 3,304 overflowed edges after ten extra iterations on the horizontal layers M2, M4 and M6, between x = 80 and 115 um over the store lanes 2 and 3.
The placement at a target density of 0.60 had spread the subtract and ingress flops east of the store macros, so their buses crossed the macro rows twice.

We raised the placement density to 0.70, which keeps the APP and intrinsic registers over the macros' x range, and gave the router its own layer adjustments (M2 0.3, M3 0.2, M4 to M6 0.15).

.. list-table::
   :header-rows: 1

   * - Run
     - Density
     - Adjustments
     - Overflow
     - Placed WNS
     - Utilization
   * - before
     - 0.60
     - stock
     - 3,304
     - 0 ps
     - 52.0%
   * - trial
     - 0.70
     - stock
     - 5
     - 0 ps
     - 52.0%
   * - adopted
     - 0.70
     - 0.3 / 0.2 / 0.15
     - 0
     - 0 ps
     - 52.0%
