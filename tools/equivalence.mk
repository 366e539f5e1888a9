# EQUIVALENCE VERDICTS
# The checker's exit status does not pass through make, so a run is judged by the verdict line of its log.
# $(1) log of the run
equivalence_verdict = grep -h 'Verdict: ' $(1)
equivalence_proved = grep -q -F 'Verdict: EQUIVALENT (exit 0)' $(1)
equivalence_refuted = grep -q -F 'Verdict: NOT-EQUIVALENT (exit 1)' $(1)
equivalence_undecided = grep -q -F 'Verdict: INCONCLUSIVE (exit 2)' $(1)
