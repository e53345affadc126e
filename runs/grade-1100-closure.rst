=====================================
Speed grade 1.1 GHz: closure at 909 ps
=====================================

The grade's first placed run (run record *Speed grade 1.1 GHz: the first
placed run at 909 ps*) was 62.9 ps short at SS, with two classes of cause:
the threshold of the registers, which the repairs may not change, and
distances set by the placement (the memory-port output stage spread over
the middle band) and by the floorplan (the tag macros' pins). Each attempt
below put every fix that the reports of the run before justified into the
next run, and was judged at placement or global route before routing. No
RTL change was made: the grade's netlist is the base's synthesized netlist.

All runs: eight threads, ``make flow-1100-place`` or ``make flow-1100``
from the commit named, or the same stages with ``FLOW_DIR`` set to a trial
folder. Figures are the flow's own setup at SS (placed parasitics and ideal
clocks at placement, estimated global-route parasitics after it, extracted
wires after routing), from each stage's timing report and ``make
stage-slack-1100``.

.. list-table::
   :header-rows: 1
   :widths: 12 34 13 13 14 14

   * - run (commit)
     - change over the run before, and why
     - placed: worst, total (ps)
     - after the tree: worst, total (ps)
     - global route: worst, total (ps)
     - routed: setup, hold (ps)
   * - first (661372e)
     - none: the base's stages and settings at 909 ps
     - -62.9, -7,988
     - not run
     - not run
     - not run
   * - 1 (73a0710)
     - the memory-port output registers (``u_fill.mem_req_*``, 342) in a
       region over the east side zone; registers and clock gates on paths
       within 60 ps of zero to SLVT before the placed and post-tree repairs
       (they are on the dont-use list, so no repair changes them)
     - -48.8, -130
     - not run
     - not run
     - not run
   * - trial B (73a0710 with the tag macros turned to R0)
     - tag macro pins toward the lookup logic in the west
     - -58.7, -6,455
     - not run
     - not run
     - not run
   * - 2 (c6ba220)
     - each memory-port output register held beside its own pin during
       global placement in place of the region, which had left them at
       the region's ends up to 300 um from their pins (outputs -48.8 ps);
       a second register threshold pass and repair after the placed repair
     - -25.2, -1,174
     - -42.9, -5,727
     - -27.0, -3,954
     - +3.7, +21.3
   * - 3 (5128e41)
     - every cell on a path within 25 ps of zero to SLVT after the
       post-tree and global-route repairs, which then run again: at global
       route the worst paths of run 2 still held RVT and LVT cells (the tag
       code's XOR gates), at 15% SLVT of the 35% allowed
     - -25.2, -1,174 (the same placement as run 2)
     - -27.3, -931
     - -1.6, -8
     - +25.5, +21.3

Trial B was worse than run 1 in the tag paths (-28.4 against -2.0 ps: the
tag read into ``s3_tag_write`` lost more than the write gained) and in S5
(-43.0 ps), and was dropped; the tag macros keep the base's orientation.
Run 2's routed layout met setup in the flow's timing after the routed
repair. A sign-off run of its slack, electrical, clocks, frozen and
placement checks passed placement and frozen; the machine ended it, out of
memory beside other runs, before the timing checks reported, so run 2 has
no sign-off timing verdict.

Run 3 is the grade's layout (``build/gavle_l2-1100/flow``, final DEF
sha256 37caff41d94e...). Its classes on the final database, extracted
wires (``make stage-slack-1100 SLACK_STAGE=final``):

.. list-table::
   :header-rows: 1

   * - class
     - first placed run, worst (ps)
     - run 3 final, worst (ps)
     - run 3 endpoints within 150 ps
   * - tag macro paths
     - -62.9
     - +25.2
     - 570
   * - victim line select into ``mem_req_wdata``
     - -62.0
     - +25.8
     - 256
   * - other ``u_fill``
     - -28.4
     - +32.7
     - 1,634
   * - S5
     - -4.5
     - +28.1
     - 582
   * - S3
     - +8.8
     - +36.5
     - 1,031
   * - S2
     - +4.4
     - +45.7
     - 5
   * - inputs
     - -0.9
     - +25.5
     - 792
   * - clock-gate enables
     - none within 150 ps (ideal clocks)
     - +27.4
     - 309
   * - outputs
     - +57.0
     - +87.3
     - 62

Run 3 holds 138,474 standard cells (taps, fill and decoupling cells aside;
the base 132,440), 63.1% RVT, 19.2% LVT and 17.7% SLVT (limit 35%), from
the final DEF. The placed repair moved 3,075 registers and clock gates to
SLVT and its second pass 20; the post-tree pass 582 and the path pass
after the tree 1,574 cells (the stage logs).
