==========================
Gavle-L2 integration notes
==========================

The chip places eight ``gavle_l2`` slices, 256 KB in all. Each slice is a
hard block with the crossbar port on its west edge, the memory port on its
east edge and the register ring and scan ports on its south edge. Two
revisions are delivered: the base ``gavle_l2`` and ``gavle_l2-eco``, which
carries both late changes. They share outline, pins, power grid and clock
trees, so everything below holds for both unless a table gives each its own
figure. The port behaviour is specified in the *Gavle-L2 interface*, and
the floorplan in the *Gavle-L2 specification*, section Floorplan.

These notes describe the hand-off views of releases 1.1 and 1.2 (and of
the speed grade's layout of 5128e41), which have a fault at the memory port
and lack the 10% derate of the macros' setup and hold checks (*Gavle-L2
design review*, rows F1 and F2). The base and the speed grade laid out again
from commit a16b06b, and the late-change revision built on that base by the
ECO scripts of 9c6090c, are signed off. Their views were collected and read
back in the release run of 4cff80b, which missed one read-back tolerance,
and again in the clean release run of 90c087c, release 1.3 (record *Release
1.3 run: the three levels from one checkout*).

Figures name the run that made them. Both revisions of release 1.1 are
the layouts that the release 1.1 run built: ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of commit a44c4d1 (record
*Release 1.1 run: sign-off of both revisions from one checkout*). "The
base" is the base layout; its final DEF is byte for byte that of the base
of commit 3c68df8 and of release 1.0, so the figures that earlier runs of
that layout gave hold for it. "The late change" is the layout that ``make
eco`` builds on that base with the ECO script of a44c4d1 (record *Late
changes without lost setup: cause and fix*); ``make eco-checks`` and
``make handoff`` on the release run's build gave the figures below that
the sign-off runs do not print.

Both are signed off: the release run's whole sign-off run of each ended
SIGNOFF PASS, and both sets of own checks passed. The figures of the two
runs are in ``runs/signoff.csv``.

The late change of release 1.0 (``make eco`` at 18ba718 and 9e11cf5) had
a ``clk`` reference register of
``u_bank0.u_rcw.g_line[0].data_q[508]$_DFF_P_``, a minimum period of
984.3 ps in its SS view and 666.7 ps in its FF view, clock-to-output arcs
to ``xbar_rsp_valid`` of 648.7 and 624.1 ps at SS and 355.0 and 344.6 ps at
FF, ``clk`` insertion of 353.2 to 404.7 ps at SS (skew 51.5 ps), and
eleven new flip-flops (three in chain 0, three in chain 1 and five in
chain 15). It is kept here as history only.
Earlier editions of these notes described the late change as built by
``make eco`` at 2944d95, whose first stage copied 6,268 cells (139,725
standard cells). It is kept here as history only. Where its figures
differed from those below, they were a ``clk`` reference register of
``u_port.g_entry[3].lower[177]$_DFF_P_``, a minimum period of 995.4 ps in
its SS view and 654.6 ps in its FF view (``make handoff`` at 37e7572), and
``clk`` insertion of 354.4 to 405.2 ps at SS (skew 50.7 ps) and 207.0 to
236.4 ps at FF (skew 29.5 ps).


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - clock
     - period
     - uncertainty
     - source and use
   * - ``clk``
     - 1.0 ns
     - 30 ps setup, 8 ps hold
     - the chip's core clock, shared with the crossbar and the memory fabric
       ends of the slice's ports. It enters at the middle of the west edge.
   * - ``ring_clk``
     - 10 ns
     - 30 ps setup, 8 ps hold
     - the ring clock, shared by the eight slices and the ring controller,
       asynchronous to ``clk``. It enters on the south edge.

Both ports of a slice run on ``clk`` itself, and the ring on ``ring_clk``
itself. Neither is a divided clock, so the chip supplies each at the
boundary with no further phase relation. In the ``shift`` mode both clocks
run at 10 ns. The slice synchronizes every signal that crosses between its
two clocks, and bounds each crossing to one ``clk`` period instead of
cutting it.

Each clock drives its own tree inside the slice. The chip sees the tree as
insertion delay between the clock pin and the slice's registers. The clock
tree check measured these trees with extracted wires and without derates,
on the base in the own checks of its whole run (``make clock-tree``) and on
the late change in ``make eco-checks``, both in the release 1.1 run. Macros and clock gates
are included.
The figures are those of the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - clock
     - corner
     - insertion, base (ps)
     - skew, base (ps)
     - insertion, late change (ps)
     - skew, late change (ps)
   * - ``clk``
     - SS
     - 353.2 to 404.6
     - 51.3
     - 353.2 to 404.6
     - 51.4
   * - ``clk``
     - FF
     - 206.3 to 236.3
     - 30.0
     - 206.3 to 236.4
     - 30.0
   * - ``ring_clk``
     - SS
     - 172.9 to 184.7
     - 11.8
     - 173.5 to 185.9
     - 12.4
   * - ``ring_clk``
     - FF
     - 99.0 to 108.1
     - 9.1
     - 99.3 to 108.2
     - 8.9

The Liberty views carry this insertion as clock tree path arcs of the clock
pin, and every clock-to-output arc runs from the clock pin, insertion
included. The chip must therefore time the slice with propagated clocks. An
ideal clock makes the timer take the insertion out of the arcs again. The
base's SS view, read in a one-off OpenROAD session with the settings of
``make handoff-check`` but an ideal clock, gave 246.0 ps (late) from
``clk`` to ``xbar_rsp_valid``, where the check with its propagated clock
reads 648.8 ps.


Resets
======

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both
are active low and asynchronous at the pins. Each passes a two-stage
synchronizer of its own clock (``u_core_reset_sync`` and
``u_ring_reset_sync``, built from ``l2_sync``), and every register behind it
has a synchronous reset. The synchronizer flip-flops have no reset pin, so
the clock must run while the pin is low. A reset must be held low for at
least 4 cycles of its clock, and it takes effect within 3 rising edges after
the pin falls. Its release may come at any time relative to the clock. The
constraints bound only the wire from each reset pin to its synchronizer
(500 ps) and check no hold there. While ``scan_mode`` is 1, both internal
resets are held inactive and the reset pins have no effect.

At power-on both are asserted together and may be released in either order.

A core reset must be applied together with the crossbar's end and the
memory fabric's end of this slice's ports. Their resets are asserted no later
than ``rst_n`` and held at least as long, and are released no later than the
end of the slice's tag sweep. Otherwise a stale response, a fill for a
tracker that the reset cleared, or half of a two-beat transfer can survive
on one side. After a core reset the slice refuses requests and fills for the
duration of the tag sweep, and takes the first of them at edge 67, counting
as edge 0 the first rising edge of ``clk`` at which ``rst_n`` is high.

The memory fabric must send the two beats of every fill in consecutive
cycles, as the *Gavle-L2 interface* specifies in section Fills. The slice
tolerates a gap between them, but a fill with a gap may hold requests to
its bank until it is written.

``ring_rst_n`` is shared by the eight slices and the ring controller, which
must send no frame while the ring is in reset. A frame whose first byte
arrives at ``ring_clk`` edge 2 or later is handled. A ring reset leaves the
core domains running. The two domains of a slice agree again after either
reset without help from the chip.


Port timing
===========

Every output leaves the slice from a flip-flop, and no path runs from an
input to an output without one. The slice's timing assumes the external
delays below at the boundary, with a ``BUFx2_ASAP7_75t_R`` driving each
input and 10 fF on each output. The chip's side of every path must fit in
them, its hold side included. The minimum external delay is 0, so an input
must not change before the clock reaches the slice's registers, and the
receiver of an output must need no hold time beyond that arrival.

The delays do not count from the clock pin. Once the tree is built, the
constraints refer them to the clock pin of one register of the slice whose
arrival lies nearest the mean arrival of its clock (``-reference_pin`` in
the constraints of the views). The SDC views of ``make handoff``
name these registers, the same in both modes.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - clock
     - base
     - late change
   * - ``clk``
     - ``u_bank0.u_rcw.g_line[0].data_q[494]$_DFF_P_``
     - ``u_bank0.u_rcw.g_line[0].data_q[508]$_DFF_P_``
   * - ``ring_clk``
     - ``u_ring.status_copy[42]$_DFF_P_``
     - ``u_ring.status_copy[42]$_DFF_P_``

The register of ``clk`` differs between the revisions, so each revision's
budgets must be read with its own SDC view. An input delay of 400 ps means
that an input must reach the slice's pin within 400 ps after the launching
edge of ``clk`` reaches the reference register.
An output delay of 400 ps leaves the receiver 400 ps of the cycle, counted
the same way. The chip's tree must balance its clock at the crossbar and
memory fabric registers against the slice's insertion delay, not against
the ``clk`` pin.

.. list-table::
   :header-rows: 1
   :widths: 30 12 16 16 26

   * - ports
     - clock
     - ``func`` external delay, max and min
     - ``shift`` external delay, max and min
     - inside the slice in ``func``
   * - ``xbar_*``, inputs and outputs
     - ``clk``
     - 400 ps, 0
     - 400 ps, 0
     - 570 ps
   * - ``mem_*``, inputs and outputs
     - ``clk``
     - 500 ps, 0
     - 500 ps, 0
     - 470 ps
   * - ``ring_in*``, ``ring_out*``
     - ``ring_clk``
     - 4 ns, 0
     - 4 ns, 0
     - 5,970 ps
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 400 ps, 0
     - 4 ns, 0
     - 570 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 4 ns, 0
     - 4 ns, 0
     - 5,970 ps
   * - ``rst_n``, ``ring_rst_n``
     - none
     - 500 ps inside, no hold
     - 500 ps inside, no hold
     -
   * - ``scan_en``, ``scan_mode``
     - none
     - held at 0
     - held at 1
     -

The slice's share is the period less the external delay and the setup
uncertainty. In ``shift`` the clocks run at 10 ns, so every share there is
larger than in ``func``. The functional ports keep their functional delays in
``shift``, and the scan ports keep the crossbar's (chains 0 to 14) or the
ring's (chain 15) delays in ``func``, so the same chip wiring serves both
modes.

The Liberty views give what the slice itself uses of each budget. For
example, ``make handoff-check`` read the clock-to-output arc of
``xbar_rsp_valid`` from each view alone in OpenROAD, with a 20 ps clock slew
and 10 fF, as part of ``make handoff``. Both sets below were written by
``make handoff`` on the build of the release 1.1 run, in its clean
checkout of a44c4d1, and the README of each set names that commit. The
base's figures are the same as those that ``make handoff`` gave at 613dfc2,
18ba718 and 9e11cf5.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure (ps)
     - base, SS
     - base, FF
     - late change, SS
     - late change, FF
   * - ``clk`` to ``xbar_rsp_valid``, late
     - 648.8
     - 355.0
     - 648.7
     - 354.9
   * - ``clk`` to ``xbar_rsp_valid``, early
     - 624.2
     - 344.7
     - 624.0
     - 344.6
   * - minimum period of ``clk``
     - 962.8
     - 655.2
     - 962.6
     - 659.9

The minimum period of every view is under the 1,000 ps of ``clk``. The late
change's SS view leaves 37.4 ps, against 37.2 ps in the base (15.7 ps in
release 1.0's late change). Its setup at sign-off was judged by its own
whole run in the release 1.1 run (``runs/signoff-release-1.1.rst``).


Register ring
=============

The ring is a daisy chain. The controller drives ``ring_in`` of slice 0,
``ring_out`` of each slice drives ``ring_in`` of the next, and ``ring_out``
of slice 7 returns to the controller. Every slice adds one ``ring_clk``
cycle, so the reply to a frame reaches the controller eight cycles after the
request left it, in the same six slots. A request with hop count *n* is
taken by slice *n*. The frame format and registers are given in the
*Gavle-L2 interface*, section Register ring.

The ring wires between neighbouring slices are short and must meet hold at
the fast corner with the ``ring_clk`` skew between the two slices. The
controller's clock is the same ``ring_clk``.


Scan and test controls
======================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - port
     - use
   * - ``scan_mode``
     - 1 for the whole test. It holds both internal resets inactive.
   * - ``scan_en``
     - 1 to shift. Every scan flip-flop then takes its scan input, and every
       clock gate is open (its SE pin).
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - chains 0 to 14, in the ``clk`` domain
   * - ``scan_in[15]``, ``scan_out[15]``
     - chain 15, in the ``ring_clk`` domain

Plain flip-flops are replaced by scan flip-flops after the floorplan, and
the 16 chains are stitched by location after global placement. The chains
below are the chain lists of the two routed layouts (``scan_chains.tsv`` of
the flow and of ``make eco``). The scan shift simulation (``make
scan-shift``) shifted through every chain of each routed netlist at these
lengths: the base's in the own checks of its whole run (16 chains, lengths
235 to 1,794), and the late change's in ``make eco-checks`` with the chain
list that ``make eco`` writes (16 chains, 2,054 shift cycles, lengths 240
to 1,798), both in the release 1.1 run. Both passed. The chain list of the
earlier late-change layout of 07ba79e left out two of the new flip-flops,
so its shift simulation failed on chains 1 and 15. That fault is mended,
and the list holds all thirteen new flip-flops: five in chain 0, two in
chain 1, one in chain 2 and five in chain 15. Chains 3 to 14 are the same
as the base's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - chain
     - base
     - late change
   * - 0
     - 1,793
     - 1,798
   * - 1
     - 1,794
     - 1,796
   * - 2
     - 1,793
     - 1,794
   * - 3 to 14
     - 1,793 or 1,794 each, 21,523 together
     - as the base
   * - 15 (``ring_clk``)
     - 235
     - 240
   * - all
     - 27,138
     - 27,151

Every stage of a chain inverts its data, because ``SDFHx1`` has only an
inverted output, so test patterns must take the chains from the routed
netlist. The macros are not in the chains. The chip may join the chains of
the eight slices in series or lead them out in parallel.

The ``shift`` mode holds ``scan_mode`` and ``scan_en`` at 1 and both clocks
at 10 ns. It times every chain from flip-flop to flip-flop through the scan
inputs, the scan ports with 4 ns outside, and the functional ports with
their functional delays. Capture (``scan_mode`` 1 with ``scan_en`` 0) and
the change of ``scan_en`` between shift and capture are not timed, because
both modes hold ``scan_en`` constant, so the tester must change it with the
clocks stopped. No test patterns are delivered. In functional use
``scan_mode`` and ``scan_en`` are tied to 0, and ``scan_out`` follows the
last flip-flop of each chain and must be left unused.


Pins and layers
===============

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - edge
     - pins
     - layer
   * - west
     - crossbar port (612), ``clk`` at the middle, ``rst_n``
     - M4
   * - east
     - memory port (607)
     - M4
   * - south
     - register ring, ``ring_clk``, ``ring_rst_n``, scan (54 in all)
     - M5
   * - north
     - none
     -

The slice is 218.484 um wide and 348.3 um high. It routes signals on M1 to
M7 and uses M8 and M9 for its own power grid, so chip signals pass around
the slice, not over it.


Power
=====

The supply pins ``VDD`` and ``VSS`` are the slice's M9 straps, 2.0 um wide,
upright and spread over its whole width, each rail at a pitch of 10.8 um
(20 straps a rail). The M8 mesh beneath has the same width and pitch. The
chip's M9 grid connects to the straps along their length, or its M9 straps
continue them.

The static IR-drop limit of 3% per rail applies inside the slice, from its
M9 pins to every cell and macro. The slice's figure rests on these
assumptions:

- Supply bumps are 16 um squares on a 50 um grid centred on the die, VDD
  and VSS alternating like a chessboard, 4 columns by 7 rows and 14 bumps a
  rail. Each bump feeds every M9 strap of its rail that lies wholly under
  it, at three points 6 um apart along the strap (54 ideal sources a
  rail). ``scripts/bump_sources.py`` derives the points from the routed
  DEF, and they stand as the sources in ``signoff/gavle_l2.toml``.
- The macros draw 5 mW for each ``fakeram_256x128`` and ``fakeram7_64x256``
  and 3 mW for each ``fakeram_256x64``, as the specification states in
  section Power grid and layers. The cells draw the power of the testbench's
  workload run.
- The drop is static, at the typical corner (0.70 V), with the kit's layer
  resistances.

The whole sign-off run of the base in the release 1.1 run gave 158.3 mW at the typical corner on
the workload run, 125.4 mW of it in the macros, and a drop of 1.78%
(12.5 mV) on VDD and 2.03% (14.2 mV) on VSS, both at bank 0's check macros
(``u_bank0.u_check0`` and ``u_bank0.u_check1``). The late change has the
same grid. Its whole run in the release 1.1 run gave 158.4 mW on the
workload run and a drop of 1.78% on VDD and 2.03% on VSS.

The drops of the chip grid and the slice grid add. The chip must therefore
deliver the supply at the bump sites above and hold the drop from its
supply pads to the slice's M9 pins to its total allowance less these 3%.
Where the chip's bumps stand elsewhere over the slice, the slice's figure
no longer holds and the ``ir`` check must be run again with those sources.


Hand-off views
==============

``make handoff`` collects the views of each revision from its routed
layout into ``build/handoff/gavle_l2/`` and ``build/handoff/gavle_l2-eco/``,
and those of the 1.1 GHz speed grade from ``build/gavle_l2-1100/flow`` into
``build/handoff/gavle_l2-1100/``. Each set has a generated ``README.rst``
and a ``manifest.tsv`` with the size, the SHA-256 and the flow stage of
every file. The target also runs the Liberty check above, which fails if a
fast view is not faster than its slow view, and the read-back below.

The speed grade's views are built by make run again with the grade's
folder, constraints and settings, as ``make flow-1100`` does, so ``make
handoff`` also builds the grade's layout where it is out of date. Its SDC
views come from ``constraints/gavle_l2-1100/``, and its Liberty views from
the grade's ``func`` constraints without ``set_driving_cell``. The grade has
the same cell name, outline and pins as the base, so its files have the
same names and its abstract fits the base's slot. Its ``func`` mode has
``clk`` at 909 ps, with 364 ps outside the slice at the crossbar port and
455 ps at the memory port (40% and 50% of the cycle). The ring, the scan
chains in the ``shift`` mode and the clock uncertainties are as in section
Port timing.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - file
     - contents
     - use
   * - ``gavle_l2.gds``
     - the full layout, with the kit's cell layouts merged. The SRAMs have
       no layout in the kit and stay empty cells.
     - the chip's GDS merge, DRC and LVS
   * - ``gavle_l2.lef``
     - the abstract: outline, pins with their layers, the M9 supply pins
       and blockage over the rest of M1 to M9
     - chip floorplan and routing
   * - ``gavle_l2_SS.lib``, ``gavle_l2_TT.lib``, ``gavle_l2_FF.lib``
     - the block's timing in the ``func`` mode at each corner, with its
       clock insertion, each written with that corner alone loaded and
       without ``set_driving_cell``
     - chip timing with the slice as one cell, propagated clocks
   * - ``gavle_l2.v``
     - the routed netlist with clock trees and scan chains, without
       physical-only cells
     - chip timing of the slice in full, gate-level simulation, test
   * - ``gavle_l2_SS.spef``, ``gavle_l2_TT.spef``, ``gavle_l2_FF.spef``
     - the extracted parasitics, one file per corner, identical because
       the kit has one set of extraction rules
     - with the netlist, the slice in full in chip timing
   * - ``gavle_l2_func.sdc``, ``gavle_l2_shift.sdc``
     - the constraints of each mode as the flow reads them after the clock
       tree, with reference registers resolved and the port driver named
       without its library
     - timing of the slice alone from the netlist and SPEF, and the budgets

The setup, hold, pulse-width and period checks of the Liberty views include
the slice's derates (5% on cells and wires, 10% on the SRAMs). Their clock
tree path and clock-to-output arcs do not, so the chip's own derates apply to
those arcs. On the base of the release 1.1 build of a44c4d1, the routed
netlist with its SPEF and ``gavle_l2_func.sdc`` at SS gave 656.1 ps (late)
from ``clk`` to ``xbar_rsp_valid`` with the derates set to 1 and 688.9 ps
with the view's derates, with the input transition of ``clk`` set to 20 ps,
against the SS view's arc of 648.8 ps. That reading came from a one-off
session like the read-back's below and is not part of ``make handoff``. The
Liberty views leave out
exceptions with ``-through`` or ``-to``, so they may be tighter than the
slice's own timing. The SDC views keep every exception of the constraints
(three ``set_max_delay`` and three ``set_false_path`` in each mode). The
``shift`` mode has no Liberty view and is timed from the netlist, the SPEF
and ``gavle_l2_shift.sdc``. In the ``func`` views ``scan_mode`` is held at 0,
which holds every ``scan_out`` pin, so the Liberty views have no arc to
``scan_out`` and the netlist has no timed path to it in that mode.
Sign-off's ``sdc`` check, which reads the project's constraints and not these
views, passed on the base in its whole run. The SRAMs have typical timing
only, which every corner takes with a derate of 10%, so every figure of these
views that rests on an SRAM is an estimate. The equivalence of each routed
netlist with its RTL is recorded in *Equivalence of both routed databases*.


Read-back of the views
----------------------

``make handoff`` reads each collected set back on the layout that it comes
from (``make handoff-readback``), in three parts:

- Timing. For each set, mode and corner (SS, FF), one session of the
  place-and-route tool reads the set's routed netlist, its SPEF and the mode's
  SDC view with the kit's Liberty of that corner, and writes the worst setup
  and hold slack, the worst slack to the outputs and between registers, the
  clock arrival at each reference register and the worst slack of each port
  group. Any warning or error while the SDC view is read fails the check.
  Each figure must lie within the tolerance below of the sign-off figure of
  the same layout, mode and corner (``setup_slack_MODE_CORNER_ns`` and
  ``hold_slack_MODE_CORNER_ns`` in the sign-off report, whose final DEF must
  have the SHA-256 of the layout's and whose GDS that of the set). A figure
  file older than its set fails too. The speed grade's report is that of
  its whole sign-off run, ``build/signoff/gavle_l2-1100/report.json``
  (``make signoff-1100-run``), and a missing report fails.
  ``READBACK_REPORT_gavle_l2``, ``READBACK_REPORT_gavle_l2-eco`` and
  ``READBACK_REPORT_gavle_l2-1100`` name other reports.
- Liberty. Each view at SS and FF is read as one cell of a chip, with the
  clock period and external delays of its level in the ``func`` mode (1000
  ps and those of section Port timing for both revisions, 909 ps, 364 ps,
  455 ps and 4 ns for the speed grade), a
  ``BUFx2_ASAP7_75t_R`` on each input, 10 fF on each output, a 20 ps clock
  slew, the clock uncertainties and 5% derates. Every delay counts from the
  reference register's clock arrival that the timing session read at the same
  corner. Every port group must meet its budget, and time where the netlist
  times it. The minimum period must lie within 0.5 ps of the period less the
  netlist's worst setup between registers at the same corner, and at SS within
  1 ps of the period less the worst setup of the flow's own last timing report
  (``route_summary.rpt`` of the base and of the speed grade, the last
  ``eco_route_timing_*.rpt`` of the late change), which is the slow
  corner's. The minimum period must not exceed the level's period. Each
  figure file records the period and budgets that its session used, and
  the check fails where they are not its level's.
- Abstract. Each LEF is compared with the final DEF of its layout: size, every
  pin with its direction, use, layer and shapes, and the supply pins on M9
  alone. The speed grade's LEF is also compared with the base's LEF and the
  base's final DEF: the same outline, the same pins with the same direction,
  use, layers and shapes, and so the same order of pins along each edge.

The timing and Liberty sessions run one at a time and write figure files
under ``build/readback/``. ``make handoff-readback-check`` reads only those
files, the sign-off reports and the flow's reports, and fails where one of
them is missing, so it can run after the sign-off runs have ended.
``make handoff-readback-sessions-gavle_l2`` runs the sessions of one set.
``make handoff-readback-bad-1100`` runs the speed grade's parts on bad
inputs, each of which must fail: a LEF with one pin moved, against its own
DEF and the base's slot, and one with two memory pins swapped against the
slot; a report whose setup figure the read-back does not match, and no
report; a Liberty view with one output arc 300 ps late, figures read with
the base's budgets, and a Liberty view with a minimum period of 950 ps.

The speed grade's read-back ran once on its routed layout (``make
flow-1100`` at 5128e41) against its whole sign-off run (run record *Speed
grade 1.1 GHz: whole sign-off run and record*), at commit 2ca47e1 in a
build folder that held copies of that layout and report: the grade's
views were collected, its read-back sessions run, and the LEF checks and
``scripts/readback_check.py`` run for the grade alone (the base's and the
revision's sets there were of older builds and were not read back). The
LEF matched its DEF and the base's slot (1,277 pins; 614 west, 607 east,
54 south). Its figures:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS
     - FF
   * - minimum period, register to register
     - 883.8 (909 ps met)
     - 629.1
   * - crossbar inputs, setup slack against 364 ps outside (view)
     - +14.5
     - +222.8
   * - memory inputs, setup slack against 455 ps outside (view)
     - +14.1
     - +180.8
   * - crossbar outputs, setup slack (view)
     - +87.1
     - +269.7
   * - memory outputs, setup slack (view)
     - +189.1
     - +301.5
   * - smallest hold slack of a port group (view)
     - +43.0 (crossbar inputs)
     - +20.2 (memory outputs)

Every port group met its budget. One timing figure missed its tolerance:
the read-back's hold at SS, in both modes, was 30.109 ps against
sign-off's 31.616 ps, 1.5 ps apart where the tolerance is 1.0 ps (set on
the base and the late change). Setup at SS was 1.4 ps apart (tolerance
12), and the FF figures within theirs. The cause of the hold difference
was not examined, the tolerance was left as it is, and the miss stands in
the README's section Open.

The figures below are those of ``make handoff`` on the release 1.1 build of
a44c4d1, against the sign-off reports of that build's whole runs (ps). The
release 1.2 run (``make signoff SIGNOFF_FLAGS=--release`` at f53d422) read
back the same figures from its own build, to the fs.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 14 14 14 14

   * - revision
     - mode
     - corner
     - setup, read-back
     - setup, sign-off
     - hold, read-back
     - hold, sign-off
   * - base
     - ``func``
     - SS
     - 37.252
     - 44.408
     - 44.042
     - 43.853
   * - base
     - ``func``
     - FF
     - 230.842
     - 228.762
     - 20.958
     - 19.752
   * - base
     - ``shift``
     - SS
     - 449.007
     - 449.178
     - 44.042
     - 43.853
   * - base
     - ``shift``
     - FF
     - 472.325
     - 472.427
     - 20.958
     - 19.752
   * - late change
     - ``func``
     - SS
     - 37.412
     - 47.152
     - 44.055
     - 44.616
   * - late change
     - ``func``
     - FF
     - 230.813
     - 229.036
     - 21.498
     - 19.757
   * - late change
     - ``shift``
     - SS
     - 449.007
     - 449.265
     - 44.055
     - 44.616
   * - late change
     - ``shift``
     - FF
     - 472.436
     - 472.506
     - 21.498
     - 19.757

No SDC view gave a warning. The tolerance is 1 ps, except where the
parasitics differ on the path that binds:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - figure
     - tolerance
     - reason
   * - any other
     - 1.0 ps
     - sign-off resolves each reference register with one corner loaded, the
       views name the register that the flow chose with both, and figures are
       rounded to 1 fs
   * - ``func`` setup at SS
     - 12.0 ps
     - the views' worst path ends on ``u_bank0.u_tag.u_macro/wd_in[243]``,
       7 to 10 ps slower on the views' parasitics than on sign-off's
   * - ``func`` setup at FF
     - 8.0 ps
     - an input path from ``mem_req_ready`` into a clock gate's enable
       (``u_fill.u_wdata_gate.u_icg_leaf1``), faster on the views'
       parasitics: about 2 ps on release 1.1's base, 5.1 ps on the base of
       a16b06b and 7.1 ps on its speed grade
   * - hold at FF, both modes
     - 2.5 ps
     - sign-off's worst hold ends on a data macro's write data pin
       (``u_bank1.u_data0.u_macro/wd_in[36]`` of the base), which has more
       slack on the views' parasitics, so the views' worst is a register path
       1.2 to 1.7 ps above sign-off's figure
   * - hold at SS, both modes
     - 2.5 ps
     - the slow corner's worst hold path, with 0.9 ps (base of a16b06b),
       1.7 ps (its speed grade) and 2.3 ps (its revision) more slack on the
       views' parasitics

Sign-off extracts the final DEF again with OpenROAD's extractor, while the SPEF
views come from the final stage, which extracts with the place-and-route
tool's own extractor and the same rules. The same session on the base, with
the SPEF of a sign-off run limited to the slack check (``signoff run
--only slack`` on the same final DEF, stopped once it had extracted) in place
of the view's, read 44.799 ps setup and 44.206 ps hold at SS and 229.401 ps
and 19.423 ps at FF in the ``func`` mode, within 0.7 ps of sign-off. That
reading came from a one-off session and is not part of ``make handoff``. The
view's hold at FF is 1.2 ps (base) and 1.7 ps (late change) more than
sign-off's, so a chip that times the slice from the SPEF view should keep that
much hold margin at the slice's ports. The late change was not read with
sign-off's parasitics.

On the layouts of a16b06b the read-back of the base and of the speed grade
missed the earlier tolerances of ``func`` setup at FF (5.1 and 7.1 ps apart)
and of hold at SS (0.9 and 1.7 ps). The same sessions, run by hand with the
SPEF of each level's whole sign-off run in place of the view's, read the
base's ``func`` FF setup and hold 0.7 ps and 0.0 ps from sign-off's, and the
speed grade's ``func`` FF setup 0.3 ps, SS setup 0.2 ps and SS hold 0.0 ps
from its own. The differences are the two extractions', and the table's
rows for ``func`` setup at FF and hold at SS were widened to 8.0 and 2.0
ps. The release run of 4cff80b then read the revision's hold at SS 2.257
ps above its sign-off figure (54.553 against 52.296 ps, in both modes);
with the revision's sign-off parasitics the same session read 52.272 ps,
and its ``func`` setup 45.260 ps at SS (sign-off 46.398) and 222.650 ps
at FF (221.404), so the row for hold at SS is now 2.5 ps, that of hold at
FF. Those readings, like the one above, are not part of ``make handoff``.

The worst slack to the outputs is printed and not held. The place-and-route
tool's timer counts an output delay with a reference register from that
register's early arrival for setup and its late arrival for hold, with the
clock reconvergence credit, where OpenROAD, and so sign-off, takes the late
arrival for setup and the early one for hold. On the base at SS in the
``func`` mode, OpenROAD read 105.3 ps (setup) and 100.9 ps (hold) to the
outputs from the same views, where the read-back reads 67.1 ps and 62.4 ps
and sign-off 122.8 ps and 99.7 ps. The read-back's figures are the more
pessimistic. No output path is the worst path of any mode and corner.

The Liberty views met every port budget. The smallest slack of each view
against its budgets, and its minimum period, were:

.. list-table::
   :header-rows: 1
   :widths: 16 8 20 20 12 12 12

   * - revision
     - corner
     - setup, view (netlist)
     - hold, view (netlist)
     - minimum period
     - period less the netlist's worst setup between registers
     - period less the flow's worst setup
   * - base
     - SS
     - 39.3, ``mem_in`` (45.1)
     - 41.7, ``mem_out`` (62.4)
     - 962.8
     - 962.748
     - 962.37
   * - base
     - FF
     - 230.2, ``mem_in`` (230.8)
     - 19.7, ``mem_out`` (26.4)
     - 655.2
     - 655.152
     -
   * - late change
     - SS
     - 42.3, ``mem_in`` (48.1)
     - 41.7, ``mem_out`` (62.3)
     - 962.6
     - 962.588
     - 962.21
   * - late change
     - FF
     - 230.2, ``mem_in`` (230.8)
     - 19.7, ``mem_out`` (26.3)
     - 659.9
     - 659.896
     -

On the ``clk`` port groups the views read 0.6 to 7.3 ps less setup slack than
the netlist, and on the ``ring_clk`` inputs up to 15.4 ps less. On the inputs
they read more hold slack than the netlist: 8.2 ps on the ``clk`` inputs and
18.6 ps on the ``ring_clk`` inputs at SS, and 1.3 ps and 5.3 ps at FF. The
chip should keep that margin on inputs that come from short wires.

Both abstracts agreed with their final DEFs: 218.484 by 348.3 um, 1,277 pins
(1,221 pin shapes on M4, 54 on M5) with the same layer and place, and
``VDD`` and ``VSS`` each on 20 M9 straps.

Each part of the read-back fails on a bad input (``make
handoff-readback-bad``, from the inputs in ``tests/cases/readback_bad``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bad input
     - result
   * - base ``func`` SDC view with ``clk`` created as ``core_clk``
     - over 2,000 warnings while the view is read (clock ``clk`` not
       found), and no figure file
   * - base LEF with ``xbar_rsp_valid`` moved by 0.096 um
     - one failure: the pin's shapes differ from the DEF's
   * - base SS view with every clock-to-output value of ``xbar_rsp_valid``
       300 ps later
     - one failure: ``xbar_out`` misses its budget by 72.7 ps
   * - sign-off report with ``func`` setup at SS 20 ps better
     - the read-back's 37.252 ps lies 27.2 ps from the altered 64.408 ps
   * - figure file of ``shift`` at FF removed
     - the check fails on the missing file

Each timing session took 3.8 to 6.7 s and at most 0.96 GB, and each Liberty
session under 0.2 s and 53 MB, with 4 threads. The twelve sessions and the
check took 37 s in ``make handoff``.


Speed grade 1.1 GHz
===================

The speed grade ``gavle_l2-1100`` fits the same slot as the base: its
outline (218.484 x 348.300 um), pins, pin order, ports and M8, M9 and V8
wiring are the base's, as the sign-off command's ``frozen`` check of the
grade found them against the base's final DEF in the grade's whole run,
and its LEF is read back against the base's for size, pins and their order
(section Read-back of the views). What differs for chip integration:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - base and revision (1.0 GHz)
     - speed grade (1.1 GHz)
   * - ``clk`` period in ``func``
     - 1,000 ps
     - 909 ps
   * - crossbar port, outside (inputs and outputs, and scan ports of
       chains 0 to 14 in ``func``)
     - 400 ps
     - 364 ps (40% of the period)
   * - memory port, outside
     - 500 ps
     - 455 ps (50% of the period)
   * - ring, resets, ``shift`` mode
     - as section Port timing
     - the same
   * - bound on the crossings between ``clk`` and ``ring_clk``
     - 1,000 ps
     - 909 ps
   * - ``clk`` insertion at SS and FF, routed tree, own check
     - 353.2 to 404.6 ps (skew 51.3) and 206.3 to 236.3 ps (30.0)
     - 331.5 to 390.7 ps (skew 59.2) and 193.9 to 227.8 ps (33.8)
   * - macro power in the specification
     - 5.0 mW (256x128, 64x256), 3.0 mW (256x64)
     - 5.5 and 3.3 mW
   * - standard cells, SLVT share
     - 132,440, 11.2%
     - 138,474, 17.7% (leakage rises with the SLVT cells)
   * - constraints and views
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - ``constraints/gavle_l2-1100/``; views in
       ``build/handoff/gavle_l2-1100/``

The grade's insertion figures come from its own checks (``make
own-checks-1100``) on the layout of ``make flow-1100`` at 5128e41, the
base's from the release 1.2 run. The chip's tree for a grade must be
balanced against that grade's insertion, and the grade's budgets read with
its own SDC view, whose reference register of ``clk`` may differ from the
base's. The grade's RTL, ports, protocol and read-hit latency are the
base's: the grade is the base's synthesized netlist laid out again, and
the late changes of the revision are not in it.

What the chip must hold
=======================

- Propagated clocks in chip timing of the Liberty views, and a chip clock
  tree balanced against the slice's insertion delay (about 353 to 405 ps
  at SS and 206 to 236 ps at FF for ``clk`` in both revisions).
- The external delays of section Port timing in both modes, measured from
  the clock at the slice's registers, with no input changing before that
  arrival and no receiver needing hold time beyond it (minimum external
  delay 0).
- ``clk`` and ``ring_clk`` running while ``rst_n`` or ``ring_rst_n`` is low,
  and each reset held low for at least 4 cycles of its clock.
- The crossbar's and the memory fabric's ends of the slice's ports reset
  with ``rst_n``, and released no later than the end of the tag sweep
  (edge 67).
- The two beats of every fill in consecutive cycles.
- No ring frame from the controller while ``ring_rst_n`` is low, and the
  controller on the same ``ring_clk``.
- Hold between neighbouring slices' ring ports at the fast corner.
- ``scan_mode`` and ``scan_en`` tied to 0 in functional use, ``scan_out``
  unused, and ``scan_en`` changed only with the clocks stopped.
- Supply at the bump sites of section Power, and a chip drop to the slice's
  M9 pins within the chip's allowance less 3%.
- No chip signal over the slice on M1 to M9, and no chip wiring that
  changes the slice's M8 and M9 grid.
