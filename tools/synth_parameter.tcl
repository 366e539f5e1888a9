# The 1.0 script with parameters of the top, given as name=value words in SYNTH_PARAMETERS (empty for the
# defaults). The options of read_rtl hold for the files of every call, so they reach the sources that
# synth.tcl reads.
foreach parameter $env(SYNTH_PARAMETERS) {
  read_rtl -parameter $parameter
}

source tools/synth.tcl
