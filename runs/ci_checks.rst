Checks of the placed bank in CI
===============================

CI places the bank and runs scripts/check_placed.tcl on it, through the flow's
own environment, then scripts/check_floorplan.tcl. check_placed reads the
project's SDC again on the placed database and fails on an unconstrained or
unclocked endpoint, a port without a delay, a name that matches nothing, a
macro that is not fixed, lies outside the core or overlaps another, a supply pin
on no net, a supply net in pieces and an illegal placement.

Its first run failed on the bank as then placed::

    macros: 6 checked
    FAIL supplies: place5469/VDD is on no net
    FAIL supplies: place5469/VSS is on no net
    ...
    FAIL supplies: 5044 more supply pins on no net
    check_placed: 11 failures

The buffers that the setup repair adds after detailed placement
(flow/common/post_place.tcl) had no supply connections, because the flow's
global connection ran with the power grid, before them. The hook now runs
global_connect after the repair, and the check passes on a clean clone::

    macros: 6 checked
    check_placed: passed

tests/cases/mdc_bank_unmatched.sdc adds one delay on a port the bank does not
have. ``make -f mk/ci.mk check-placed-case`` shows the check failing on it::

    [WARNING STA-0366] port 'req_no_such_port' not found.
    check_placed failed on tests/cases/mdc_bank_unmatched.sdc, as it must

A whole ``bash .ci/run`` on a clean clone at commit 03fa8ea took 26 minutes
and ended with "ci: every check passed": the three levels' bench and mutant runs
beside the bank's flow and checks, then the three early runs. That is over the
20-minute aim, mostly for the top's mutant run (about 9 minutes) and the bank's
placement with its setup repair (about 22 minutes at four threads).

On a clean clone at commit a3a4177, ``bash .ci/run`` with an empty HOME took
13 minutes (18:29 to 18:41 by the machine's clock) and ended with "ci: every
check passed", with one partition's tree and global route running beside it on
eight threads. The bench passed 15, 15 and 16 items at the port, bank and top,
and every mutant bar passed. The run before it, at commit ba6a8c0, had failed
the bank's early sdc check (input_delay of req_valid, req_slot and ret_pop
below the budgets then written in signoff/mdc_bank.toml), which commit a47aa00
fixed.

On a clean clone at commit 804c6cc (the sixth pass's RTL of the bank and the
port, the W load multiplexer at the top), ``bash .ci/run`` with an empty HOME
took 10 minutes (22:56 to 23:07 by the machine's clock) and ended with "ci:
every check passed", beside two global routes of the top. The bank's placement
now checks signals on M2 to M6 (scripts/check_floorplan.tcl). Commit c19b08a,
which came after it, changed only the top's W path, whose bench, coverage and
mutant runs passed on their own.

On a clean clone at commit 939cad1 (the W skid register at the top and the
variant key in the partitions' sign-off configurations), ``bash .ci/run`` with
an empty HOME took 10 minutes (00:14 to 00:23) and ended with "ci: every check
passed".

On a clean clone at commit d9db4d7 (the registered B handshake, the fixed bank
outline, the top's ECO stage and the hand-off targets), ``bash .ci/run`` with an
empty HOME took 10 minutes (04:38 to 04:48) and ended with "ci: every check
passed", beside two global routes of the top.

On a clean clone at commit 3d95060 (the partitions' ECO with the leaf clock
swap for setup, the port's grant budget of 585 ps, the top's functional scan_out
exception and its global-route stage reading the constraints again), ``bash
.ci/run`` with an empty HOME took 10 minutes (08:33 to 08:43) and ended with
"ci: every check passed", beside the top's detailed route of B and global route
of A on eight threads.

On a clean clone at commit 4a88077 (the eighth-pass record and the top ECO's
lifted do-not-touch mark), ``bash .ci/run`` with an empty HOME took 11 minutes
(11:59 to 12:10) and ended with "ci: every check passed".

On a clean clone at commit 2f27a49 (the top's read register, evict entries and
pop copy, and the clock taps along the channels), ``bash .ci/run`` with an empty
HOME took 9 minutes (13:52 to 14:01) and ended with "ci: every check passed",
beside the top's global routes of A and B.

On a clean clone at commit 2f18c7c (the restated workload figure and the
ninth-pass record), ``bash .ci/run`` with an empty HOME took 11 minutes (16:53
to 17:04) and ended with "ci: every check passed", beside the top's global
routes of A and B.

On a clean clone at commit 71219f8 (the clock gates beside their registers and
the wire repair after global routing), ``bash .ci/run`` with an empty HOME took
11 minutes (21:52 to 22:03) and ended with "ci: every check passed", beside the
top's global routes of A and B.

On a clean clone at commit f98aacb (the port's straps moved in from its input
edge and the top's repairs after global routing), ``bash .ci/run`` with an
empty HOME took 10 minutes (22:46 to 22:56) and ended with "ci: every check
passed", beside the top's global routes of A and B.

On a clean clone at commit 927708f (both partitions signed off, the bank's
split of wide nets and the port's slew limit), ``bash .ci/run`` with an empty
HOME took 12 minutes (06:58 to 07:10) and ended with "ci: every check passed",
beside the top's global routes of A and B.

On a clean clone at commit e97cc01 (busy lanes and in-order return FIFOs, the
kept START, and the ECO to the partitions' hold margin), ``bash .ci/run`` with
an empty HOME took 13 minutes (21:10 to 21:23) and ended with "ci: every check
passed", beside the top's global routes of A and B and the bank's sign-off.

On a clean clone at commit 113707b (the return port's yield, eight-entry return
FIFOs, registered return selects and the workload check at 32 seeds), ``bash
.ci/run`` with an empty HOME took 18 minutes (04:03 to 04:21, beside the bank's
reset-tree ECO) and ended with "ci: every check passed". The workload check
passed at 32 seeds and its case with four FIFO entries failed, as it must.

On a clean clone at commit 205565a (the request crossbar's load limit, ten-entry
return FIFOs and the new bench cases), ``bash .ci/run`` with an empty HOME
stopped after 19 minutes in the workload case: its sed set RET_FIFO_DEPTH to 4
only from 8, so the copy equalled the RTL and the case's own guard failed.
With the sed taking any depth (0499607), ``bash .ci/run`` took 24 minutes
(10:08 to 10:32, beside the top's global routes of A and B) and ended with
"ci: every check passed". The workload check passed at 32 seeds (lowest 2.474,
mean 2.534), and its case with four FIFO entries failed, as it must (1.835 to
1.955 over seeds 1 to 8).

On a clean clone at commit a563ad5 (the top's buffer ECO stage, the hold
repair limit of 12% and the removal of the placed bank abstract), ``bash
.ci/run`` with an empty HOME took 19 minutes (18:33 to 18:52, beside A's
sign-off and scan check) and ended with "ci: every check passed".

On a clean clone at commit e8807de (the port's ready rule with ENABLE 0 and the
bench case limit_wait_enable_off), ``bash .ci/run`` with an empty HOME took 29
minutes (04:09 to 04:38, beside the bank's sign-off) and ended with "ci: every
check passed". Mutants: top 30 of 30 and 20 of 20, bank 30 and 20, port 29 and
18 (the survivors 11, 90 and 107 of runs/mutants.rst). Coverage: top 99.8% of
lines and branches, bank and port 100%. The workload check passed at 32 seeds
(lowest 2.474, mean 2.534), and its case with four FIFO entries failed, as it
must.
