=========================
Functional ECO, first pass
=========================

Both late changes are built as one revision on the routed base by
``make eco``: the patches in ``eco/`` on copies of the RTL and bench,
synthesis of the changed RTL with the base's operator choices, the list of
touched points from both RTL versions as elaborated, the logic patch of the
routed database and the layout script (described in the *Gavle-L2
specification*, section Late changes). The figures below come from the base
layout that the port-buffer fix of ``flow/detail.tcl`` makes, built in a
scratch folder from the working tree before the commit that holds the ECO
scripts.

Size of the change
==================

The patches touch 1,572 register bits and 6 clock-gate enables, and no
output. The first change accounts for nearly all of them: the stall term of
S1 feeds every register that S1 loads, the port's skid buffer and head
registers, the S2 registers of both banks, the write entries and the fill
buffers. The second change adds 11 flip-flops, 6 of them on ``clk``.

Flat synthesis does not keep gate structure across a change, and layout
repairs rebuild cones of logic and move inverters, so few nets of the
changed netlist are found in the routed base by structure. The patch
therefore takes the routed database's own netlist as the base, and matches
nets by simulation and proofs over cuts.

.. list-table::
   :header-rows: 1

   * - patch
     - copied cells
     - base gates kept with new inputs
     - equivalence of the patched database
   * - against the synthesized base netlist (three variants)
     - 7,543 to 10,314
     - up to 1,059
     - failed, 3,853 registers each time
   * - against the routed netlist, with touched points named by the
       elaborated RTL's wire names
     - 10,978
     - 945
     - failed, 11 registers
   * - as above, with the declared index ranges of the RTL
     - 10,985
     - 945
     - failed, 2 registers
   * - as above, where a base net that stands for its old function is not
       also given new inputs
     - 10,985
     - 945
     - passed (sign-off's ``equiv``, 6 of 6)

The first failure came from nets of the synthesized base that the layout
no longer computes: an inverter that a repair moved left ``_109695_`` with
the complement of its synthesized function under the same name. The second
came from ``head_addr``, declared ``[47:9]``, whose bits the elaborated
JSON numbers from 0, so that nine touched registers were not patched. The
third came from one gate that the patch both kept with new inputs and reused
for its old output elsewhere.

Layout and timing
=================

The layout script places the copied cells among the held cells of the base
by incremental global placement, connects the new flip-flops to the nearest
leaf of their clock's tree and into the scan chain behind the nearest
flip-flop of that tree, repairs timing on the new cells, routes the changed
nets again and repeats the repair on the routed layout for the cells of
failing paths. Trial layouts on the routed base of b6a99da (slow corner,
extracted wires, the script's own report; not sign-off figures):

.. list-table::
   :header-rows: 1

   * - repair after the patch
     - setup WNS after each routing round (ps)
     - hold WNS (ps)
     - base cells moved, resized
   * - new cells only
     - -43.7
     - +6.5
     - 0, 0
   * - base cells sized freely
     - +22.8 before routing
     - not routed
     - 2,607, 17,786 (over the limit of 500 moves)
   * - base cells of failing paths only, three rounds
     - -43.7, -30.7, -27.9
     - +13.4
     - 23, 157

With the patch that passes equivalence, on the base with the port-buffer
fix, the script reports -24.9 ps setup and +10.9 ps hold after its last
round, with 26,269 nets routed again (``eco_changes.rpt``). ``make eco`` at
aeb3bef rebuilt the same base and the same ECO layout, byte for byte, as the
scratch run.

Sign-off of that layout with ``signoff/gavle_l2-eco.toml``, checks run
alone (``--only``, not a whole run):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench (with the revision's bench), equiv, rtl
     - passed
   * - frozen
     - passed: pins, pin order, outline, ports, clock tree (its eleven new
       flip-flops excepted) and M8, M9 and V8 unchanged; 15,428 cells added,
       5,094 removed, 38 resized, 12 moved, 33,530 nets routed again
   * - structure, placement, grid, macros, corners
     - passed
   * - slack
     - **failed**: setup -17.7 ps at func SS, 4 of 56,544 endpoints, all at
       the enable of ``u_fill.u_wdata_gate`` (from
       ``u_fill.victim_owner[4]``); hold +8.1 ps at FF
   * - electrical
     - **failed**: 6 pins over the slew limit (0.346 ns against 0.32 at
       ``_172221_``), and 63 input ports meet logic with no buffer
   * - parasitics
     - **failed**: 30 loaded nets have no or partial parasitics
   * - drc, lvs, routing, power, ir, clocks, sdc, constrained, exceptions,
       crossings, gatesim, coverage, mutants
     - not run

The timing checks ran on the same layout from a scratch folder (identical
DEF) with a configuration that named that folder. Two of the failures come
from the layout script, and their causes are known but not yet mended:

- The patch takes an input port's net as the port itself
  (``eco_port_net``), which is the net ahead of the port's buffer, so 63
  copied gates read ports directly. They should read the buffer's output.
- The repair rounds on the routed layout destroy the wires of every net
  that any round touched, but the incremental global route of a later
  round guides only the nets that this round changed, so 30 nets were left
  without wires. Each round should take up only its own changes. Every failing
path ends at the enable of the fill write-data clock gate
(``u_fill.u_wdata_gate``), whose clock arrives about 250 ps before its
launching flip-flops'. The gate's own logic is not changed, and in the base
its worst path has +26.6 ps. The copied cones read nets of that logic, and
the output of ``_161916_`` on one of its paths rose from 4.4 to 7.6 fF.
Repairs that may change only the cells of failing paths did not recover it.
Setup at the slow corner is therefore not met by the ECO yet, and the
revision is not signed off. The next steps are to match more of the copied
nets to base nets so that fewer base nets are loaded, and to buffer the
remaining taps of critical base nets.
