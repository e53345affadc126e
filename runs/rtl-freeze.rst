==========
RTL freeze
==========

The RTL was frozen as of commit 40be890. From then on an RTL change needs a
reason from a report, a review row or a failing test, and the late changes
are made as ECOs on the routed database with their RTL as a patch. One
change has been made since: commit a16b06b, for review row F1 (a fill
naming a tracker whose command has not been sent was taken as its fill; the
stray fill case of ``backpressure`` fails without it), after which the base
and the speed grade were laid out again and the late changes rebuilt on the
new base (record *A fill before its command is sent, and the derate of the
macros' checks*). The freeze figures below are those of 40be890.

At the freeze:

- all twelve testbench runs pass on the RTL (sign-off's bench check, also in
  a clean CI run of commit 0d40304 and later);
- line and branch coverage are 99.8% and 99.5% (sign-off's coverage check),
  and coverage runs in CI;
- sign-off's mutant check catches 26 of 30 and 16 of 20 (record: mutants);
- the protocol models pass, and each rule switched off fails with its
  counterexample (``make model``; the as-built pipeline in three
  configurations);
- the four-state reset test passes on the RTL and on the synthesized
  netlist;
- the placed netlist is proved equal to the RTL (two-step proof, in CI).

Gate-level runs of the bench from random and all-ones starts (review row
R10) are listed with their result in the sign-off record.
