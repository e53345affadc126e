==================================================
Speed grade 1.1 GHz: the first placed run at 909 ps
==================================================

The grade's first run placed the base's synthesized netlist (the frozen
RTL, 48.00% starting utilization in the base's core, as the floorplan
stage reports) on the base's floorplan, with scan flip-flops, clock gates,
5% OCV derates and 30 ps setup uncertainty, against the grade's functional
constraints (``clk`` at 909 ps, crossbar port 364 ps and memory port 455 ps
outside). The grade's settings file held no change of its own in this run,
so the layout stages ran as for the base, up to and including the placed
repair, which aims 25 ps past zero (the repair margin).

Run: ``make flow-1100-place`` at eight threads from commit 661372e, then
``make stage-slack-1100`` (setup at SS on the detailed placement, placed
parasitics, ideal clocks). The same run was made again from the layout
settings of 661372e in a trial folder (``build/gavle_l2-1100/trial-r0``)
for the pictures below, and gave a class table byte for byte equal to the
first one. Placed timing report: worst setup -62.9 ps, total negative slack
-7.99 ns; hold +3.4 ps; 118,699 standard cells, 69.6% RVT, 20.0% LVT and
10.3% SLVT.

Slack by path class
===================

Endpoints within 150 ps of zero, one path each, classed by the first
match: clock-gate enables, the victim line select into ``mem_req_wdata``
(its register or port), other outputs, inputs, paths at a tag macro, then
the stage of the startpoint (``s1_`` to ``s6_`` registers, the port's head
register as S1, the S5 line's flags in ``g_line``), then the startpoint's
unit (``flow/stage_slack.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 10 46

   * - class
     - worst (ps)
     - short of 0
     - short of 25 ps
     - worst path and cause
   * - S1 (port head into the banks' S2 and the skid)
     - +35.6
     - 0
     - 0
     - ``u_port.head_addr`` into ``u_port.skid``; not short
   * - S2
     - +4.4
     - 0
     - 1
     - ``s2_set`` into ``s3_victim_valid``: logic depth of the victim choice
   * - tag macro paths (S3 tag write and S2 tag read)
     - -62.9
     - 159
     - 198
     - ``u_bank0.u_lookup.s3_flipped`` into the tag macro's ``wd_in``: 24
       cells of tag encode and merge after an RVT scan flip-flop with 101 ps
       from clock to output, and a last XOR and AO stage in RVT and LVT
       driving 6.8 fF to the macro's pins. Those pins lie on the macro's east
       edge (orientation MY, x = 59.9 um), while the S3 registers lie west
       of it (x from 5 to 25 um): Vt, and a distance set by the floorplan
   * - S3 (other)
     - +8.8
     - 0
     - 1
     - ``s3_flipped`` into ``u_port.credits``: logic depth
   * - S4
     - none within 150 ps
     - 0
     - 0
     - not short
   * - S5 (including the ``g_line`` flags)
     - -4.5
     - 10
     - 49
     - ``g_line[0].flipped_q`` into ``u_scrub.error_set``: RVT flip-flop
       with 118 ps from clock to output and a buffered wire of about 16 fF
       across the middle band: Vt and distance
   * - S6
     - +113.0
     - 0
     - 0
     - not short
   * - victim line select into ``mem_req_wdata``
     - -62.0
     - 218
     - 249
     - ``u_fill.victim_state`` into the ``mem_req_wdata`` registers: about
       580 ps of arbitration and select logic, then eleven inverters and
       buffers (about 250 ps) to registers spread over the whole middle
       band (x from 71 to 215 um) from a start at x = 37 um: fanout of the
       select to 256 bits, and a distance set by the placement
   * - other ``u_fill`` (tracker line and victim line registers)
     - -28.4
     - 7
     - 62
     - ``victim_state`` into ``mem_req_victim_line``: the same select and
       distance
   * - inputs
     - -0.9
     - 1
     - 26
     - ``mem_req_ready`` (east edge) into ``u_hazard.state`` (west, x about
       17 um): a distance set by the floorplan
   * - outputs
     - +57.0
     - 0
     - 0
     - not short
   * - clock-gate enables
     - none within 150 ps
     - 0
     - 0
     - not short before the tree (ideal clocks)
   * - other units (``u_bank0``, ``u_bank1``, ``u_hazard``, ``u_port``,
       ``u_ring``, ``u_scrub``)
     - +44.8 or more
     - 0
     - 0
     - not short

Congestion and placement
========================

.. image:: grade-1100-first-place-placement.png

.. image:: grade-1100-first-place-congestion.png

Cells by unit and the fullest routing layer of each gcell, from a global
route of the placement (``make stage-pictures-1100``, on the trial folder's
detailed placement). The global route left 288 tracks of overflow on 282
gcell edges, 0.2% of the die above 100%; the tightest area (106%) is at the
bank 0 tag macro's pin edge (61.6, 220.0 um). The flow's own trial route at
the end of the placed stage ended with no overflow. The fill and victim
unit (red) lies across the whole middle band, and its memory-port output
stage does not stand against the east edge, beside its pins.

What follows from it
====================

Vt: scan flip-flops and clock gates are on the dont-use list, so no repair
changes their threshold, and the worst paths of every class start from RVT
or LVT flip-flops at 65 to 118 ps from clock to output; SLVT is at 10.3% of
the 35% allowed. Distance: the memory-port output stage belongs beside its
pins. The tag write's distance comes from the macro's orientation. The
closure attempts and their runs are in the grade's closure record.
