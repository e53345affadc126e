==========================================
Closure of the base with room for the ECO
==========================================

The whole sign-off run of the layout of b6a99da held setup +14.4 ps at SS
(``u_bank0.u_lookup.s3_flipped`` into the bank 0 tag macro's write data)
and hold +5.4 ps at FF, and the first pass of the ECO lost about 40 ps at
the enable of the fill write-data clock gate (``u_fill.u_wdata_gate``),
whose clock the tree delivered about 250 ps ahead of its registers. The aim
was setup of at least +25 ps at SS and hold of at least +10 ps at FF in
sign-off, with the room where the late changes land: the clock-gate enable
paths and the tag write-data path. No RTL change was needed.

Runs
====

Both trial layouts were built with ``make flow-final FLOW_DIR=...`` at
eight threads from the working tree of the commit named, and judged with
the sign-off command's ``slack`` and ``electrical`` checks alone (``signoff
run signoff/gavle_l2.toml -D layout=NAME --only ...``). The flow's figures
are its own extracted timing with both corners loaded.

.. list-table::
   :header-rows: 1

   * - layout
     - change over the base of 07ba79e
     - flow setup after global route (ps)
     - flow setup after routing (ps)
     - sign-off setup, func SS (ps)
     - sign-off hold, func FF (ps)
     - standard cells
   * - ``flow-c1`` (tree of 3c68df8 without the gate copies)
     - fixed outline, decoupling fill, repairs aiming at +25 ps setup and
       +20 ps hold, routed repair
     - +13.8
     - +31.3
     - +30.3
     - +21.1
     - 132,014
   * - ``flow-c2`` (tree of f20eb4a)
     - as ``flow-c1``, and each clock gate with more than 64 registers
       copied per group of nearby registers before the tree (450 copies)
     - +38.2
     - +37.6
     - +44.4
     - +19.8
     - 132,440

``flow-c2`` is the base: the clean-checkout build of 3c68df8 wrote a
``final.def`` byte for byte equal to it (sha256 c8006a7bb610...). Its
sign-off ``equiv``, ``rtl`` and ``structure`` checks also passed with the
copies (checks run alone, ``build/signoff/c2``).

Clock-gate enables
==================

In ``flow-c1`` the enable of ``u_fill.u_wdata_gate`` stayed the worst
endpoint at global route (+13.8 ps in the flow): the tree builder reached
that gate 233 ps before its last register (CTS-0927), and its option to copy
clock gates made no copy. ``flow/cts.tcl`` now copies every clock gate with
more than ``gate_group_size`` (64) registers before the tree, splits its
registers into groups of nearby ones by halving the longer side, and puts
each copy at the middle of its group. The tree then reached the earliest
gate 175 ps before its last register, and the enable paths gained:

.. list-table:: Enable slack at SS, own timing session on the routed
   layout with the flow's parasitics (one corner loaded)
   :header-rows: 1

   * - clock gate
     - base of 07ba79e (ps)
     - ``flow-c2`` (ps)
   * - ``u_fill.u_wdata_gate`` (worst copy)
     - +11.4
     - +52.7
   * - ``u_fill.g_miss[8].u_gate`` (worst copy)
     - +21.0
     - +85.9

Tag write-data path
===================

Before (whole run of b6a99da, func SS)::

  Startpoint: u_bank0.u_lookup.s3_flipped[111]$_DFFE_PP_
  Endpoint: u_bank0.u_tag.u_macro
    0.4093 ^ u_bank0.u_lookup.s3_flipped[111]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    1.2864 ^ u_bank0.u_tag.u_macro/wd_in[181] (fakeram7_64x256)
    1.3685 ^ u_bank0.u_tag.u_macro/clk (fakeram7_64x256)
             0.0144   slack (MET)

After (``flow-c2``, sign-off checks run alone, func SS)::

  Startpoint: u_bank0.u_lookup.s3_flipped[70]$_DFFE_PP_
  Endpoint: u_bank0.u_tag.u_macro
    0.3961 ^ u_bank0.u_lookup.s3_flipped[70]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    1.2429 v u_bank0.u_tag.u_macro/wd_in[243] (fakeram7_64x256)
    1.3594 ^ u_bank0.u_tag.u_macro/clk (fakeram7_64x256)
             0.0471   slack (MET)

The path is 43 ps shorter after the repairs with a setup margin; the worst
setup path of ``flow-c2`` is now ``mem_fill_valid`` into
``u_fill.beat_data`` at +44.4 ps.

Cost
====

The hold margin of 20 ps costs most of the growth: 3,453 hold buffers
after the tree and 4,537 after global routing in ``flow-c1``. Standard
cells as placed rose from 123,600 to 132,440, within the corrected plan's
limit of 147,600; SLVT cells rose from 8.5% to 11.2% of all cells (limit
35%).
