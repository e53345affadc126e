============
Clock gating
============

The specification (section Clocks, resets and test) has clock gates
(``l2_clock_gate``) enable every register group that shares an enable. This
record gives
the share of registers whose clock passes a clock gate in the routed
netlists, by unit and by large register group, and what keeps the large
ungated groups on the free-running clock.

The figures come from ``make clock-gating``, which runs
``scripts/clock_gating.py`` on the routed netlist of each revision. The base
figures are of the base layout of 3c68df8 (``build/flow/final.v``), made by
``make build/flow/reports/clock_gating.rst`` at de1c3d5. The revision's
figures are of the layout that ``make eco`` builds on that base at 2944d95
(``build/eco/flow/final.v``), made by ``make
build/eco/flow/reports/clock_gating.rst`` at 571fb03. The script traces
each register's clock pin back through buffers and inverters to a clock
gate or a clock port, and fails on a clock that it cannot trace. ``make
clock-gating-bad`` runs it on a copy of the base
netlist in which the first clock gate has lost its output connection, and on
a missing file. The target's commands were run on the netlist of the base of
3c68df8, and both runs fail, as they must::

  FAIL build/clock-gating-bad/final.v: clock net _029201_ has no driver
  FAIL build/clock-gating-bad/missing.v: missing netlist build/clock-gating-bad/missing.v

The base netlist has 504 clock-gate cells (``ICGx1``), each with registers
behind it. They are the 54 ``l2_clock_gate`` instances of the RTL and 450
copies. Before the clock tree is built the layout flow copies every gate
with more than 64 registers, one copy for each group of nearby registers,
and puts each copy at the middle of its group (run record Closure of the
base with room for the ECO). The tables below
name each gate by its RTL instance, which stands for the cell and its
copies.

.. list-table:: Clock-gate cells per RTL gate, base layout of 3c68df8
   :header-rows: 1

   * - RTL gates
     - gates
     - cells each
     - cells
   * - ``u_bank*.u_rcw.g_line[0].u_line_gate``
     - 2
     - 32
     - 64
   * - ``u_fill.g_miss[*].u_gate``
     - 12
     - 16
     - 192
   * - ``u_bank*.u_rcw.g_write_entry[*].u_gate``, ``u_bank*.u_rcw.u_scrub_gate``
     - 6
     - 16
     - 96
   * - ``u_fill.g_victim[*].g_entry[*].u_gate``
     - 4
     - 9
     - 36
   * - ``u_fill.g_buffer[*].u_lower_gate`` and ``u_upper_gate``, ``u_bank*.u_rcw.u_merged_gate``
     - 6
     - 8
     - 48
   * - ``u_port.g_entry[*].u_lower_gate`` and ``u_upper_gate``, ``u_port.u_rdata_gate``, ``u_fill.u_wdata_gate``
     - 14
     - 4
     - 56
   * - ``u_ring.u_ring_status_gate``, ``u_ring.u_core_hold_gate``
     - 2
     - 2
     - 4
   * - the other gates of ``u_ring``
     - 8
     - 1
     - 8
   * - all
     - 54
     -
     - 504

The synthesis script keeps clock-gate cells out of mapping, so synthesis
inferred none. Of the 27,138 registers of the base, 26,903 are on ``clk``
and 235 on ``ring_clk``. The copies leave the registers and their shares
unchanged, and the tables below equal those of the layout of 07ba79e.

By unit
=======

.. list-table:: Registers behind a clock gate, base layout of 3c68df8
   :header-rows: 1

   * - unit
     - registers
     - gated
     - share
   * - ``u_fill``
     - 11,490
     - 10,800
     - 94.0%
   * - ``u_port``
     - 4,710
     - 3,328
     - 70.7%
   * - ``u_bank0``
     - 4,617
     - 3,720
     - 80.6%
   * - ``u_bank1``
     - 4,617
     - 3,720
     - 80.6%
   * - ``u_hazard``
     - 1,104
     - 0
     - 0.0%
   * - ``u_ring``
     - 488
     - 354
     - 72.5%
   * - ``u_scrub``
     - 108
     - 0
     - 0.0%
   * - ``u_core_reset_sync``, ``u_ring_reset_sync``
     - 4
     - 0
     - 0.0%
   * - all
     - 27,138
     - 21,922
     - 80.8%

``u_steer`` holds no registers.

The revision has the same 504 clock-gate cells, with the same number of
copies of each RTL gate (counted by instance name in both routed netlists),
so the table of gate cells above holds for it too. It has 11 more registers
(27,149), the new flip-flops of the scrub flags, all in ``u_ring``. Of
these, 6 are on ``clk`` (26,909) and 5 on ``ring_clk`` (240), and 8 are
behind a clock gate. Every other unit and every large group below has the
same registers and gate as on the base.

.. list-table:: Registers behind a clock gate, revision (``make eco`` at 2944d95)
   :header-rows: 1

   * - unit
     - registers
     - gated
     - share
   * - ``u_fill``
     - 11,490
     - 10,800
     - 94.0%
   * - ``u_port``
     - 4,710
     - 3,328
     - 70.7%
   * - ``u_bank0``
     - 4,617
     - 3,720
     - 80.6%
   * - ``u_bank1``
     - 4,617
     - 3,720
     - 80.6%
   * - ``u_hazard``
     - 1,104
     - 0
     - 0.0%
   * - ``u_ring``
     - 499
     - 362
     - 72.5%
   * - ``u_scrub``
     - 108
     - 0
     - 0.0%
   * - ``u_core_reset_sync``, ``u_ring_reset_sync``
     - 4
     - 0
     - 0.0%
   * - all
     - 27,149
     - 21,930
     - 80.8%

Large register groups
=====================

The groups that the specification names as large and rarely loaded are all
gated:

.. list-table:: Large groups that load rarely, base layout of 3c68df8
   :header-rows: 1

   * - group
     - registers
     - gate
   * - fill trackers' write data, ``u_fill.g_miss[*].data_q`` and ``mask_q``
     - 6,912
     - ``u_fill.g_miss[*].u_gate``, one per tracker
   * - response queue, ``u_port.g_entry[*].lower`` and ``upper``
     - 3,072
     - ``u_port.g_entry[*].u_lower_gate`` and ``u_upper_gate``
   * - line registers, ``u_bank*.u_rcw.g_line[*].data_q``, ``flipped_q``
       and ``syndrome_q``
     - 2,560
     - ``u_bank*.u_rcw.g_line[*].u_line_gate``
   * - victim buffers, ``u_fill.g_victim[*].g_entry[*].data_q``
     - 2,048
     - ``u_fill.g_victim[*].g_entry[*].u_gate``
   * - write-data buffers, ``u_bank*.u_rcw.g_write_entry[*].data_q``
     - 2,048
     - ``u_bank*.u_rcw.g_write_entry[*].u_gate``
   * - merged line, scrub write-back buffer, fill buffers, memory write
       data and read data out
     - 4,608
     - ``u_merged_gate``, ``u_scrub_gate``, ``u_lower_gate``,
       ``u_upper_gate``, ``u_wdata_gate``, ``u_rdata_gate``

The ungated registers of 256 bits or more are listed below with their load
enable in the RTL.

.. list-table:: Ungated groups of 256 registers or more, base layout of 3c68df8
   :header-rows: 1

   * - group
     - registers
     - load enable (RTL)
     - gate it?
   * - ``u_port.skid``
     - 670
     - ``consumed`` and ``port_take`` (``l2_xbar_port``, skid payload)
     - No. The enable comes from ``xbar_req_valid`` at 400 ps input
       delay and from the S1 stall through ``head_accept`` (``l2_steer``),
       and a gate's enable is due earlier than its registers' data. The RTL
       keeps registers that take the port pins on the free-running clock
       for that reason. Six of the 100 worst setup paths of the base end
       on these registers even without a gate.
   * - ``u_port.head_data_lower``, ``head_data_upper``
     - 512
     - ``take_first``, ``take_upper`` (head payload)
     - No, as above: both come from the head state, ``head_accept`` and the
       port.
   * - ``u_hazard.line_tag``, ``victim_tag``
     - 768
     - ``alloc_valid[b] && alloc_index[b] == i`` per tracker (tracker
       contents), where ``alloc_valid`` is the tag lookup's miss outcome
     - Possible per tracker, on the enable of the fill trackers' write-data
       gates without ``alloc_write``. That enable comes from the tag
       compare. On the layout of 07ba79e paths from ``s3_flipped`` to the
       gates ``u_fill.g_miss[*].u_gate`` were among the 100 worst setup
       paths, so twelve more gates on it were not proposed. On the base of 3c68df8 the copies of those gates
       took them out of the worst 100, whose slack ends at +54.8 ps
       (Gavle-L2 closure note, section Threshold-voltage mix). The timing
       reason no longer holds for the base, but a gate here is an RTL
       change and none was made.
   * - ``u_fill.beat_data``
     - 256
     - ``fill_take`` = ``mem_fill_valid & mem_fill_ready`` (fill beat
       register)
     - No. The register takes the port pins (500 ps input delay), and it
       loads on every fill beat, up to one a cycle in a miss stream. Eleven
       of the 100 worst setup paths of the base end here.
   * - ``u_fill.current_upper_data``
     - 256 (288 with ``current_upper_mask``)
     - ``first_beat``, from registered beat state (fill in progress)
     - Yes. It loads once per fill, and ``first_beat`` already enables the
       fill buffers' ``u_lower_gate``. Synthesis could infer the gate only if
       clock-gate cells were allowed in mapping, so it needs an
       ``l2_clock_gate`` in ``l2_fill_victim``, which is an RTL change.

The remaining ungated registers are smaller groups that load on most
accesses or hold control state: pseudo-LRU bits (192 a bank, one enable a
set), the S3 tag registers of each lookup (144, 144, 96 and 96 a bank),
tracker sets and identifiers, request and response identifiers, counters and
valid bits.

What was not checked
====================

The script counts registers behind a gate. It does not check that an enable
is ever low, and no power figure was computed, so the saving of each gate is
not measured. The revision's netlist is not signed off.
