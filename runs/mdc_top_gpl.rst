mdc_top global placement without routability mode
=================================================

The first placement of revision A stopped in global placement after eleven
minutes. The top's own cells (8,700 after synthesis, 1,212 um2) have about
11,900 um2 of channels, so utilization is 10.7%, but the overflow stayed near
0.9 until the step length broke down::

         2970 |   0.9120 |  3.072928e+06 |   -3.88% |  3.98e+31 |
    [INFO GPL-1012] Total routability artificial inflation: 223.02 (+18.40%)
    [INFO GPL-1013] Total timing-driven delta area: 200.53 (+16.55%)
    [INFO GPL-1014] Final placement area: 1635.39 (+34.95%)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an
    invalid step length (Inf or NaN).

The same database was then placed in a session of its own, once without either
mode and once in timing-driven mode only. Both converged, so routability mode
was the cause. flow/mdc_top/config.mk sets GPL_ROUTABILITY_DRIVEN = 0 and keeps
timing-driven placement. The next flow run placed revision A at iteration 389.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - global placement, revision A
     - iterations
     - final overflow
     - time
   * - routability and timing driven (flow default)
     - 2,970, diverged
     - 0.912
     - 10 min 54 s
   * - neither mode
     - 340
     - 0.099
     - 50 s
   * - timing driven only
     - 358
     - 0.10
     - 1 min 46 s

Why routability mode diverged was not traced inside the placer. Without it,
nothing in placement looks at channel congestion, so whether the channels route
is left to global routing of the top, which has not been run yet.

These runs used stand-in partition abstracts of the planned sizes (banks of
117 x 154 um, a strip of 14 x 331.8 um) and the top's RTL as it stood then, so
the figures are estimates of the flow's behaviour only.
