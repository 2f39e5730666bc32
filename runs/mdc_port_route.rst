Port strip, detailed routing and sign-off
=========================================

The port strip of the first full pass (RTL of 7a3f3b6, pins aligned lane by lane,
runs/full_pass.rst) was routed again from its saved global route on six threads.
Detailed routing now stops after 24 iterations (flow/mdc_port/config.mk), because
the first run stood at three markers from its 13th to its 21st iteration.

Routing
-------

The markers by iteration were 1,878 after the first, 75 after the fifth, 8 after
the tenth and 3 from the 13th to the 24th. The three left are M3 spacing between a
supply shape and a signal in the strip's west margin, where the lsu pins' nets
enter the core::

    Metal Spacing  net:VDD net:net6414  (1.8570, 150.9130) - (1.8720, 150.9470) on M3
    Metal Spacing  net:VDD net:net446   (1.8570, 153.0730) - (1.8720, 153.1070) on M3
    Metal Spacing  net:VSS net:net4295  (1.5660, 152.8030) - (1.5750, 152.8370) on M3

They were not repaired in this pass.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (extracted parasitics)
     - slow
     - fast
   * - setup WNS / TNS (ps / ns)
     - -94.4 / -16.5
     - +60.5 / 0
   * - hold WNS (ps)
     - +33.2
     - +8.2
   * - registers' clock arrival, min / mean / max (ps)
     - 292.5 / 306.2 / 324.4
     - 182.3 / 193.8 / 208.5

At global route the worst setup was -63.8 ps. The routed strip's worst path runs
from cfg_offset[0] into a load queue's buffered line (u_ld1_queue.buffer_line),
510 of 4,934 register endpoints miss at the slow corner.

Sign-off
--------

``signoff run signoff/mdc_port.toml -j 6 --record --out build/signoff/mdc_port``
gave SIGNOFF FAIL with 22 checks passed. gatesim passed on the synthesized and
the routed netlist from every start (24 of 24), with the assertions held until
the reset has acted. These failed::

    structure   unread_input: lsu_L_paddr[47], lsu_L_paddr[2:0] and lsu_st_tag (18 inputs)
    electrical  slew/func/SS: 33 pins over 320 ps, worst _20186_/A2 366.9 ps (380.9 at TT, 408.2 at FF)
    slack       setup/func/SS -94.3 ps, 510 of 4,934 endpoints, 16.4 ns in all
                output_setup/func/SS -15.5 ps at req_older[0], 2 of 637 endpoints
    routing     rules/Metal_Spacing/M3: the three markers above

The unread inputs are those that doc/interface.rst (section Top ports) leaves
unused. They are now listed under [[allow]] in signoff/mdc_port.toml with that
reason, which this run did not yet have.

The port's synthesized netlist (1_2_yosys.v) was written again from the working
RTL at 06:02, after the routed database, by a make target that checks the earlier
stages first (abstract-mdc_port depends on place-mdc_port). The RTL then differed
from 7a3f3b6 only in the simulation-only state that holds the assertions off until
reset, which synthesis removes. The run was stopped in global placement, before
it reached the placed, routed or final databases, and equiv passed between this
netlist and the routed one. The abstract and the views were then written with
their OpenROAD commands alone.

Not run
-------

No ECO stage was run on the strip. The slew misses and the three markers stand in
signoff/pending.
