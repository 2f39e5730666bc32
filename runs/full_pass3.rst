Third pass of the top, and an ECO of the partitions
===================================================

The partitions of the second full pass (runs/full_pass2.rst) stand as routed.
This pass changes the top's RTL at the AXI4 read address, places the top again,
builds its clock tree from an own trunk, and repairs hold at the top. The
partitions get a threshold-voltage ECO on their routed databases.

AR address register
-------------------

In the second pass the top's placement missed by 124.2 ps at the slow corner,
at 25 AR address registers: synthesis had folded ar_move (arready, or no valid
address) into every bit's load multiplexer, and the placer put those gates
between the banks' miss lines in the middle channel and the registers in the
north band. The AR address and ID registers now load through mdc_clock_gate,
enabled by ar_move, as the W beat register already did with wready, so arready
reaches one clock gate. The function is unchanged: the bench passes all 16 runs
with 2.435 accesses a cycle, and the top's mutant run catches 29 of 30 and 16
of 20, as before (``signoff run signoff/mdc_top.toml --only
lock,design,bench,mutants,coverage``).

The top was synthesized again and placed with the ideal-clock views of the
placed partitions (``make -f mk/top.mk place-mdc_top``)::

    worst slack max -30.00
    tns max -121.87
    scan_out[21] (output)                 470.00  500.00  -30.00 (VIOLATED)
    u_bank3/ret_pop (mdc_bank)            665.81  684.02  -18.22 (VIOLATED)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - top A, placed, slow corner
     - second pass
     - this pass
   * - WNS (ps)
     - -124.2
     - -30.0
   * - TNS (ns)
     - -4.21
     - -0.12
   * - failing endpoints
     - 25 (AR address)
     - 10 (scan_out[21] and scan_out[3], bank 3's ret_pop, req_valid of banks 1
       and 3, five fill data registers)

The AR path no longer appears among the failing endpoints, and the placed slack
is within the 5% bar (-50 ps).
