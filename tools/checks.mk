# verdicts of the team's tools that the project's own bad-case checks read
# $(call equiv_refuted,FOLDER): true only if the equivalence run in FOLDER ended with a counterexample, not with
# a crash, a time-out or no answer
equiv_refuted = grep -q 'Verdict: NOT-EQUIVALENT' $(1)/equiv.log
