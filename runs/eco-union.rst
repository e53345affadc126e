===================================================
Functional ECO with proofs over both whole cones
===================================================

This record follows ``runs/eco-small.rst``. There the first ECO stage (the
write-back cancel) still copied 6,268 cells, because the patch script could
not prove equal many nets of the changed netlist whose simulated values
agreed with a base net.

Cause
=====

``scripts/eco_patch.py`` proves a net of the changed netlist equal to a base
net over cut nets. On the changed side the cone stops at nets that it has
already taken from the base; on the base side it stops only at those same
nets, at registers, ports and macro outputs. Where the base computes the
same function through other intermediate nets, as it does after the route
stage's repairs, the base cone runs past the cut nets down to the registers,
while the changed side keeps each cut net as a free variable. Two equal
functions then compare unequal. The proof is sound but incomplete, and the
cone of every net that it failed on was copied. In the stage 1 patch of
the release run (commit ddc80a9), 4,885 of the 6,268 copied nets had a base
net with the same simulated values.

Change
======

With ``--union-proof``, which ``make eco`` now passes (``ECO_PATCH_OPTIONS``
in ``flow/eco.mk``), a net whose proofs over cut nets all fail is tried once
more against the same candidates: up to six nearby base nets and three more
of equal simulated values. Each try is one SAT miter over the union of both
cones, in which every base net is one variable wherever it appears. A net
of the changed netlist that stands for a base net is that base net's
variable, and base cones are expanded through their gates down to
registers, ports and macro outputs. A base gate that reads an old net whose
loads have moved reads what those loads now read, as in the proofs over cut
nets. Only an unsatisfiable miter proves a pair; a satisfiable one, a
time-out (15 s) or a cone over 20,000 gates leaves the net unmatched. Gate
clauses come from a prime cover of each cell's function in the library.
Without the option the script writes byte for byte the same patch as
before.

The points built from the changed RTL and the rules for x in the RTL are
unchanged (``runs/eco-small.rst``, section Stage 1 made small).

Results
=======

Built with ``make eco-checks`` in a work tree of commit c3884b4, on the
routed base of the release run (the base's synthesis and layout folders
copied from it; their stamps are the same at both commits), at eight
threads:

.. list-table::
   :header-rows: 1

   * - figure
     - release run, ddc80a9 (proofs over cut nets)
     - c3884b4 (with ``--union-proof``)
   * - stage 1 patch cells
     - 6,268
     - 39
   * - stage 1 proofs over cut nets, proved of tried
     - 3,492 of 8,327 (18 too large)
     - 6,059 of 8,592 (8 too large)
   * - stage 1 proofs over both whole cones
     - -
     - 2,275 proved of 2,384 tried for 2,325 nets; 109 differ, none
       without an answer or too large; largest miter 4,602 gates; 15 s
   * - stage 1 base nets reused (inverted)
     - 4,973 (540)
     - 7,346 (3,009)
   * - stage 1 cells added (the stage's change report), dead gates removed
     - 7,407, 182
     - 269 (68 placed from the patch, 22 hold buffers and 179 of setup
       repair), 9
   * - stage 2 patch cells
     - 56 (11 flip-flops)
     - 49 (11 flip-flops)
   * - stage 2 cells and flip-flops added, nets routed again
     - 97 and 11, 254
     - 91 and 11, 231
   * - base instances moved, resized (``make eco-targets``, limit 500)
     - 23, 189
     - 11, 38
   * - instances added, removed (``make eco-targets``)
     - 7,504, 219
     - 360, 45
   * - stage 1 base cells moved and resized, nets routed again (layout script)
     - 23 and 188, 14,014
     - 11 and 38, 600
   * - cells as placed, SLVT share
     - 139,725, 11.9%
     - 132,755, 11.3%
   * - clock tree of ``clk`` at SS
     - 354.4 to 405.2 ps, skew 50.7 ps
     - 353.2 to 404.7 ps, skew 51.5 ps
   * - each stage proved equal to its RTL's netlist (``make eco-equiv1``,
       ``eco-equiv2``)
     - EQUIVALENT, EQUIVALENT
     - EQUIVALENT, EQUIVALENT

The same call in that work tree at commit 18ba718, whose bench has the new
cases of ``runs/mutants.rst``, wrote the same two patches and a DEF of the
revision with the same figures, and every own check passed again: the layout
does not depend on the bench.

The script's own checks stayed at zero on the new patch: no output differs,
no touched register bit lacks a flip-flop, and no point that the change
does not touch differs in simulation. The stage 1 patch reconnects the data
inputs of the six changed registers (``u_hazard.scrub_state[3:0]``,
``u_hazard.scrub_tag_valid[1:0]``) and reads 57 base nets, against 5,793
before.

The fallback was seen to reject pairs that differ: on small netlists built
for the purpose (an intermediate net held at 0, at 1 or left free, an input
moved to another net, and the pair inverted), and on six pairs of the design
that it had proved, each with one input of a base gate moved to another
register, which simulation showed to differ in 49 to 161 of 512 samples.
These probes were run by hand and are not part of the make targets.

Weaknesses
==========

- ``yices-sat``'s answer "unsat" is taken without a certificate, and the
  clause encoding is the script's own. The equivalence tool's proof of each
  stage and sign-off's ``equiv`` check stand behind the patch.
- Only up to nine candidates are tried for a net, and a satisfying answer
  is not fed back into the simulation; 109 candidate pairs agreed in
  simulation but differed.
- A proof that runs out of its time limit leaves its net unmatched, so a
  heavily loaded machine could give a larger patch. No proof came near the
  limit in these runs.
