==========================
Whole sign-off run, b6a99da
==========================

The routed layout of b6a99da (power grid with M8 and M9 at 10.8 um) went
through one whole sign-off run, started by ``make signoff
SIGNOFF_FLAGS=--record`` with four jobs. It took 4 hours 2 minutes
(14,514 s to the last check), and its figures are in ``runs/signoff.csv``.
The commits made while it ran (848c99c, 31c0f84) change a document and the
own-check recipe, not the design or its layout. A short excerpt of its
output is in ``runs/signoff-whole.txt``.

Verdict: **SIGNOFF FAIL**, 27 checks passed, two failed, five not
applicable.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - passed in both modes and all three corners: setup +14.4 ps at SS
       (tag macro write data of bank 0), hold +5.4 ps at FF (a scan input
       into a line register)
   * - ir
     - passed: VDD 1.75%, VSS 2.01% against 3%
   * - power
     - passed, 155.2 mW at TT (sign-off's power corner) on the workload run
   * - drc, lvs, routing, grid, placement, macros
     - passed
   * - clocks, sdc, constrained, exceptions
     - passed; these had never finished on a routed layout before. The
       audit of each mode at SS took about an hour of the run.
   * - equiv, rtl, bench, gatesim, coverage, mutants, crossings
     - passed
   * - electrical
     - **failed**: ``mem_fill_data[63]`` drives an AO22 with no buffer
       between
   * - record
     - **failed**: ``signoff/pending`` still held the row for the missing
       record, under which nothing failed any more

The own checks run by the same target passed except the cell count
(122,755 cells as placed against the specification's about 50,000, a
listed miss). The clock tree check ran in its own call on this layout and
passed: ``clk`` 368 to 422 ps of insertion delay with 54.5 ps of skew at SS,
213 to 250 ps with 36.5 ps at FF.

Port buffer
===========

``buffer_ports`` gives every input its buffer before placement repairs. A
later ``repair_timing`` rebuilt a cone of logic behind ``mem_fill_data[63]``
and took the buffer into it. ``flow/detail.tcl`` now sets ``dont_touch`` on
the port buffers right after ``buffer_ports``. The rebuilt layout has no
input that meets logic (an own count over its netlist: 32 inputs drive
inverters that repairs added behind the buffers, as 24 did in the signed
layout without a failure), and the router's report gives +3.2 ps setup and
+9.7 ps hold. That layout has not been through a whole sign-off run.
